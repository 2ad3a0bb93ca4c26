# ------------------------------------------------------------------------------
# final.tcl : final database, netlists, constraints and parasitics
# ------------------------------------------------------------------------------

# The port budgets refer to the built tree, as in every stage after it.
set ::clock_tree_built 1

# The routed database carries the routing stage's technology without the Pad
# layer. Its DEF is read with the platform's technology, so that the final
# database holds the platform's layers.
set ::def_full_tech 1
set input 6_eco.def
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
source $build_dir/floorplan_areas.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# M2 strips along the macros' edges
# ------------------------------------------------------------------------------

# The routing stage closed an M2 strip along the south and north edge of
# each macro (route_input.tcl). The strips are routing instructions, not
# layout, and the final database, its DEF and the GDS hold none.
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
set strips 0
foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M2"} {
        odb::dbObstruction_destroy $obstruction
        incr strips
    }
}
if {$strips != 2 * $macro_count} {
    error "final.tcl: $strips M2 strips, where the routing stage closed [expr {2 * $macro_count}]"
}
if {[llength [$block getObstructions]] != 0} {
    error "final.tcl: [llength [$block getObstructions]] routing obstructions besides the M2 strips"
}
puts "Final: $strips M2 strips taken out"

# ------------------------------------------------------------------------------
# Supply stacks at the router's last markers
# ------------------------------------------------------------------------------

# In run S24 the ECO's routing of srp left a short and a spacing marker on
# M6 between wires at the pin edge of u_context.g_segment[1] and the M6 pads
# of two VSS stacks that join the overhanging M7 strap to the macro's M4
# stripe, 0.13 um inside the edge. Such a stack is taken out here, with its
# vias and pads. The stripe keeps its other stacks, and sign-off's ir
# judges the drop. Any other marker stands and is counted.
set drc_file $report_dir/6_eco_drc.rpt
if {![file isfile $drc_file]} {
    error "final.tcl: no router report $drc_file"
}
set channel [open $drc_file]
set text [read $channel]
close $channel
set markers [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
if {[llength $markers] != 8 * [llength [regexp -all -inline {violation type:} $text]]} {
    error "final.tcl: a marker of $drc_file was not parsed"
}
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round(0.05 * $dbu)}]
set reach_y [expr {round(0.03 * $dbu)}]
set stacks_out 0
set markers_left 0
foreach {- type sources x0 y0 x1 y1 layer} $markers {
    set supply [lindex [regexp -inline {net:(VDD|VSS)\M} $sources] 1]
    if {$layer ne "M6" || $supply eq ""} {
        incr markers_left
        continue
    }
    set mx0 [expr {round($x0 * $dbu)}]
    set my0 [expr {round($y0 * $dbu)}]
    set mx1 [expr {round($x1 * $dbu)}]
    set my1 [expr {round($y1 * $dbu)}]
    set pad NULL
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "STRIPE" || [[$box getTechLayer] getName] ne "M6"} { continue }
            if {[$box xMax] < $mx0 || [$box xMin] > $mx1 || [$box yMax] < $my0 || [$box yMin] > $my1} { continue }
            set pad $box
        }
    }
    if {$pad eq "NULL"} {
        incr markers_left
        continue
    }
    set fx0 [expr {[$pad xMin] - $reach_x}]
    set fx1 [expr {[$pad xMax] + $reach_x}]
    set fy0 [expr {[$pad yMin] - $reach_y}]
    set fy1 [expr {[$pad yMax] + $reach_y}]
    set removed 0
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} { continue }
            if {[$box xMin] < $fx0 || [$box xMax] > $fx1 || [$box yMin] < $fy0 || [$box yMax] > $fy1} { continue }
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    puts [format "Final: %s stack at (%.3f, %.3f) um taken out, %d shapes, for the %s marker with %s" \
        $supply [expr {double($fx0 + $reach_x) / $dbu}] [expr {double($fy0 + $reach_y) / $dbu}] $removed $type $sources]
    incr stacks_out
}
puts "Final: $stacks_out supply stacks taken out at router markers, $markers_left markers left"

# ------------------------------------------------------------------------------
# Database and DEF
# ------------------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches.
write_db  $build_dir/7_final.odb
write_def $build_dir/7_final.def

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Taps, fill and decap have no timing view and no place in a logical
# netlist. A cell with signal pins but no timing view would be a hole in
# every netlist check, so it stops the stage.
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[get_lib_cells -quiet */$master] ne ""} { continue }
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            error "final.tcl: $master has signal pins but no Liberty cell"
        }
    }
    lappend physical_only $master
}
puts "Left out of the netlists: [join $physical_only {, }]"

write_verilog -remove_cells $physical_only $build_dir/7_final.v
write_verilog -remove_cells $physical_only -include_pwr_gnd $build_dir/7_final_pg.v

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

write_sdc -no_timestamp $build_dir/7_final.sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one rule set, so one extraction serves every corner. With
# nothing to extract, write_spef only prints a note, so an old SPEF is
# removed first and a missing one stops the stage (extraction.tcl, which
# reads the kit's rules as sign-off does).
source [file join [file dirname [info script]] extraction.tcl]
set spef $build_dir/7_final.spef
extract_to_spef $spef
read_parasitics $spef

# ------------------------------------------------------------------------------
# Timing on the extracted parasitics
# ------------------------------------------------------------------------------

set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
set hold_tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene FF] min]}]

report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/7_final_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $report_dir/7_final_hold.rpt

puts "Final timing on extracted parasitics"
puts [format "  setup WNS at SS    %8.1f ps" $setup_wns]
puts [format "  setup TNS at SS    %8.1f ps" $setup_tns]
puts [format "  hold WNS at FF     %8.1f ps" $hold_wns]
puts [format "  hold TNS at FF     %8.1f ps" $hold_tns]
