# ------------------------------------------------------------------------------
# eco_route.tcl : detailed routing of the nets that the ECO changed
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set input 6_eco_repaired.odb
# The hold round (eco_repair.tcl with ECO_ROUND set to 2) routes its own
# repair of the routed result.
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) eq "2"} {
    set input 6_eco_hold_repaired.odb
}
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Nets without pin access
# ------------------------------------------------------------------------------

# The detailed router can stop with DRT-1231 on a pin that has lost its
# access point, also on a net that repair did not touch. The stage then
# lists that net in 6_eco_reroute.txt and starts this script again, which
# destroys the listed nets' wires before routing. Run again in the same
# session, the router routed every net anew (run S5).
set reroute_file $build_dir/6_eco_reroute.txt
set rerouted {}
if {[file isfile $reroute_file]} {
    set channel [open $reroute_file]
    foreach name [split [string trim [read $channel]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco_route.tcl: no net $name to route again" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted $name
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set command [list detailed_route \
    -output_drc $report_dir/6_eco_drc.rpt \
    -droute_end_iter 10 \
    -or_seed 1 \
    -verbose 1]
if {[catch {tee -variable route_log $command} message]} {
    if {![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error "eco_route.tcl: detailed routing stopped: $message"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco_route.tcl: no pin $pin_name to route again" }
    set name [[$iterm getNet] getName]
    if {$name in $rerouted} { error "eco_route.tcl: pin $pin_name has no access point with its net routed again" }
    # Routing a whole SRAM bus again at once (trial T4, run S9) left three
    # M6 shorts between VSS and the read data of u_context.g_segment[1] in
    # S9, so each restart takes the one net whose pin lost its access.
    set channel [open $reroute_file a]
    puts $channel $name
    close $channel
    puts "ECO: pin $pin_name has no access point, net $name is to be routed again"
    exit 3
}

# Violations that the router leaves stand. Routing the nets that its report
# names again from the repaired database left the same 3 violations in
# trial T10, and in run S12 two such rounds turned 1 spacing violation into
# a spacing violation and a short to VSS.
set drc_count 0
if {[file isfile $report_dir/6_eco_drc.rpt]} {
    set channel [open $report_dir/6_eco_drc.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} { incr drc_count }
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Fill, supplies and output
# ------------------------------------------------------------------------------

set fillers {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco_route.tcl: some nets are not routed"
}

# Written ahead of any extraction, which drops the router's patches. The
# threshold pass (eco_threshold.tcl) writes 6_eco.odb from it.
write_db $build_dir/6_eco_routed.odb
write_def $build_dir/6_eco_routed.def
puts "ECO: [llength $rerouted] nets routed again for lost pin access, $drc_count router violations left"
