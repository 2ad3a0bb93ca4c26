# ------------------------------------------------------------------------------
# eco.tcl : table-error ECO on the signed-off database
# ------------------------------------------------------------------------------

# The start is the signed-off routed database (build/srp/7_final.def, copied
# to 0_start.def by make), read with the routing stage's technology as the
# timing ECO reads it. The new cells go into fill sites next to their pins,
# no start cell moves, and only the nets that they touch lose their wires.
# eco_route.tcl then routes those nets.
set ::clock_tree_built 1
set input 0_start.def
source [file join [file dirname [info script]] ../../flow/scripts/common.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# M2 strips along the macros' horizontal edges
# ------------------------------------------------------------------------------

# The same routing instruction as the routing stage's (route_input.tcl),
# which the final stage takes out again.
set tech  [ord::get_db_tech]
set strip [expr {round(0.030 * $dbu)}]
set m2    [$tech findLayer M2]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m2 [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]
    odb::dbObstruction_create $block $m2 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]
}

# The global router follows every change from here on, and reroutes the
# nets that the changes touch when it is ended.
global_route -start_incremental

# ------------------------------------------------------------------------------
# Registers by name
# ------------------------------------------------------------------------------

# Register names are the RTL's, with the bracket escapes of the database
# and the suffix of the flop type that synthesis gave.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
        dict set registers $base $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} { error "eco.tcl: no register $name" }
    return [dict get $registers $name]
}

# Every scan flop of the kit has QN only, so a register's output net
# carries its inverted value.
proc inverted_output {name} {
    set net [[[register $name] findITerm QN] getNet]
    if {$net eq "NULL"} { error "eco.tcl: register $name has no QN net" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco.tcl: net [$net getName] has no driver"
}

# The net that a buffer tree copies: from a D pin up through buffers
proc data_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

set new_cells {}
set anchors [dict create]
set changed_nets [dict create]

# A cell with an anchor is placed beside it, the others at the centre of
# the placed cells on their nets.
proc new_cell {master name connections {anchor NULL}} {
    global block db new_cells changed_nets anchors
    set cell [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] $name]
    if {$cell eq "NULL"} { error "eco.tcl: cannot create $name" }
    set output [odb::dbNet_create $block ${name}_y]
    [$cell findITerm Y] connect $output
    dict for {pin net} $connections {
        [$cell findITerm $pin] connect $net
        dict set changed_nets [$net getName] $net
    }
    lappend new_cells $cell
    dict set anchors $cell $anchor
    dict set changed_nets [$output getName] $output
    return $output
}

# Every load of a net but the new cells moves to a new cell's output.
proc take_loads {net cell_output} {
    global changed_nets new_cells
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] in $new_cells} { continue }
        $iterm disconnect
        $iterm connect $cell_output
        incr moved
    }
    dict set changed_nets [$net getName] $net
    return $moved
}

# ------------------------------------------------------------------------------
# Result code 3
# ------------------------------------------------------------------------------

# The queue's write data carries the code in bits 162:160. Code 3 is set
# where the pass is not stale and the deciding lookup missed with a
# double-bit error: bits 0 and 1 of the old code, which is then 0, are
# ORed with that term. The deciding lookup is lookup B's result register
# when the pass made lookup B, and otherwise lookup A's copy in the pass's
# slot of the record (slot 0 for tags 6 and 7). The term is formed from
# registers alone, so the code's own late logic passes one OR2 more.
set code {}
foreach bit {160 161 162} {
    set roots {}
    for {set entry 0} {$entry < 6} {incr entry} {
        lappend roots [data_root [[register u_rw_queue.g_entry\[$entry\].stored\[$bit\]] findITerm D]]
    }
    if {[llength [lsort -unique $roots]] != 1} { error "eco.tcl: queue entries of bit $bit have different data" }
    lappend code [lindex $roots 0]
}
lassign $code code0 code1

