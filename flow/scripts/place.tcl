# ------------------------------------------------------------------------------
# place.tcl : placement and repair of srp at the slow corner
# ------------------------------------------------------------------------------

set input 3_pdn.odb
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Cells fill under a third of the rows left free by the macros and their
# keep-outs, so a moderate density keeps each cone together. Routability
# mode was left off because it took five times as long and ended with
# more global-route overflow.
global_placement \
    -timing_driven \
    -density 0.55 \
    -pad_left 1 \
    -pad_right 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# The functional constraints hold scan_en at 0, which hides its fanout of
# every scan flop and clock gate from repair. It is freed while the ports
# are buffered and the electrical limits repaired, so that the enable gets
# its buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
set margin_args {}
if {$place_setup_margin > 0} { set margin_args [list -setup_margin $place_setup_margin] }
repair_timing -setup {*}$margin_args -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Every supply pin of a new cell must join its net before sign-off reads it,
# and the grid must reach every placed cell: check_power_grid stops the
# stage on any cell or shape that it cannot reach.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# An endpoint without a required time would pass every slack report, so
# any one stops the stage.
tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[regexp {(\d+) unconstrained endpoints} $unconstrained -> count] && $count > 0} {
    error "place.tcl: $count unconstrained endpoints"
}
if {[string match "*nconstrained*" $unconstrained]} {
    error "place.tcl: unconstrained endpoints\n$unconstrained"
}

write_db $build_dir/4_place.odb

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

# Clocks are still ideal, so these figures carry the derates and the
# uncertainties of the constraints but no clock skew.
set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]

report_checks -path_delay max -scenes SS -group_path_count 20 -format end > $report_dir/4_place_setup_end.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/4_place_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $report_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.rpt

# Descriptor path from the context-segment read data through the select
# and hash to the way addresses, which has no stage to spare
set segments [get_cells -filter "ref_name == fakeram7_64x256"]
report_checks -path_delay max -scenes SS \
    -through [get_pins -of_objects $segments -filter "direction == output"] \
    -to [get_pins */addr_in*] -fields {fanout cap slew} -digits 1 > $report_dir/4_place_descriptor.rpt

set slvt_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} { continue }
    incr cell_count
    if {[string match *_SL [$master getName]]} { incr slvt_count }
}

set cell_area 0.0
set core_area [expr {[[$block getCoreArea] area] / 1e6}]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

puts "Placed timing and area"
puts [format "  setup WNS at SS    %8.1f ps" $setup_wns]
puts [format "  setup TNS at SS    %8.1f ps" $setup_tns]
puts [format "  hold WNS at FF     %8.1f ps" $hold_wns]
puts [format "  SLVT share         %8.1f %%  of %d cells, taps left out" [expr {100.0 * $slvt_count / $cell_count}] $cell_count]
puts [format "  utilization        %8.2f %%  cells and taps %.1f um2, macros %.1f um2" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] picture.tcl]
write_picture $report_dir/4_place.png
