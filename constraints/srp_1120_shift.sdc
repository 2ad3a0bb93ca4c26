# ------------------------------------------------------------------------------
# srp_1120_shift.sdc : scan shift mode constraints of the 893 ps grade
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks come from the tester clock while shifting.
create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 57 [get_clocks axi_clk]
set_clock_uncertainty -hold   8 [get_clocks {clk axi_clk}]

# The chip delivers the rising edges of axi_clk within 25 ps of those of clk,
# so every path between the two clocks carries 25 ps on top of its capture
# clock's own uncertainty. These values replace the ones above on such paths.
set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks axi_clk] -setup 82
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk]     -setup 53
set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks axi_clk] -hold  33
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk]     -hold  33

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is left free here rather than held at 1. The tester period then
# times both the shift paths and the functional paths, the enable itself gets
# a timed path into every scan flop and clock gate, and the clock gates keep
# passing the clock in the timer. Its delay is set with the scan ports below.

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they are derated by 10%.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets are external delays counted from the mean clock arrival at the
# registers, which at_mean_arrival gives once the tree is built. Functional
# ports keep their functional budgets while shifting.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# Parser stream
set stream_inputs [get_ports {in_valid in_last in_data[*]}]
set_input_delay  {*}$core_clock -max 360 $stream_inputs
set_input_delay  {*}$core_clock -min   0 $stream_inputs
set_output_delay {*}$core_clock -max 360 [get_ports in_ready]
set_output_delay {*}$core_clock -min   0 [get_ports in_ready]

# Rewrite result
set rewrite_outputs [get_ports {rw_valid rw_data[*]}]
set_input_delay  {*}$core_clock -max 360 [get_ports rw_ready]
set_input_delay  {*}$core_clock -min   0 [get_ports rw_ready]
set_output_delay {*}$core_clock -max 360 $rewrite_outputs
set_output_delay {*}$core_clock -min   0 $rewrite_outputs

# Recirculation request
set recirculation_outputs [get_ports {rc_valid rc_data[*]}]
set_input_delay  {*}$core_clock -max 446 [get_ports rc_ready]
set_input_delay  {*}$core_clock -min   0 [get_ports rc_ready]
set_output_delay {*}$core_clock -max 446 $recirculation_outputs
set_output_delay {*}$core_clock -min   0 $recirculation_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi_clock -max 985 $axi_inputs
set_input_delay  {*}$axi_clock -min    0 $axi_inputs
set_output_delay {*}$axi_clock -max 985 $axi_outputs
set_output_delay {*}$axi_clock -min    0 $axi_outputs

# Resets
# Each reset comes from the chip's reset controller, which is as far away as
# the recirculation arbiter, so rst_n takes the 446 ps of the core domain's
# longest budget and axi_rst_n the 985 ps of the AXI4-Lite interface.
set_input_delay  {*}$core_clock -max  446 [get_ports rst_n]
set_input_delay  {*}$core_clock -min    0 [get_ports rst_n]
set_input_delay  {*}$axi_clock  -max 985 [get_ports axi_rst_n]
set_input_delay  {*}$axi_clock  -min    0 [get_ports axi_rst_n]

# Scan
# The chip's pads and test routing between the tester and the chain ends are
# given 3,000 ps of the 10 ns shift cycle.
set_input_delay  {*}$core_clock -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_clock -min    0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min    0 [get_ports {scan_out[*]}]
