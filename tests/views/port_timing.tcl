# ------------------------------------------------------------------------------
# port_timing.tcl : slack at every port of the test top
# ------------------------------------------------------------------------------

# VIEW flat times the routed netlist with its SPEF (in sta), VIEW model the
# test top around the abstract and the Liberty model (in openroad, which
# reads the LEF). The block's netlist is timed as the top itself, because
# sta leaves a net that crosses a hierarchy without the SPEF of its block
# part, and so the top's ports carry the same names as the block's.
foreach name {VIEW CORNER RESULTS_DIR MODEL_DIR WORK PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_timing.tcl: set $name"
    }
}
set view     $::env(VIEW)
set corner   $::env(CORNER)
set results  $::env(RESULTS_DIR)
set models   $::env(MODEL_DIR)
set work     $::env(WORK)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir  $::env(PLATFORM_DIR)/lef
set model_lib $models/srp_$corner.lib
if {$view ni {flat model} || $corner ni {SS TT FF}} {
    error "port_timing.tcl: VIEW is flat or model, CORNER is SS, TT or FF"
}

# Warnings on the kit's Liberty and on the typical SRAM views, read by sta
# as well, which has no suppress_message
if {[info commands suppress_message] ne ""} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    suppress_message STA 1140
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$view eq "flat"} {
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $results/7_final.v
    link_design srp
    read_spef $results/7_final.spef
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $models/srp.lef
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
    read_liberty $model_lib
    read_verilog $work/top.v
    link_design srp_top

    # The abstract must carry exactly the block's ports, which the top repeats,
    # and its two supplies.
    set master [[ord::get_db] findMaster srp]
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set bits [lsort [concat VDD VSS [lmap port [get_ports *] {get_full_name $port}]]]
    if {$pins ne $bits} {
        error "port_timing.tcl: the pins of srp.lef differ from the ports of the netlist"
    }
}

# ------------------------------------------------------------------------------
# Constraints of the top
# ------------------------------------------------------------------------------

# Insertion delay of each tree from the model, midway between its shortest
# and longest branch. The chip's launching and capturing registers sit at
# that latency, so each budget counts from it, as the block's own budgets
# count from the mean arrival at its registers.
proc insertion {lib_file clock} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
        error "port_timing.tcl: no clock pin $clock in $lib_file"
    }
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \x7b\s*values\("([-0-9.]+)"\)}]
        if {![regexp -start $start $pattern $text -> value]} {
            error "port_timing.tcl: no $type rise for $clock in $lib_file"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set latency(clk)     [insertion $model_lib clk]
set latency(axi_clk) [insertion $model_lib axi_clk]

# Core clock period and the stream, recirculation and AXI4-Lite budgets of
# each design, in ps
set design_timing {
    srp      {943 380 470 1040}
    srp_1120 {893 360 446  985}
}
set design srp
if {[info exists ::env(FLOW_DESIGN)]} { set design $::env(FLOW_DESIGN) }
if {![dict exists $design_timing $design]} { error "port_timing.tcl: no timing for design $design" }
lassign [dict get $design_timing $design] period stream_budget recirculation_budget axi_budget

create_clock -name clk     -period $period             -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $period}] -waveform [list 0 $period]                 [get_ports axi_clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 57 [get_clocks axi_clk]
set_clock_uncertainty -hold   8 [get_clocks {clk axi_clk}]
set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks axi_clk] -setup 82
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk]     -setup 53
set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks axi_clk] -hold  33
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk]     -hold  33
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
if {$view eq "flat"} {
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
        set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    }
} else {
    # The model's arcs carry the block's own derates already.
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells srp_$corner/srp]
    set_timing_derate -late  1.0 -cell_delay [get_lib_cells srp_$corner/srp]
}

# Every input but the clocks sees the driver that the port budgets assume,
# and every output their load. Clocks reach the block's pins ideal, as the
# chip's tree delivers them.
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(axi_)?clk$}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports $data_inputs]
set_load 4 [all_outputs]

# Budgets by interface: port pattern, clock, budget in ps
set budgets [list \
    [list in_*       clk     $stream_budget] \
    [list rw_*       clk     $stream_budget] \
    [list rc_*       clk     $recirculation_budget] \
    [list s_axi_*    axi_clk $axi_budget] \
    [list rst_n      clk     $recirculation_budget] \
    [list axi_rst_n  axi_clk $axi_budget] \
    [list scan_in*   clk     $recirculation_budget] \
    [list scan_out*  clk     $recirculation_budget]]
set timed {}
foreach entry $budgets {
    lassign $entry pattern clock budget
    set inside $latency($clock)
    set inputs  [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay  -clock $clock -max [expr {$budget + $inside}] $inputs
        set_input_delay  -clock $clock -min $inside $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max [expr {$budget - $inside}] $outputs
        set_output_delay -clock $clock -min [expr {-$inside}] $outputs
    }
    lappend timed {*}[lmap port [concat $inputs $outputs] {get_full_name $port}]
}

# ------------------------------------------------------------------------------
# Slack at each port
# ------------------------------------------------------------------------------

proc slack {port property} {
    set value [get_property $port $property]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
        return "-"
    }
    return [format %.3f $value]
}

# An input that nothing reads has no path, although STA gives its port a
# slack against no endpoint.
proc unread {port} {
    set net [get_nets -quiet [get_full_name $port]]
    return [expr {[get_property $port direction] eq "input"
                  && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0)}]
}

set table $work/${view}_$corner.tsv
set stream [open $table w]
puts $stream [format "# %s view at %s; clk insertion %.1f ps, axi_clk %.1f ps" \
                  $view $corner $latency(clk) $latency(axi_clk)]
foreach name [lsort -dictionary $timed] {
    set port [get_ports $name]
    if {$view eq "flat" && [unread $port]} {
        puts $stream "$name\t-\t-"
    } else {
        puts $stream "$name\t[slack $port slack_max]\t[slack $port slack_min]"
    }
}
close $stream

puts [format "port_timing: %s at %s, %d ports, setup WNS %.1f ps, hold WNS %.1f ps, %s" \
          $view $corner [llength $timed] [expr {1e12 * [sta::worst_slack_cmd max]}] \
          [expr {1e12 * [sta::worst_slack_cmd min]}] $table]
