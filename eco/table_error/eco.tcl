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
set changed_nets [dict create]

proc new_cell {master name connections} {
    global block db new_cells changed_nets
    set cell [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] $name]
    if {$cell eq "NULL"} { error "eco.tcl: cannot create $name" }
    set output [odb::dbNet_create $block ${name}_y]
    [$cell findITerm Y] connect $output
    dict for {pin net} $connections {
        [$cell findITerm $pin] connect $net
        dict set changed_nets [$net getName] $net
    }
    lappend new_cells $cell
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

# The queue's write data carries the code in bits 162:160. Code 0 is the
# only code of a miss that is not stale, so a pass is code 3 exactly when
# the old code is 0 and the deciding lookup read a double-bit error: bits 0
# and 1 are then set. The deciding lookup's error flag is lookup B's result
# register when the pass made lookup B, and otherwise lookup A's in the
# pass's slot of the record (slot 0 for tags 6 and 7).
set code {}
foreach bit {160 161 162} {
    set roots {}
    for {set entry 0} {$entry < 6} {incr entry} {
        lappend roots [data_root [[register u_rw_queue.g_entry\[$entry\].stored\[$bit\]] findITerm D]]
    }
    if {[llength [lsort -unique $roots]] != 1} { error "eco.tcl: queue entries of bit $bit have different data" }
    lappend code [lindex $roots 0]
}
lassign $code code0 code1 code2

set error_n {}
for {set slot 0} {$slot < 6} {incr slot} {
    lappend error_n [inverted_output u_record.g_entry\[$slot\].stored_result\[60\]]
}
set error_b_n  [inverted_output u_lookup.result\[60\]]
set lookup_b_n [inverted_output u_scheduler.track_lookup\[3\]]
set tag_n {}
set tag   {}
foreach bit {0 1 2} {
    set net [inverted_output u_scheduler.decide_tag\[$bit\]]
    lappend tag_n $net
    lappend tag [new_cell INVx1 eco_table_tag_$bit [list A $net]]
}
set lookup_b [new_cell INVx1 eco_table_lookup_b [list A $lookup_b_n]]

# Inverted error flags through the slot multiplexer
set pair01 [new_cell AO22x1 eco_table_pair01 [list A1 [lindex $error_n 1] A2 [lindex $tag 0] B1 [lindex $error_n 0] B2 [lindex $tag_n 0]]]
set pair23 [new_cell AO22x1 eco_table_pair23 [list A1 [lindex $error_n 3] A2 [lindex $tag 0] B1 [lindex $error_n 2] B2 [lindex $tag_n 0]]]
set pair45 [new_cell AO22x1 eco_table_pair45 [list A1 [lindex $error_n 5] A2 [lindex $tag 0] B1 [lindex $error_n 4] B2 [lindex $tag_n 0]]]
set low    [new_cell AO22x1 eco_table_low    [list A1 $pair23 A2 [lindex $tag 1] B1 $pair01 B2 [lindex $tag_n 1]]]
set high   [new_cell AO22x1 eco_table_high   [list A1 [lindex $error_n 0] A2 [lindex $tag 1] B1 $pair45 B2 [lindex $tag_n 1]]]
set slot_error_n [new_cell AO22x1 eco_table_slot [list A1 $high A2 [lindex $tag 2] B1 $low B2 [lindex $tag_n 2]]]
set error_n_deciding [new_cell AO22x1 eco_table_deciding [list A1 $error_b_n A2 $lookup_b B1 $slot_error_n B2 $lookup_b_n]]

set set0 [new_cell NOR3x1 eco_table_set0 [list A $code1 B $code2 C $error_n_deciding]]
set set1 [new_cell NOR3x1 eco_table_set1 [list A $code0 B $code2 C $error_n_deciding]]
set code0_new [new_cell OR2x2 eco_table_code0 [list A $code0 B $set0]]
set code1_new [new_cell OR2x2 eco_table_code1 [list A $code1 B $set1]]
set moved_code0 [take_loads $code0 $code0_new]
set moved_code1 [take_loads $code1 $code1_new]

