# ------------------------------------------------------------------------------
# eco_picture.tcl : close-up of the table-error ECO's cells as a PNG
# ------------------------------------------------------------------------------

# Reads $RESULTS_DIR/7_final.odb, finds the ECO's new logic cells (names
# eco_*, fill cells left out) and picks the window of 60 x 40 um that holds
# most of them. It writes the window and the outlines of the window's cells
# to a rectangle file in um, which eco_picture.py draws over the wiring of
# $RESULTS_DIR/7_final.gds on M2 and M3. The report line counts the ECO's
# cells inside the window.
set results $::env(RESULTS_DIR)
set png_file $::env(ECO_PICTURE)
read_db $results/7_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set eco_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco_* $name]} { continue }
    if {[string match *fill* $name]} { continue }
    if {[[$inst getMaster] getType] ne "CORE"} { continue }
    lappend eco_cells $inst
}
if {[llength $eco_cells] == 0} { error "eco_picture.tcl: no ECO cell in $results/7_final.odb" }

set width  [expr {60 * $dbu}]
set height [expr {40 * $dbu}]
set best 0
set best_box {}
foreach centre $eco_cells {
    set box [$centre getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {$cx - $width / 2}]
    set y0 [expr {$cy - $height / 2}]
    set count 0
    foreach inst $eco_cells {
        set b [$inst getBBox]
        if {[$b xMin] >= $x0 && [$b xMax] <= $x0 + $width && [$b yMin] >= $y0 && [$b yMax] <= $y0 + $height} { incr count }
    }
    if {$count > $best} {
        set best $count
        set best_box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    }
}
lassign $best_box x0 y0 x1 y1

# The window is then centred on the cells that it holds.
set inside_cells [lmap inst $eco_cells {
    set b [$inst getBBox]
    expr {[$b xMin] >= $x0 && [$b xMax] <= $x1 && [$b yMin] >= $y0 && [$b yMax] <= $y1 ? $inst : [continue]}
}]
set bx0 [tcl::mathfunc::min {*}[lmap inst $inside_cells { [$inst getBBox] xMin }]]
set bx1 [tcl::mathfunc::max {*}[lmap inst $inside_cells { [$inst getBBox] xMax }]]
set by0 [tcl::mathfunc::min {*}[lmap inst $inside_cells { [$inst getBBox] yMin }]]
set by1 [tcl::mathfunc::max {*}[lmap inst $inside_cells { [$inst getBBox] yMax }]]
set x0 [expr {($bx0 + $bx1) / 2 - $width / 2}]
set x1 [expr {$x0 + $width}]
set y0 [expr {($by0 + $by1) / 2 - $height / 2}]
set y1 [expr {$y0 + $height}]

proc inside {box} {
    global x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

set rects_file [file rootname $png_file].rects
set stream [open $rects_file w]
puts $stream [format "window %.4f %.4f %.4f %.4f" {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![inside $box]} { continue }
    set master [$inst getMaster]
    if {$inst in $eco_cells} {
        set kind eco
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[$master isFiller]} {
        set kind fill
    } else {
        set kind cell
    }
    puts $stream [format "%s %.4f %.4f %.4f %.4f" $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]]
}
close $stream
puts [format "ECO picture: %d of %d ECO cells in the window (%.2f %.2f) to (%.2f %.2f) um" \
    $best [llength $eco_cells] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] eco_picture.py] $results/7_final.gds $rects_file $png_file
file delete $rects_file
puts "Picture: $png_file ([file size $png_file] bytes)"
