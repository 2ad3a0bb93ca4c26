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
# Pin-edge bands
# ------------------------------------------------------------------------------

# Every macro has its signal pins on M4 along one edge, and its grid puts
# the M5 and M6 pads of its supply stacks 0.13 to 0.26 um inside that edge.
# The router jogged read-data nets on M5 and M6 over the macro there, and
# sign-off's router check found M6 spacing markers between them and VSS
# pads at the pin edge of u_context.g_segment[1] in runs S8, S10, S11 and
# S15, and the routing stage of S15 also at u_context.u_state_ram0. In
# S15, rdata[17] of g_segment[1] climbed to M5 outside the edge, ran back
# on M6 and dropped on M5 0.38 um inside it. A band 1 um wide inside each
# pin edge is therefore closed to signal wires on M5, the vertical layer,
# so that no M5 wire and no M5-M6 via of a signal stands among the pads
# there; the pins are reached on M4 from outside the macro. M6 stays open:
# closing it as well cut every east-west M6 track across the macros, and
# the global route of trial T18 ended with 230 tracks of overflow, 173 of
# them on M6, and 12% more wire. The final stage takes the bands out
# again (final.tcl).
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set band  [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set bands 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set x0 [$box xMin]
        set x1 [expr {[$box xMin] + $band}]
    } else {
        set x0 [expr {[$box xMax] - $band}]
        set x1 [$box xMax]
    }
    odb::dbObstruction_create $block [$tech findLayer M5] $x0 [$box yMin] $x1 [$box yMax]
    incr bands
}
puts "Routing input: $bands pin-edge bands on M5"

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