# Synthesis merged the last gate of a code bit into the head registers'
# load multiplexer in places: such a gate reads both inputs of the NOR2
# that drives the bit, as the OR pair of an OAI21, whose output is then the
# bit OR the inverted third input. An OR2 with the bit's set term after it
# gives the OAI21 of the new bit.
set merged 0
foreach root [list $code0 $code1] set_term [list $set0 $set1] bit {0 1} {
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
        set pair [lsort [list [[$inst findITerm A1] getNet] [[$inst findITerm A2] getNet]]]
        if {![string match NOR2x* [[$gate getMaster] getName]] || ![string match OAI21x* $master] \
                || $pair ne [lsort $inputs]} {
            error "eco.tcl: [$inst getName] ($master) reads every input of code bit $bit's gate [$gate getName]"
        }
        set output [[$inst findITerm Y] getNet]
        set merged_new [new_cell OR2x2 eco_table_merged$bit [list A $output B $set_term]]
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
set data8_new [new_cell AND2x2 eco_id_bit8 [list A $data8 B $id_n]]
set data9_new [new_cell OR2x2 eco_id_bit9 [list A $data9 B $id]]
set moved_data8 [take_loads $data8 $data8_new]
set moved_data9 [take_loads $data9 $data9_new]

puts [format "ECO: %d cells, code bit 0 to %d loads, bit 1 to %d, %d merged gates, read data bit 8 to %d, bit 9 to %d" \
    [llength $new_cells] $moved_code0 $moved_code1 $merged $moved_data8 $moved_data9]

# ------------------------------------------------------------------------------
# Placement in fill sites
# ------------------------------------------------------------------------------

# A new cell goes to the nearest fill or decap cell at least as wide, at
# the centre of the placed cells on its nets, and the rest of that site
# run is filled again. Cells are taken in creation order, so a cell's
# drivers among the new cells are placed before it.
proc fill_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match FILLER* $master] || [string match DECAP* $master]}
}

set fill {}
foreach inst [$block getInsts] {
    if {[fill_cell $inst]} { lappend fill $inst }
}

proc centre {cell} {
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

# Fill masters from the widest down, to close the rest of a site run
set fill_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters [$db findMaster ${name}_ASAP7_75t_L]
}

set removed_fill {}
set added_fill 0
set displacement 0.0
foreach cell $new_cells {
    lassign [centre $cell] x y
    set width [[$cell getMaster] getWidth]
    set best NULL
    set best_distance 0
    foreach candidate $fill {
        if {$candidate eq "NULL" || [[$candidate getMaster] getWidth] < $width} { continue }
        set box [$candidate getBBox]
        set distance [expr {abs([$box xMin] + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "eco.tcl: no fill site for [$cell getName]" }

    lassign [$best getLocation] fill_x fill_y
    set orient [$best getOrient]
    set room [expr {[[$best getMaster] getWidth] - $width}]
    lappend removed_fill [string map {\\ ""} [$best getName]]
    set fill [lreplace $fill [lsearch -exact $fill $best] [lsearch -exact $fill $best]]
    odb::dbInst_destroy $best

    $cell setOrient $orient
    $cell setLocation $fill_x $fill_y
    $cell setPlacementStatus PLACED
    set displacement [expr {$displacement + $best_distance / double($dbu)}]

    set next_x [expr {$fill_x + $width}]
    while {$room > 0} {
        set placed 0
        foreach master $fill_masters {
            if {[$master getWidth] > $room} { continue }
            set piece [odb::dbInst_create $block $master eco_table_fill_$added_fill]
            $piece setOrient $orient
            $piece setLocation $next_x $fill_y
            $piece setPlacementStatus PLACED
            lappend fill $piece
            incr added_fill
            set next_x [expr {$next_x + [$master getWidth]}]
            set room [expr {$room - [$master getWidth]}]
            set placed 1
            break
        }
        if {!$placed} { error "eco.tcl: no fill cell fits $room units beside [$cell getName]" }
    }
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
    puts $stream [format "  %-26s %-22s %s" [$cell getName] [[$cell getMaster] getName] [$cell getLocation]]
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
