# ------------------------------------------------------------------------------
# retime.tcl : final database timed with another design's constraints
# ------------------------------------------------------------------------------

# Times RESULTS_DIR's final database and SPEF with the constraints that
# FLOW_DESIGN names, and writes the worst endpoint of each start and end
# pair to RETIME_OUT. Run on srp's final database with FLOW_DESIGN=srp_1120,
# it shows where the 943 ps layout misses 893 ps.
set ::clock_tree_built 1
set input 7_final.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extraction.tcl]
read_parasitics $build_dir/7_final.spef

set out $::env(RETIME_OUT)
file mkdir $out

set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
set failing   [sta::endpoint_violation_count max]

report_checks -path_delay max -scenes SS -group_path_count 20000 -endpoint_path_count 1 \
    -format summary > $out/endpoints.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 1 > $out/worst.rpt

puts "Constraints [file tail $func_sdc] on [file tail $build_dir]/7_final.odb"
puts [format "  setup WNS at SS   %8.1f ps" $setup_wns]
puts [format "  setup TNS at SS   %8.1f ps" $setup_tns]
puts [format "  failing endpoints %8d" $failing]
puts [format "  hold WNS at FF    %8.1f ps" $hold_wns]