# Each register is tapped by a cell of its own beside it, so that its net
# gains one input pin and no long wire. The tag registers also select the
# whole pass record through their buffer trees, and in trial E3 the new
# gates' wires on their outputs cost the decision paths 30 ps.
proc tap {name master} {
    set register [register $name]
    set net [[$register findITerm QN] getNet]
    if {$net eq "NULL"} { error "eco.tcl: register $name has no QN net" }
    set label [string map {. _ [ _ ] ""} [regsub {^u_} $name ""]]
    return [new_cell $master eco_tap_$label [list A $net] $register]
}

set tag_n {}
set tag   {}
foreach bit {0 1 2} {
    set inverted [tap u_scheduler.decide_tag\[$bit\] INVx1]
    lappend tag $inverted
    lappend tag_n [new_cell INVx1 eco_table_tag_n_$bit [list A $inverted]]
}
set lookup_b   [tap u_scheduler.track_lookup\[3\] INVx1]
set lookup_b_n [new_cell INVx1 eco_table_lookup_b_n [list A $lookup_b]]

# Inverted slot registers through the tag's multiplexer
proc slot_select {name registers} {
    global tag tag_n
    set slots [lmap register $registers { tap $register BUFx2 }]
    set pair01 [new_cell AO22x1 eco_table_${name}_01 [list A1 [lindex $slots 1] A2 [lindex $tag 0] B1 [lindex $slots 0] B2 [lindex $tag_n 0]]]
    set pair23 [new_cell AO22x1 eco_table_${name}_23 [list A1 [lindex $slots 3] A2 [lindex $tag 0] B1 [lindex $slots 2] B2 [lindex $tag_n 0]]]
    set pair45 [new_cell AO22x1 eco_table_${name}_45 [list A1 [lindex $slots 5] A2 [lindex $tag 0] B1 [lindex $slots 4] B2 [lindex $tag_n 0]]]
    set low    [new_cell AO22x1 eco_table_${name}_low  [list A1 $pair23 A2 [lindex $tag 1] B1 $pair01 B2 [lindex $tag_n 1]]]
    set high   [new_cell AO22x1 eco_table_${name}_high [list A1 [lindex $slots 0] A2 [lindex $tag 1] B1 $pair45 B2 [lindex $tag_n 1]]]
    return [new_cell AO22x1 eco_table_${name}_slot [list A1 $high A2 [lindex $tag 2] B1 $low B2 [lindex $tag_n 2]]]
}
proc slots {field} {
    lmap slot {0 1 2 3 4 5} { set name u_record.g_entry\[$slot\].$field }
}
set stale_n [slot_select stale [slots stored_record\[30\]]]
set hit_a_n [slot_select hit   [slots stored_result\[70\]]]
set error_a_n [slot_select error [slots stored_result\[60\]]]

set hit_n   [new_cell AO22x1 eco_table_hit_n [list A1 [tap u_lookup.result\[70\] BUFx2] A2 $lookup_b B1 $hit_a_n B2 $lookup_b_n]]
set error_n [new_cell AO22x1 eco_table_error_n [list A1 [tap u_lookup.result\[60\] BUFx2] A2 $lookup_b B1 $error_a_n B2 $lookup_b_n]]
set error   [new_cell INVx1 eco_table_error [list A $error_n]]
set table_error_term [new_cell AND3x4 eco_table_set [list A $stale_n B $hit_n C $error]]

# The term crosses the die to the queue's code gates. Sign-off read 421 ps
# of slew at their inputs in trial E5 with one AND3x1 driving them, so a
# buffer beside the gate of code bit 1 drives them.
set table_error [new_cell BUFx4 eco_table_set_buffer [list A $table_error_term] [[driver_of $code1] getInst]]

# The OR2s stand beside the gates that drive the old bits.
set code0_new [new_cell OR2x2 eco_table_code0 [list A $code0 B $table_error] [[driver_of $code0] getInst]]
set code1_new [new_cell OR2x2 eco_table_code1 [list A $code1 B $table_error] [[driver_of $code1] getInst]]
set moved_code0 [take_loads $code0 $code0_new]
set moved_code1 [take_loads $code1 $code1_new]

