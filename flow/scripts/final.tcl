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
