# ------------------------------------------------------------------------------
# handoff_check.tcl : hand-off set read back as the chip reads it
# ------------------------------------------------------------------------------

# The Makefile starts one session a mode, naming it in HANDOFF_MODE. The
# session reads only the hand-off folder and the platform, and no script of
# an installed tool.
foreach name {HANDOFF_DIR HANDOFF_MODE} {
    if {![info exists ::env($name)]} {
        error "handoff_check.tcl: set $name"
    }
}
set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)

set project_dir  [file normalize [file dirname [info script]]/../..]
set platform_dir $project_dir/build/platform/asap7_m7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries, netlist and parasitics at SS
# ------------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
    read_lef $platform_dir/lef/$macro.lef
}
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

read_verilog $handoff_dir/srp.v
link_design srp
read_spef $handoff_dir/srp_SS.spef

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

set sdc $handoff_dir/srp_$mode.sdc
set stream [open $sdc]
set text [read $stream]
close $stream
if {[regexp -line {^\s*source\M.*$} $text line]} {
    error "handoff_check.tcl: srp_$mode.sdc sources a file: $line"
}

tee -variable messages [list read_sdc $sdc]
if {[regexp -nocase {warning|error|not found} $messages]} {
    error "handoff_check.tcl: srp_$mode.sdc does not read cleanly:\n$messages"
}

set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "Hand-off srp_%s.sdc read on srp.v and srp_SS.spef: setup WNS %.1f ps, hold WNS %.1f ps at SS" \
          $mode $setup_wns $hold_wns]