# Synthesis merged the last gate of a code bit into the head registers'
# load multiplexer in places: such a gate reads both inputs of the NOR2
# that drives the bit, as the OR pair of an OAI21, whose output is then the
# bit OR the inverted third input. An OR2 with the code 3 term after it
# gives the OAI21 of the new bit.
set merged 0
foreach root [list $code0 $code1] bit {0 1} {
    set gate [[driver_of $root] getInst]
    set inputs [lmap iterm [$gate getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    set readers {}
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && $inst ne $gate && $inst ni $new_cells} { dict lappend readers $inst [$iterm getNet] }
        }
    }
    dict for {inst nets} $readers {
        if {[llength [lsort -unique $nets]] < [llength $inputs]} { continue }
        set master [[$inst getMaster] getName]
        if {![string match NOR2x* [[$gate getMaster] getName]] || ![string match OAI21x* $master]
                || [lsort [list [[$inst findITerm A1] getNet] [[$inst findITerm A2] getNet]]] ne [lsort $inputs]} {
            error "eco.tcl: [$inst getName] ($master) reads every input of code bit $bit's gate [$gate getName]"
        }
        set output [[$inst findITerm Y] getNet]
        set merged_new [new_cell OR2x2 eco_table_merged$bit [list A $output B $table_error] $inst]
        take_loads $output $merged_new
        incr merged
    }
}

# ------------------------------------------------------------------------------
# ID revision 2
# ------------------------------------------------------------------------------

# The AXI read data register loads the ID when the slave is not waiting for
# the core, is out of reset and decodes address 0. The decoded address is
# the read address when a read starts (IDLE with a read held) and the write
# address otherwise, as in the slave. Bit 8 of the ID becomes 0 and bit 9
# becomes 1. State bit 0 is IDLE and bit 1 is CORE in synthesis' one-hot
# code of the slave's state.
proc zero_address {prefix} {
    set groups {{0 1 2 3 4} {5 6 7 8 9} {10 11 12 13}}
    set parts {}
    foreach group $groups master {AND5x1 AND5x1 AND4x1} {
        set connections {}
        foreach bit $group pin {A B C D E} {
            if {$bit eq ""} { continue }
            lappend connections $pin [inverted_output u_host.u_axi_slave.${prefix}_address\[$bit\]]
        }
        lappend parts [new_cell $master eco_id_${prefix}_[lindex $group 0] $connections]
    }
    return [new_cell AND3x1 eco_id_${prefix}_zero [list A [lindex $parts 0] B [lindex $parts 1] C [lindex $parts 2]]]
}
set read_zero  [zero_address read]
set write_zero [zero_address write]

set idle_n   [inverted_output u_host.u_axi_slave.state\[0\]]
set core_n   [inverted_output u_host.u_axi_slave.state\[1\]]
set held_n   [inverted_output u_host.u_axi_slave.read_address_held]
set start_read   [new_cell NOR2x1 eco_id_start_read [list A $idle_n B $held_n]]
set start_read_n [new_cell INVx1 eco_id_start_read_n [list A $start_read]]
set address_zero [new_cell AO22x1 eco_id_address_zero [list A1 $read_zero A2 $start_read B1 $write_zero B2 $start_read_n]]

# The reset input reaches the logic through its port buffer.
set reset_port_net [[$block findBTerm axi_rst_n] getNet]
set reset_loads [lmap iterm [$reset_port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $reset_loads] != 1 || ![string match BUF* [[[[lindex $reset_loads 0] getInst] getMaster] getName]]} {
    error "eco.tcl: axi_rst_n does not reach the logic through one buffer"
}
set axi_reset_n [[[[lindex $reset_loads 0] getInst] findITerm Y] getNet]

set id_n [new_cell NAND3x1 eco_id_select_n [list A $address_zero B $core_n C $axi_reset_n]]
set id   [new_cell INVx1 eco_id_select [list A $id_n]]

set data8 [[[register u_host.u_axi_slave.s_axi_rdata\[8\]] findITerm D] getNet]
set data9 [[[register u_host.u_axi_slave.s_axi_rdata\[9\]] findITerm D] getNet]
set data8_new [new_cell AND2x2 eco_id_bit8 [list A $data8 B $id_n] [[driver_of $data8] getInst]]
set data9_new [new_cell OR2x2 eco_id_bit9 [list A $data9 B $id] [[driver_of $data9] getInst]]
set moved_data8 [take_loads $data8 $data8_new]
set moved_data9 [take_loads $data9 $data9_new]

