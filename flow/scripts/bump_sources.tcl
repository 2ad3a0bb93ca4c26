# ------------------------------------------------------------------------------
# bump_sources.tcl : sign-off supply sources at the package bumps
# ------------------------------------------------------------------------------

set input 3_pdn.odb
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# A bump feeds the M7 straps of its net under its pad, half the bump pitch
# wide, as the early drop estimate takes it. Each strap gets one point at
# the bump's height, or at the strap's nearest end where it stops short.
set pad_half 10.0
set lines {}
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} { continue }
            lappend straps [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
                                 [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {[llength $straps] == 0} { error "bump_sources.tcl: $net_name has no M7 strap" }

    set points {}
    foreach bump [bumps $net_name $width $height] {
        lassign $bump bump_x bump_y
        set found 0
        foreach strap $straps {
            lassign $strap x y0 y1
            if {abs($x - $bump_x) > $pad_half} { continue }
            if {$y1 < $bump_y - $pad_half || $y0 > $bump_y + $pad_half} { continue }
            set y [expr {min(max($bump_y, $y0), $y1)}]
            lappend points [format {["M7", %.3f, %.3f]} $x $y]
            incr found
        }
        if {$found == 0} { error "bump_sources.tcl: no $net_name strap under the bump at $bump_x $bump_y" }
    }
    puts "$net_name: [llength [bumps $net_name $width $height]] bumps, [llength $points] feed points"
    lappend lines "sources.$net_name = \[[join $points ", "]\]"
}

# ------------------------------------------------------------------------------
# Sign-off configuration
# ------------------------------------------------------------------------------

# The lines between the two markers of the design's configuration
# (signoff/srp.toml, or the one that FLOW_DESIGN names) are replaced.
set toml_file $project_dir/signoff/$flow_design.toml
set stream [open $toml_file]
set text [read $stream]
close $stream
set begin "# bump sources: written by flow/scripts/bump_sources.tcl from the grid, do not edit\n"
set end   "# end of bump sources\n"
set first [string first $begin $text]
set last  [string first $end $text]
if {$first < 0 || $last < $first} { error "bump_sources.tcl: no bump source markers in $toml_file" }
set text "[string range $text 0 [expr {$first + [string length $begin] - 1}]][join $lines "\n"]\n[string range $text $last end]"
set stream [open $toml_file w]
puts -nonewline $stream $text
close $stream
puts "Sources written to $toml_file"
