# ------------------------------------------------------------------------------
# route_input.tcl : routing stage input without the Pad layer
# ------------------------------------------------------------------------------

set input 5_cts.odb
source [file join [file dirname [info script]] common.tcl]

# With M8, M9 and their vias gone, the kit's Pad layer lies directly above
# M7 with no cut layer between them. The detailed router then stops in track
# assignment with a segmentation fault, every time it was tried. No wire may
# use Pad, so the routing stage works on a copy of the technology without it,
# and on the design written as DEF without Pad's tracks. The platform itself
# keeps Pad.

# ------------------------------------------------------------------------------
# Technology copy
# ------------------------------------------------------------------------------

set stream [open $platform_dir/lef/asap7_tech_1x_201209.lef]
set text   [read $stream]
close $stream
if {![regsub {\nLAYER Pad\n.*?\nEND Pad\n} $text "\n" text]} {
    error "route_input.tcl: no Pad layer in the technology LEF"
}
set stream [open $build_dir/route_tech.lef w]
puts -nonewline $stream $text
close $stream

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# M2 strips along the macros' horizontal edges
# ------------------------------------------------------------------------------

# The last M2 track below u_context.g_segment[1] runs 27 nm under its south
# edge, and a V2 via on it has an M3 pad that ends 6 nm from the macro's M3
# obstruction. The routing stage of runs S15 and S18 (and the ECO's routing
# after it) left net317 with such a via there, and the sign-off router check
# counts it as an M3 spacing marker. A strip of M2 30 nm wide along the
# outside of each macro's south and north edge closes that track to wires
# and vias; the next track, 63 nm from the edge, keeps its M3 pads 42 nm
# away. The final stage takes the strips out again (final.tcl).
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set strip [expr {round(0.030 * [$block getDbUnitsPerMicron])}]
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set m2  [$tech findLayer M2]
    odb::dbObstruction_create $block $m2 [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]
    odb::dbObstruction_create $block $m2 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]
    incr strips 2
}
puts "Routing input: $strips M2 strips along the macros' horizontal edges"

write_def $build_dir/5_cts_full.def

set stream [open $build_dir/5_cts_full.def]
set lines  [split [read $stream] "\n"]
close $stream
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^TRACKS .* LAYER Pad ;$} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set stream [open $build_dir/5_cts.def w]
puts -nonewline $stream [join $kept "\n"]
close $stream
file delete $build_dir/5_cts_full.def
puts "Routing input: Pad left out of the technology, $dropped track lines of Pad dropped"

# ------------------------------------------------------------------------------
# Floorplan areas
# ------------------------------------------------------------------------------

# DEF does not carry the block's properties, so the floorplan areas that
# sized the core are written out for the stages that read DEF.
set stream [open $build_dir/floorplan_areas.tcl w]
foreach name {floorplan_cell_area_um2 floorplan_macro_area_um2} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
    if {$property eq "NULL"} {
        error "route_input.tcl: $input has no property $name"
    }
    puts $stream "odb::dbDoubleProperty_create \[ord::get_db_block\] $name [$property getValue]"
}
close $stream
