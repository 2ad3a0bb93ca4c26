# ------------------------------------------------------------------------------
# eco_threshold_apply.tcl : threshold swaps of the threshold pass, applied
# ------------------------------------------------------------------------------

# The threshold pass (eco_threshold.tcl) lists its swaps. Swapped by
# repair_timing in the timing session, the cells lost the wires of their
# nets (runs S12 and S13: 4 swaps, 17 nets open); swapped here, in a session
# that reads only the database, every wire stays (trial T14). A cell and its
# SLVT twin have the same size and pin shapes, so nothing else changes.

set build_dir [file normalize $::env(RESULTS_DIR)]
read_db $build_dir/6_eco_routed.odb
set db    [ord::get_db]
set block [ord::get_db_block]

proc unwired {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
set unwired_before [unwired $block]

set channel [open $build_dir/6_eco_threshold_swaps.txt]
set swaps [split [string trim [read $channel]] "\n"]
close $channel
set count 0
foreach line $swaps {
    if {$line eq ""} { continue }
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "eco_threshold_apply.tcl: cannot swap $name to $master_name" }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco_threshold_apply.tcl: $master_name is not the size of [$old getName]"
    }
    if {![$inst swapMaster $master]} { error "eco_threshold_apply.tcl: swapMaster refused $name to $master_name" }
    incr count
}

set unwired_after [unwired $block]
if {$unwired_after != $unwired_before} {
    error "eco_threshold_apply.tcl: $unwired_after nets without wires after the swaps, $unwired_before before"
}

write_db  $build_dir/6_eco.odb
write_def $build_dir/6_eco.def
puts "ECO threshold swaps applied: $count cells, $unwired_after nets without wires"