puts [format "ECO: %d cells, code bit 0 to %d loads, bit 1 to %d, %d merged gates, read data bit 8 to %d, bit 9 to %d" \
    [llength $new_cells] $moved_code0 $moved_code1 $merged $moved_data8 $moved_data9]

# ------------------------------------------------------------------------------
# Placement in fill sites
# ------------------------------------------------------------------------------

# A new cell replaces a fill or decap cell with three sites to spare on each
# side, so that its pins keep room for access, and the rest of that site
# run is filled again. The site is chosen by its distance from the cell's
# anchor, or from the centre of the placed cells on its nets, plus a cost
# for crowded pins nearby and for the rows along the die edge, whose
# routing the ports take. Trial E1 placed the slot multiplexer at the centre
# of its pins among the pass record's registers, and the router left 46
# violations there. Cells are taken in creation order, so a cell's drivers
# among the new cells are placed before it.
proc fill_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match FILLER* $master] || [string match DECAP* $master]}
}

# Signal pins in bins of 2 um
set bin [expr {2 * $dbu}]
set pins_in_bin [dict create]
set fill {}
foreach inst [$block getInsts] {
    if {[fill_cell $inst]} {
        lappend fill $inst
        continue
    }
    if {[[$inst getMaster] isBlock]} { continue }
    lassign [$inst getLocation] x y
    dict incr pins_in_bin "[expr {$x / $bin}],[expr {$y / $bin}]" [llength [$inst getITerms]]
}

proc crowding {x y} {
    global bin pins_in_bin
    set count 0
    set column [expr {$x / $bin}]
    set row    [expr {$y / $bin}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {[dict exists $pins_in_bin $key]} { incr count [dict get $pins_in_bin $key] }
        }
    }
    return $count
}

proc centre {cell} {
    global anchors
    set anchor [dict get $anchors $cell]
    if {$anchor ne "NULL"} {
        set box [$anchor getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell || ![$inst isPlaced]} { continue }
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} { error "eco.tcl: [$cell getName] has no placed neighbour" }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Costs in um of distance: per pin within 3 um, and for a site within 6 um
# of the die edge or of a macro, whose pin edges the buses crowd. Trial E2
# placed the error multiplexer 2.5 um from the pin edge of
# u_context.g_segment[3], and the router left shorts to its read data.
set pin_cost   0.05
set edge_cost  10.0
set macro_cost 20.0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc near_macro {x y reach} {
    global macro_boxes
    foreach box $macro_boxes {
        if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
            return 1
        }
    }
    return 0
}
set die [$block getDieArea]
set edge [expr {6 * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare [expr {3 * $site_width}]

# A wire of another net on M1, V1 or M2 over a site can close the access to
# a new cell's pins. In trial E3 the router left three shorts where
# g_way[2].u_way.decoded[39] ran on M2 over the pins of eco_id_select_n,
# and routing such nets again left them without guides in trial E4. Fill
# cells under such wires are therefore not taken.
set fill_bins [dict create]
foreach inst $fill {
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
        dict lappend fill_bins "$column,[expr {[$box yMin] / $bin}]" $inst
    }
}
set covered [dict create]
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2}} { continue }
            for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
                for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin} {incr row} {
                    if {![dict exists $fill_bins "$column,$row"]} { continue }
                    foreach inst [dict get $fill_bins "$column,$row"] {
                        set site [$inst getBBox]
                        if {[$box xMax] > [$site xMin] && [$box xMin] < [$site xMax]
                                && [$box yMax] > [$site yMin] && [$box yMin] < [$site yMax]} {
                            dict set covered $inst 1
                        }
                    }
                }
            }
        }
    }
}
puts "ECO: [dict size $covered] of [llength $fill] fill cells lie under signal wires on M1, V1 or M2"

