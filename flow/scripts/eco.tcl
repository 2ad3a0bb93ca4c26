# ------------------------------------------------------------------------------
# eco.tcl : extracted timing of the routed database
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set input 6_route.odb
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Supplies and output
# ------------------------------------------------------------------------------

# The routing stage placed the fill. The routed database came from DEF and
# has no global connection rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

if {![design_is_routed]} {
    error "eco.tcl: some nets are not routed"
}

# Both are written ahead of extraction, which orders every wire again and
# drops the router's patches. Without them sign-off's router check finds
# minimum-area markers, and the reordered wires end in short segments that
# the GDS stream shortens. The repair step passes them on as 6_eco.* when
# timing is met, so that no stage output stands before the repair has run.
write_db $build_dir/6_eco_start.odb
write_def $build_dir/6_eco_start.def

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The kit has one rule set, so one extraction serves every corner.
# The kit's rules and the platform's technology, as sign-off reads them:
# this database holds the routing stage's technology, so its DEF is
# extracted in a session of its own (extraction.tcl).
source [file join [file dirname [info script]] extraction.tcl]
set spef $build_dir/6_eco_before.spef
extract_def_to_spef $build_dir/6_eco_start.def $spef
read_parasitics $spef

set setup_before [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set hold_before  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Timing repair on this database is not run yet. With legalization limited
# to new and resized cells and the wires of changed nets destroyed, the
# detailed router still routed every net again over the existing wires, and
# reported 2.5 million violations at its first iteration even with no cell
# changed (routing run R6). The stage therefore passes the routed database
# on with its extracted timing, and the misses stand in the sign-off report.

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/6_eco_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $report_dir/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_eco_electrical.rpt

puts "ECO"
puts [format "  setup WNS at SS    %8.1f ps" $setup_before]
puts [format "  hold WNS at FF     %8.1f ps" $hold_before]
