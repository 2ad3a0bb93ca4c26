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
set markers {}
if {[file isfile $report_dir/6_eco_drc.rpt]} {
    set channel [open $report_dir/6_eco_drc.rpt]
    set text [read $channel]
    close $channel
    foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        lappend markers [list $type $sources $x0 $y0 $x1 $y1 $layer]
    }
    set reported [llength [regexp -all -inline {violation type:} $text]]
    if {$reported != [llength $markers]} {
        error "eco_route.tcl: [expr {$reported - [llength $markers]}] router violations not parsed"
    }
}

# ------------------------------------------------------------------------------
# Supply strap ends at a violation
# ------------------------------------------------------------------------------

# In run S24 the router left two M6 spacing markers at the pin edge of
# u_context.g_segment[1], each between a read-data jog and the end of an
# M6 core strap of VSS that reaches 0.07 um from the macro edge to join the
# M7 strap overhanging it. Routing those nets again did not clear such
# markers in earlier runs, so the strap is cut back to its next V6 array
# instead, and that end joins M7 there. A marker of any other kind stands
# and is counted.
set dbu [$block getDbUnitsPerMicron]
proc v6_arrays {swire} {
    lmap box [$swire getWires] {
        if {![$box isVia] || ![string match via6_7* [[$box getBlockVia] getName]]} { continue }
        set box
    }
}
set trimmed 0
set drc_count 0
set unmended {}
foreach marker $markers {
    lassign $marker type sources x0 y0 x1 y1 layer
    set supply [lindex [regexp -inline {net:(VDD|VSS)\M} $sources] 1]
    if {$layer ne "M6" || ![string match "*Spacing*" $type] || $supply eq ""} {
        lappend unmended $marker
        continue
    }
    set mx0 [expr {round($x0 * $dbu)}]
    set mx1 [expr {round($x1 * $dbu)}]
    set my0 [expr {round($y0 * $dbu)}]
    set my1 [expr {round($y1 * $dbu)}]
    set done 0
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {$done || [$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getWireShapeType] ne "STRIPE"} { continue }
            if {[$box yMax] < $my0 || [$box yMin] > $my1} { continue }
            set west [expr {[$box xMin] >= $mx0 && [$box xMin] <= $mx1}]
            set east [expr {[$box xMax] >= $mx0 && [$box xMax] <= $mx1}]
            if {!$west && !$east} { continue }
            set arrays [lsort -integer -index 0 [lmap via [v6_arrays $swire] {
                if {[$via yMin] < [$box yMin] || [$via yMax] > [$box yMax]} { continue }
                if {[$via xMin] < [$box xMin] || [$via xMax] > [$box xMax]} { continue }
                list [$via xMin] [$via xMax] $via
            }]]
            if {[llength $arrays] < 2} { continue }
            if {$west} {
                set cut_from [$box xMin]
                set cut_to   [lindex $arrays 1 0]
                set keep     [list $cut_to [$box xMax]]
                set dropped  [lrange $arrays 0 0]
            } else {
                set cut_from [lindex $arrays end-1 1]
                set cut_to   [$box xMax]
                set keep     [list [$box xMin] $cut_from]
                set dropped  [lrange $arrays end end]
            }
            set strap_layer [$box getTechLayer]
            set strap_y0    [$box yMin]
            set strap_y1    [$box yMax]
            foreach entry $dropped { odb::dbSBox_destroy [lindex $entry 2] }
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $strap_layer [lindex $keep 0] $strap_y0 [lindex $keep 1] $strap_y1 STRIPE
            puts [format "ECO: %s M6 strap at y %.3f um cut back from %.3f to %.3f um for the marker at (%.3f, %.3f)" \
                $supply [expr {double($strap_y0) / $dbu}] [expr {double($cut_from) / $dbu}] [expr {double($cut_to) / $dbu}] $x0 $y0]
            incr trimmed
            set done 1
        }
    }
    if {!$done} { lappend unmended $marker }
}

# ------------------------------------------------------------------------------
# Supply stacks at a violation
# ------------------------------------------------------------------------------

# In run S24 the ECO's routing of srp left a short and a spacing marker on
# M6 between wires at the pin edge of u_context.g_segment[1] and the M6 pads
# of two VSS stacks that join the overhanging M7 strap to the macro's M4
# stripe, 0.13 um inside the edge. Such a stack is taken out here, with its
# vias and pads, ahead of the routed database, so that the routed and the
# final database hold the same shapes. The stripe keeps its other stacks,
# and sign-off's ir judges the drop. Any other marker stands and is counted.
set reach_x [expr {round(0.05 * $dbu)}]
set reach_y [expr {round(0.03 * $dbu)}]
set stacks_out 0
foreach marker $unmended {
    lassign $marker type sources x0 y0 x1 y1 layer
    set supply [lindex [regexp -inline {net:(VDD|VSS)\M} $sources] 1]
    if {$layer ne "M6" || $supply eq ""} {
        incr drc_count
        continue
    }
    set mx0 [expr {round($x0 * $dbu)}]
    set my0 [expr {round($y0 * $dbu)}]
    set mx1 [expr {round($x1 * $dbu)}]
    set my1 [expr {round($y1 * $dbu)}]
    set pad NULL
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "STRIPE" || [[$box getTechLayer] getName] ne "M6"} { continue }
            if {[$box xMax] < $mx0 || [$box xMin] > $mx1 || [$box yMax] < $my0 || [$box yMin] > $my1} { continue }
            set pad $box
        }
    }
    if {$pad eq "NULL"} {
        incr drc_count
        continue
    }
    set fx0 [expr {[$pad xMin] - $reach_x}]
    set fx1 [expr {[$pad xMax] + $reach_x}]
    set fy0 [expr {[$pad yMin] - $reach_y}]
    set fy1 [expr {[$pad yMax] + $reach_y}]
    set removed 0
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} { continue }
            if {[$box xMin] < $fx0 || [$box xMax] > $fx1 || [$box yMin] < $fy0 || [$box yMax] > $fy1} { continue }
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    puts [format "ECO: %s stack at (%.3f, %.3f) um taken out, %d shapes, for the %s marker with %s" \
        $supply [expr {double($fx0 + $reach_x) / $dbu}] [expr {double($fy0 + $reach_y) / $dbu}] $removed $type $sources]
    incr stacks_out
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
puts "ECO: [llength $rerouted] nets routed again for lost pin access, $trimmed strap ends cut back, $stacks_out supply stacks taken out, $drc_count router violations left"