set candidates {}
foreach inst $fill {
    if {[dict exists $covered $inst]} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cost [expr {$pin_cost * [crowding $x $y]}]
    if {$y - [$die yMin] < $edge || [$die yMax] - $y < $edge || $x - [$die xMin] < $edge || [$die xMax] - $x < $edge} {
        set cost [expr {$cost + $edge_cost}]
    }
    if {[near_macro $x $y $edge]} {
        set cost [expr {$cost + $macro_cost}]
    }
    lappend candidates [list $inst [[$inst getMaster] getWidth] $x $y $cost]
}

# Fill masters from the widest down, to close a site run
set fill_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters [$db findMaster ${name}_ASAP7_75t_L]
}
set added_fill 0
proc fill_run {x y width orient} {
    global block fill_masters added_fill
    while {$width > 0} {
        set placed 0
        foreach master $fill_masters {
            if {[$master getWidth] > $width} { continue }
            set piece [odb::dbInst_create $block $master eco_table_fill_$added_fill]
            $piece setOrient $orient
            $piece setLocation $x $y
            $piece setPlacementStatus PLACED
            incr added_fill
            set x [expr {$x + [$master getWidth]}]
            set width [expr {$width - [$master getWidth]}]
            set placed 1
            break
        }
        if {!$placed} { error "eco.tcl: no fill cell fits a run of $width units" }
    }
}

set removed_fill {}
set targets [dict create]
set displacement 0.0
foreach cell $new_cells {
    lassign [centre $cell] x y
    set width [[$cell getMaster] getWidth]
    # A cell that stands beside its anchor takes a crowded site sooner.
    set weight [expr {[dict get $anchors $cell] eq "NULL" ? 1.0 : 0.5}]
    set best -1
    set best_score 0
    set index 0
    foreach candidate $candidates {
        lassign $candidate inst room candidate_x candidate_y cost
        if {$inst ne "NULL" && $room >= $width + 2 * $spare} {
            set distance [expr {(abs($candidate_x - $x) + abs($candidate_y - $y)) / double($dbu)}]
            set score [expr {$distance + $weight * $cost}]
            if {$best < 0 || $score < $best_score} {
                set best $index
                set best_score $score
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} { error "eco.tcl: no fill site for [$cell getName]" }

    set site [lindex [lindex $candidates $best] 0]
    lset candidates $best 0 NULL
    lassign [$site getLocation] fill_x fill_y
    set orient [$site getOrient]
    set room [[$site getMaster] getWidth]
    lappend removed_fill [string map {\\ ""} [$site getName]]
    odb::dbInst_destroy $site

    $cell setOrient $orient
    $cell setLocation [expr {$fill_x + $spare}] $fill_y
    $cell setPlacementStatus PLACED
    set displacement [expr {$displacement + $best_distance}]
    dict set targets $cell [list $x $y $best_distance]
    fill_run $fill_x $fill_y $spare $orient
    fill_run [expr {$fill_x + $spare + $width}] $fill_y [expr {$room - $spare - $width}] $orient
}
global_connect
check_placement -verbose
puts [format "ECO: %d cells placed in fill sites, %.1f um from their pins' centres in all, %d fill cells removed, %d added" \
    [llength $new_cells] $displacement [llength $removed_fill] $added_fill]

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------


# The new nets have no wires, and every net that gained or lost a pin loses
# its wires, so that the routers route it whole.
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

set stream [open $report_dir/eco_table_error.rpt w]
puts $stream "New cells"
foreach cell $new_cells {
    lassign [dict get $targets $cell] x y distance
    puts $stream [format "  %-26s %-22s at %7.2f %7.2f, %5.1f um from %7.2f %7.2f" [$cell getName] \
        [[$cell getMaster] getName] {*}[lmap value [$cell getLocation] { expr {$value / double($dbu)} }] \
        $distance [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $stream "Nets to route: [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] {
    puts $stream "  $name"
}
puts $stream "Fill cells removed: [llength $removed_fill]"
foreach name $removed_fill {
    puts $stream "  $name"
}
close $stream
puts "ECO: [dict size $changed_nets] nets to route"

write_db $build_dir/6_eco_repaired.odb
