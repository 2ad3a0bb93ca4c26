# ------------------------------------------------------------------------------
# route.tcl : global and detailed routing on M2 to M7
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set input 5_cts.def
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
source $build_dir/floorplan_areas.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# M1 carries only the rails and the cells' own pins. Clocks stay off M2 and
# M3, which the pin access of the dense rows needs.
set_routing_layers -signal M2-M7 -clock M4-M7

# At the platform's derating of 0.25 the router's overflow repair stopped
# on this design with GRT-0229, an edge usage of 65535 against its limit,
# every time (run P4). At 0.15 the trial route ends with 36 tracks of
# overflow after ten rounds.
set_global_routing_layer_adjustment M2-M7 0.15

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Overflow left after 20 rounds of repair is handed to the detailed router,
# which clears a few tracks of it. Each round takes about a minute, and the
# trial route of the placement stage ended with 36 tracks after ten.
global_route \
    -congestion_report_file $report_dir/6_global_route_congestion.rpt \
    -congestion_iterations 20 \
    -allow_congestion \
    -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set grt_setup_before [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set grt_hold_before  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

# The placement estimate sees a Steiner tree and no detour, so the wires
# that global routing sends round congestion are timed here first. Each
# round of repair is legalized and its changed nets routed again before
# the next round reads the parasitics.
# A long-wire buffer can land over a macro, up to about 40 um from the
# nearest row, so legalization may move a cell that far.
proc route_changed_nets {} {
    global_route -start_incremental
    detailed_placement -max_displacement {50 40}
    global_route -end_incremental
    estimate_parasitics -global_routing
}

repair_design -slew_margin 10 -cap_margin 10
route_changed_nets

# Routed hold came out about 10 ps worse than on global-route parasitics
# (routing run R7), and the margins cover that.
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin 12 -max_buffer_percent 20
route_changed_nets

set grt_setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set grt_hold  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/6_global_route_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $report_dir/6_global_route_hold.rpt
puts "Global route"
puts [format "  setup WNS at SS    %8.1f ps before repair, %8.1f ps after" $grt_setup_before $grt_setup]
puts [format "  hold WNS at FF     %8.1f ps before repair, %8.1f ps after" $grt_hold_before $grt_hold]
write_db $build_dir/6_global_route.odb

# Detailed routing takes about an hour, and what it saves on setup does not
# make up a miss of more than about 20 ps here.
if {$grt_setup < -20.0 || $grt_hold < -20.0} {
    error [format "route.tcl: global-route timing (setup %.1f ps, hold %.1f ps) is not near closure" $grt_setup $grt_hold]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The violations fall slowly after about ten iterations (routing run R2:
# 42,005 after the first, 2,474 after the fourth, 584 after the tenth and
# 487 after the thirteenth, at two to three minutes each), so the router
# stops after 15 and the rest is left to an ECO on the routed database.
detailed_route \
    -output_drc $report_dir/6_route_drc.rpt \
    -output_maze $build_dir/6_route_maze.log \
    -droute_end_iter 15 \
    -or_seed 1 \
    -verbose 1

# The routed database is kept before the steps that follow, so that a fault
# there costs no second detailed route.
write_db $build_dir/6_route_unfilled.odb

# The seven-layer technology LEF, like the kit's, states no antenna rules,
# so the check has nothing to judge and no diode is inserted. It still runs
# so that a LEF with rules would stop the stage.
set antenna_count [check_antennas -report_file $report_dir/6_route_antennas.rpt]
if {$antenna_count > 0} {
    error "route.tcl: $antenna_count antenna violations"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each Vt flavour has its own implant layer, so a gap next to an SLVT cell
# needs an SLVT filler. With LVT fillers alone the stage stopped with
# DPL-0050 (routing run R3).
set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers

# A database read from DEF has no global connection rules, so the fill
# would otherwise stay off the supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $build_dir/6_route.odb

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

if {![design_is_routed]} {
    error "route.tcl: some nets are not routed"
}

set drc_count 0
if {[file isfile $report_dir/6_route_drc.rpt]} {
    set channel [open $report_dir/6_route_drc.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} { incr drc_count }
    }
    close $channel
}

estimate_parasitics -global_routing
set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]

report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/6_route_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $report_dir/6_route_hold.rpt

puts "Routed design"
puts [format "  setup WNS at SS    %8.1f ps  (global-route parasitics)" $setup_wns]
puts [format "  setup TNS at SS    %8.1f ps" $setup_tns]
puts [format "  hold WNS at FF     %8.1f ps" $hold_wns]
puts [format "  DRC                %8d" $drc_count]

source [file join [file dirname [info script]] picture.tcl]
write_picture $report_dir/6_route.png
