# ------------------------------------------------------------------------------
# common.tcl : platform, libraries, stage input and parasitics
# ------------------------------------------------------------------------------

# A stage sets input to the file it starts from (1_synth.v, a .def or an .odb in
# the results folder, build/srp unless RESULTS_DIR names another) and then
# sources this file, which reads it. The layer RC needs a
# linked design, so the input cannot be read after this file.
if {![info exists input]} {
    error "common.tcl: set input to the stage's starting file (1_synth.v or an .odb) before sourcing"
}

set project_dir  [file normalize [file dirname [info script]]/../..]
set build_dir    $project_dir/build/srp
if {[info exists ::env(RESULTS_DIR)]} {
    set build_dir [file normalize $::env(RESULTS_DIR)]
}
set platform_dir $project_dir/build/platform/asap7_m7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
if {![file isfile $platform_dir/lef/asap7_tech_1x_201209.lef]} {
    error "common.tcl: no platform at $platform_dir (make setup)"
}

set design     srp

# The design being built: srp at 943 ps unless FLOW_DESIGN names srp_1120,
# the 893 ps speed grade
set flow_design srp
if {[info exists ::env(FLOW_DESIGN)]} {
    set flow_design $::env(FLOW_DESIGN)
}
set func_sdc  $project_dir/constraints/${flow_design}_func.sdc
set shift_sdc $project_dir/constraints/${flow_design}_shift.sdc

# Settings of the speed grade's stages. srp keeps the ones that it was
# signed off with, which these leave as they were.
#   extra_feeders        macros and rails that take gap straps over the
#                        way row beside those of pdn.tcl (8.5 mW a macro)
#   place_setup_margin   setup margin of the placed repair, in ps, which
#                        takes paths to SLVT ahead of the clock tree
#   cts_setup_margin     the same after the clock tree
#   route_setup_margin   the same at global route
#   macro_lead           lead of the SRAM clock pins on the register mean, in ps
#   macro_tap            where the SRAM branch joins clk: the clock port
#                        (port) or the register tree's root net (root)
#   port_trim_registers_only
#                        lengthen an early port-register leaf in front of its
#                        registers where the leaf also drives buffers
#   gap_pin_keepout      distance in um from a macro's pin edge within
#                        which no gap strap stacks into its stripes
#   eco_hold_round       after the ECO's routing, repair hold misses of the
#                        extracted result and route the changed nets again
set extra_feeders      {}
set place_setup_margin 0
set cts_setup_margin   5
set route_setup_margin 10
set macro_lead         35.0
set macro_tap          port
set port_trim_registers_only 0
set gap_pin_keepout    0.0
set eco_hold_round     0
if {$flow_design eq "srp_1120"} {
    set extra_feeders {
        u_behavior.u_ram_high    VDD
    }
    set place_setup_margin 25
    set cts_setup_margin   30
    set route_setup_margin 40
    set macro_lead         20.0
    set macro_tap          root
    set port_trim_registers_only 1
    set gap_pin_keepout    0.0
    set eco_hold_round     1
}
set macros     {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
set lib_dir    $platform_dir/lib/NLDM
set vt_flavors {LVT SLVT}

# ------------------------------------------------------------------------------
# Timing libraries
# ------------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl

# Every corner reads the same typical SRAM views, which STA reports each time.
suppress_message STA 1140

define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach vt $vt_flavors {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }

    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# ------------------------------------------------------------------------------
# Stage input
# ------------------------------------------------------------------------------

if {[file extension $input] eq ".odb"} {
    read_db $build_dir/$input
} elseif {[file extension $input] eq ".def"} {
    # The routing stage reads its start through DEF, with the technology
    # copy of route_input.tcl, which leaves out the Pad layer. The final
    # stage and every extraction (extraction.tcl) set def_full_tech to read
    # the DEF with the platform's own.
    if {[info exists ::def_full_tech] && $::def_full_tech} {
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    } else {
        read_lef $build_dir/route_tech.lef
    }
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macros {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $build_dir/$input
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macros {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $build_dir/$input
    link_design $design
}

# ------------------------------------------------------------------------------
# Parasitics, layers and cell choice
# ------------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# Routing layers need tracks, which the floorplan stage makes.
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# The platform's list, less SDF* and ICG* so that scan flops and the explicit
# clock gates can be sized, plus DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# ------------------------------------------------------------------------------
# Package bumps
# ------------------------------------------------------------------------------

# The bumps stand on a 40 um grid from (20, 20) um of the die corner. A bump
# is VDD where its column and row numbers add up to an even number and VSS
# elsewhere. The floorplan places the densest macros by this grid, and the
# drop estimate feeds the grid from it.
set bump_pitch  40.0
set bump_origin {20.0 20.0}

proc bumps {net width height} {
    global bump_pitch bump_origin
    lassign $bump_origin x0 y0
    set parity [expr {$net eq "VDD" ? 0 : 1}]
    set points {}
    for {set column 0} {$x0 + $column * $bump_pitch < $width} {incr column} {
        for {set row 0} {$y0 + $row * $bump_pitch < $height} {incr row} {
            if {($column + $row) % 2 == $parity} {
                lappend points [list [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}]]
            }
        }
    }
    return $points
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# After the clock tree a stage sets clock_tree_built to 1 before sourcing
# this file, and the port budgets then refer to the propagated clock. A
# constraint that names nothing is only a warning to STA, so it stops the
# stage here.
tee -variable sdc_messages [list read_sdc $func_sdc]
if {[string match "*not found*" $sdc_messages]} {
    error "common.tcl: the constraints name an object that is not in the design"
}
