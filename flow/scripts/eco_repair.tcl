# ------------------------------------------------------------------------------
# eco_repair.tcl : timing repair on the routed database
# ------------------------------------------------------------------------------

# With ECO_ROUND set to 2 the session is the hold round: it reads the
# routed result of the first round (6_eco_routed.odb) with its extraction
# (6_eco_routed.spef), repairs functional hold only, and writes
# 6_eco_hold_repaired.odb, which eco_route.tcl routes. The first round times
# the nets that it changes without their new wires. In the speed grade's
# run G4 its hold buffers on the far branch of in_data[464] shortened the
# port's own net (25.3 to 15.0 fF), and the routed result missed hold by
# 11.8 ps at FF into u_context.g_segment[1]'s write data, where the first
# round had read +9.6 ps. The round runs where eco_hold_round (common.tcl)
# asks for it.
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
    set eco_round $::env(ECO_ROUND)
}
if {$eco_round ni {1 2}} {
    error "eco_repair.tcl: ECO_ROUND is 1 or 2, not $eco_round"
}
set ::clock_tree_built 1
set input [expr {$eco_round == 2 ? "6_eco_routed.odb" : "6_route.odb"}]
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

if {$eco_round == 2 && !$eco_hold_round} {
    puts "ECO hold round: not taken by $flow_design"
    exit
}

# The parasitics come from the extraction of eco.tcl. This session reads
# the routed database again, since extraction drops the router's patches.
# The hold round reads the extraction of eco_threshold.tcl's first step.
set spef $build_dir/[expr {$eco_round == 2 ? "6_eco_routed.spef" : "6_eco_before.spef"}]
source [file join [file dirname [info script]] extraction.tcl]
read_parasitics $spef

proc slack_figures {} {
    return [list \
        [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}] \
        [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]]
}
lassign [slack_figures] setup_before hold_before
puts [format "Routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ------------------------------------------------------------------------------
# Connections, locks and the nets to route again
# ------------------------------------------------------------------------------

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Only the cells that repair adds or resizes may move in legalization.
proc lock_placed {block} {
    set locked [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            dict set locked [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $locked
}

# A cell that repair resized keeps its place but may now overlap its
# neighbours, so it is legalized with the new cells. Run S5 stopped at the
# placement check with two such overlaps when the resized cells stayed
# locked. Every net whose pins, cells or places changed then loses its
# wires and is routed again; the others keep theirs.
proc legalize_and_open {block locked before} {
    dict for {name master} $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} { $inst setPlacementStatus PLACED }
    }
    detailed_placement
    dict for {name master} $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    set after [net_pins $block]
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} { continue }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
    puts "ECO: $changed nets to route again"
}

# repair_timing -hold places a buffer at its driver's side, and this session
# times the buffer's new net without wires. In run S24 of the speed grade
# hold869, a BUFx2 after the in_valid port buffer, was placed there and then
# drove the 12.9 fF wire to its one load in 81.6 ps, where the repair had
# counted a few picoseconds; setup into u_context.pending_data lost about
# 60 ps. A hold buffer with one load is therefore moved onto that load's
# place before legalization, so the strong driver keeps the long wire.
proc place_hold_buffers {locked} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $locked [$inst getName]] || ![string match hold* [$inst getName]]} { continue }
        set loads {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink isInputSignal]} { lappend loads $sink }
            }
        }
        if {[llength $loads] != 1} { continue }
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        $inst setLocation $x $y
        incr moved
    }
    puts "ECO: $moved hold buffers moved onto their load"
}

# ------------------------------------------------------------------------------
# Hold round
# ------------------------------------------------------------------------------

# Functional hold at every corner. Each endpoint under 4 ps (sign-off read
# hold up to 3.4 ps worse than the flow's extracted timing, in run S4)
# takes delay buffers in front of its pin, one at a time, until its slack
# reaches the margin of 8 ps or four stand there, and only while its setup
# slack stays above twice the margin. repair_timing -hold is not used here: on run G4's
# routed result it tried in_data[464], kept no buffer there, and left that
# port's net on a placement estimate (27.0 fF against the extracted
# 15.0 fF), so that it reported the endpoint met at +10.5 ps, and the
# routed result still missed it by 11.0 ps. insert_buffer changes only the
# net of the endpoint's pin, whose extracted wires stay on its driver's
# side, and the new net to the pin is timed without wires, which makes it
# only later once routed.
if {$eco_round == 2} {
    proc functional_hold {} {
        tcl::mathfunc::min {*}[lmap corner {SS TT FF} { expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]} }]
    }
    set hold_margin 8.0
    set hold_floor  4.0
    set dbu [$block getDbUnitsPerMicron]
    set hold_round_before [functional_hold]
    puts [format "ECO hold round: functional hold %.1f ps at the worst corner" $hold_round_before]
    if {$hold_round_before >= $hold_floor} {
        puts "ECO hold round: hold at least $hold_floor ps, nothing repaired"
        exit
    }
    remove_fillers
    set before [net_pins $block]
    set locked [lock_placed $block]
    global_route -start_incremental
    set ends [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack] { get_property $path_end endpoint }]
    set added 0
    foreach pin $ends {
        set name [get_full_name $pin]
        set start_slack [get_property $pin slack_min]
        set count 0
        while {[get_property $pin slack_min] < $hold_margin && $count < 4} {
            if {[get_property $pin slack_max] < 2 * $hold_margin} {
                puts [format "ECO hold round: %s keeps %.1f ps of setup, no further buffer" $name [get_property $pin slack_max]]
                break
            }
            # At the endpoint's pin, so that the driver keeps its extracted
            # wire and only the short new net is timed without wires
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
                -buffer_name eco_hold_$added -net_name eco_hold_net_$added \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr count
            incr added
        }
        puts [format "ECO hold round: %s from %.1f to %.1f ps with %d buffers, before routing" \
            $name $start_slack [get_property $pin slack_min] $count]
    }
    lassign [slack_figures] setup_after hold_after
    puts [format "ECO hold round: %d buffers at %d endpoints; setup %.1f ps, hold %.1f ps at FF, functional hold %.1f ps at the worst corner, before routing" \
        $added [llength $ends] $setup_after $hold_after [functional_hold]]
    legalize_and_open $block $locked $before
    global_route -end_incremental
    write_db $build_dir/6_eco_hold_repaired.odb
    exit
}

source [file join [file dirname [info script]] clock_arrival.tcl]
proc clock_difference {} {
    expr {[mean_arrival [register_clock_pins axi_clk] SS] - [mean_arrival [register_clock_pins clk] SS]}
}
set difference_before [clock_difference]
puts [format "Routed: mean axi_clk arrival %.1f ps from that of clk at SS" $difference_before]

# A database that meets timing in both modes is passed on as eco.tcl wrote
# it (shift mode below), to the threshold pass.
set clock_tolerance 10.0
set functional_met [expr {$setup_before >= 0.0 && $hold_before >= 0.0 && abs($difference_before) <= $clock_tolerance}]

# ------------------------------------------------------------------------------
# Hold buffers on input ports' own nets
# ------------------------------------------------------------------------------

# A hold buffer on an input port's own net delays every path from the port,
# and the hold repair of the clock-tree and routing stages can put one there
# (hold904 on in_valid, from the routing stage, in run S24 of srp). Kept
# off ports' nets, the tree's repair stopped at -26.6 ps of hold (trial
# T22), so such a buffer is taken out here instead, where setup through it
# is short of setup_guard and its hold paths keep hold_margin_eco without
# its delay (get_property reads ps). Its nets lose their wires ahead of incremental global routing, which stops
# with GRT-0703 on a net that a removed buffer joined.
set setup_guard     16.0
set hold_margin_eco 8.0
proc path_point_arrival {path_end pin} {
    foreach point [get_property $path_end points] {
        if {[get_full_name [get_property $point pin]] eq $pin} { return [get_property $point arrival] }
    }
    error "eco_repair.tcl: $pin is not on the path through it"
}
set port_buffers {}
if {!$functional_met} {
    foreach port [all_inputs -no_clocks] {
        set bterm [sta::sta_to_db_port $port]
        set net [$bterm getNet]
        if {$net eq "NULL"} { continue }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match hold* [$inst getName]] || ![$iterm isInputSignal]} { continue }
            set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
            if {[llength $outputs] != 1 || [llength [[[lindex $outputs 0] getNet] getBTerms]] > 0} { continue }
            set output [get_pins "[$inst getName]/[[[lindex $outputs 0] getMTerm] getName]"]
            set setup_slack [get_property $output slack_max]
            if {$setup_slack >= $setup_guard} { continue }
            set hold_path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1 -sort_by_slack] 0]
            if {$hold_path eq ""} { continue }
            set delay [expr {[path_point_arrival $hold_path [get_full_name $output]] \
                             - [path_point_arrival $hold_path [get_full_name $port]]}]
            set hold_after [expr {[get_property $hold_path slack] - $delay}]
            set verdict [expr {$hold_after >= $hold_margin_eco ? "taken out" : "kept"}]
            puts [format "ECO: %s on %s: setup %.1f ps through it, hold %.1f ps less %.1f ps of delay, %s" \
                [$inst getName] [$bterm getName] $setup_slack [get_property $hold_path slack] $delay $verdict]
            if {$hold_after >= $hold_margin_eco} { lappend port_buffers [list [$inst getName] [$bterm getName]] }
        }
    }
    # remove_buffers keeps a buffer that a port drives (RSZ-0097), so the
    # loads are moved onto the port's net by hand.
    foreach entry $port_buffers {
        set inst [$block findInst [lindex $entry 0]]
        set input_net  [[$block findBTerm [lindex $entry 1]] getNet]
        set output_net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
        }
        foreach net [list $input_net $output_net] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        set loads [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        odb::dbInst_destroy $inst
        foreach iterm $loads { $iterm connect $input_net }
        odb::dbNet_destroy $output_net
    }
    puts "ECO: [llength $port_buffers] hold buffers taken off input ports' nets"
}

# ------------------------------------------------------------------------------
# Connections before repair
# ------------------------------------------------------------------------------

remove_fillers
set before [net_pins $block]
set locked [lock_placed $block]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

# The nets that the taken-out buffers joined: each load is connected again,
# which marks the net for incremental routing.
foreach entry $port_buffers {
    set net [[$block findBTerm [lindex $entry 1]] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        $iterm disconnect
        $iterm connect $net
    }
}

# ------------------------------------------------------------------------------
# axi_clk against clk
# ------------------------------------------------------------------------------

# The trees are balanced on placement estimates, and the timing repair after
# the tree resizes clock gates of clk. Routed, the two means stood 33.5 ps
# apart at SS in run S4 against 25 ps, so the delay chain at the axi_clk
# root loses or gains a buffer (about 20 ps) while the means are more than
# clock_tolerance apart. New nets have no extracted parasitics until the
# final stage, so each step is measured without their wires.
proc axi_chain_head {block} {
    foreach inst [$block getInsts] {
        if {![string match axi_clock_* [$inst getName]]} { continue }
        set driver NULL
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match axi_clock_* [$driver getName]]} { return $inst }
    }
    return NULL
}
set difference $difference_before
set clock_steps 0
while {abs($difference) > $clock_tolerance && $clock_steps < 4} {
    set head [axi_chain_head $block]
    if {$head eq "NULL"} { error "eco_repair.tcl: no delay chain at the axi_clk root" }
    if {$difference > 0} {
        set input_net  [[$head findITerm A] getNet]
        set output_net [[$head findITerm Y] getNet]
        set loads [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        odb::dbInst_destroy $head
        foreach iterm $loads { $iterm connect $input_net }
        odb::dbNet_destroy $output_net
    } else {
        lassign [$head getLocation] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
            -load_pins [get_pins [$head getName]/A] \
            -buffer_name axi_clock_eco_$clock_steps \
            -net_name axi_clock_eco_net_$clock_steps \
            -location [list [expr {$x / 1000.0 - 1.5}] [expr {$y / 1000.0}]]
    }
    set difference [clock_difference]
    incr clock_steps
}
puts [format "ECO: axi_clk root changed by %d buffers, mean axi_clk arrival %.1f ps from that of clk at SS" \
    $clock_steps $difference]

# ------------------------------------------------------------------------------
# Capture clock of u_context's pending registers
# ------------------------------------------------------------------------------

# The in_valid port reaches u_context's pending registers through about
# 450 ps of logic, and their gated clock comes 53 ps (speed grade) and 68 ps
# ahead of the port budget's reference at SS. On run S24's routed databases
# the 126 registers of that branch launch paths with at least 102 ps
# (speed grade) and 209 ps of setup slack, and their inputs keep 13.5 and
# 12.1 ps of hold at FF, so a buffer after the gate moves the branch's clock
# later: 17.6 ps at SS on the speed grade's worst endpoint there. Its new
# nets are short and timed without wires.
set capture_gate u_context.u_gate_buffer.u_icg
if {!$functional_met} {
    set gate_inst [$block findInst $capture_gate]
    set gated_net [[$gate_inst findITerm GCLK] getNet]
    set loads [lmap iterm [$gated_net getITerms] {
        expr {[$iterm isInputSignal] ? [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}
    }]
    lassign [$gate_inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name capture_delay_0 -net_name capture_delay_net_0 \
        -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]]
    puts "ECO: BUFx4 after $capture_gate, ahead of [llength $loads] clock loads"
}

# Sign-off read setup 3.5 ps and hold 3.4 ps worse than the flow's own
# extracted timing in run S4, so both margins cover that with some room.
#
# The session times with the extracted parasitics and estimates none, so a
# net that repair adds or splits has no wire until the final stage extracts
# it. Runs S6, S7 and S8 repaired setup with every move, buffers and clones
# among them, and sign-off then read setup 46.6, 39.1 and 2.1 ps worse than
# before the ECO where the repair had reported every endpoint met; in S8
# the worst path ran through clone873, a clone that repair had timed
# without its wires (154.4 ps to its output once routed). Setup repair here
# therefore only sizes cells and swaps threshold voltage: each keeps the
# nets and pins whose extracted parasitics the timing reads. A pin swap
# moves a net onto a pin that its extraction does not hold, which times
# the wire to it as zero: in run S24 of the speed grade one on _29903_ hid
# 54 ps of the in_valid port buffer's wire, and hold repair then put a
# 32 ps buffer on the path. Hold repair
# still adds delay buffers, whose own wires are short and make hold only
# later once routed.
#
# A threshold swap changes no pin shape and keeps every net's wires, so its
# timing here is exact; trial T9 closed setup on run S10's routed database
# (-27.0 ps to +10.4 ps, on the derived platform's extraction rules) with
# 18 swaps. Setup is therefore repaired by
# threshold swaps first, and sizing takes only what is left.
proc setup_wns_ss {} { expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]} }
#
# Sizing follows whenever the swaps leave setup short of the
# margin, not only when they leave it negative: the ECO's routing costs
# setup (7.5 ps in S13, 4.8 ps in S15), and in run S15 the swaps reached
# +0.4 ps against the 8 ps margin, no other move ran, and the final stage
# read -4.4 ps.
# ------------------------------------------------------------------------------
# Long wires over the slew limit
# ------------------------------------------------------------------------------

# repair_design times a net that it splits without wires, so on a long
# extracted wire it buffers at the driver's side. In run S25 of the speed
# grade it put wire963, a BUFx2, 21 um from wire8737 (a BUFx12f) on the
# 220 um net8736 and moved the two far loads onto it; routed, the BUFx2
# drove about 170 um and place15718/A read 376.1 ps at SS against the
# cells' 320 ps limit, where the routed net had read 331.5 ps. A load whose
# extracted slew breaks the limit, and whose slew comes for the most part
# from the wire (the load's slew at least twice its driver's), therefore
# takes a repeater half way between the driver's pin and its loads, so that
# each half of the wire is about half as long. A
# BUFx6f drives the far half: the BUFx12f's whole wire read 331.5 ps, and
# a wire's own slew grows about with the square of its length. Both nets
# of a split lose their extraction and are timed without wires until the
# final stage extracts them, so a repeater goes in only where the limit
# itself is broken: on the speed grade's S25 routed database a threshold of
# 95% of the limit also took net13289 (309.6 ps, 17.3 ps of setup).
# Loads over the limit for their driver's slew, and those within
# slew_margin of it, are left to repair_design, which sizes a driver up
# with its extracted wire.
set slew_limit  320.0
set slew_margin 0.05
proc wire_slew_repeaters {block slew_limit} {
    set dbu [$block getDbUnitsPerMicron]
    set far_loads [dict create]
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "INF" || $slew < $slew_limit} { continue }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { continue }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { continue }
        if {$slew < 2.0 * [get_property $driver slew_max]} { continue }
        dict lappend far_loads [get_full_name $driver] $pin
    }
    set added 0
    dict for {driver_name loads} $far_loads {
        set driver [get_pins $driver_name]
        set box [[sta::sta_to_db_pin $driver] getBBox]
        set xd [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set yd [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set xl 0.0
        set yl 0.0
        set worst 0.0
        foreach pin $loads {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set xl [expr {$xl + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
            set yl [expr {$yl + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        set x [expr {($xd + $xl) / 2.0 / $dbu}]
        set y [expr {($yd + $yl) / 2.0 / $dbu}]
        set slack_before [get_property $driver slack_max]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads \
            -buffer_name eco_repeater_$added -net_name eco_repeater_net_$added -location [list $x $y]
        # insert_buffer may append a number to the name given
        set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
        puts [format "ECO: repeater %s at (%.1f, %.1f) um after %s, ahead of %d loads (worst %.1f ps); setup at the driver %.1f ps before, %.1f ps without the new wires" \
            [get_full_name $repeater] $x $y $driver_name [llength $loads] $worst $slack_before [get_property $driver slack_max]]
        incr added
    }
    puts "ECO: $added repeaters on long wires over the slew limit"
}

if {!$functional_met} {
    wire_slew_repeaters $block $slew_limit
    repair_design -slew_margin [expr {100 * $slew_margin}] -cap_margin 5
    set setup_moves "sizeup,vt_swap"
    repair_timing -setup -setup_margin 8 -repair_tns 100 -sequence vt_swap -skip_pin_swap
    if {[setup_wns_ss] < 8.0} {
        repair_timing -setup -setup_margin 8 -repair_tns 100 -sequence $setup_moves -skip_pin_swap
    }
    # Where the hold round follows, this pass keeps setup: in run S24 of the
    # speed grade it put two hold buffers at the in_valid port, ahead of
    # every branch, and the routed result lost 50 ps of setup into
    # u_context.pending_data. The hold round buffers each failing endpoint
    # at its own pin instead.
    #
    # An input port's own net takes no hold buffer, since one there delays
    # every path from the port. In run S24 of srp, hold904 at the in_valid
    # port cost 18 ps of setup into u_context.pending_data, and the routed
    # result read 29 ps of hold on every path through it.
    #
    # The pass times a buffer at a load of an extracted net with the
    # driver's slew and without the wire to it, so a net is closed to it
    # where its setup slack is short of setup_guard plus the buffer's extra
    # delay at the net's worst load slew (slew_cost, BUFx2 at SS). In run
    # S24 of the speed grade hold869 went in on such a net at +8.2 ps, and
    # routed it cost 32 ps behind a 150 ps input slew. With a slew term of
    # 0.15 ps per ps, run S25 of the speed grade put hold1038 and hold1007 at
    # the far end of the in_valid port buffer's 122 ps-slew wire, and routed
    # they cost 95.6 ps (sign-off -27.3 ps); with 0.5, the same ECO on S25's
    # routed database (trial T24) read +1.5 ps at sign-off.
    set port_nets [get_nets [lmap port [all_inputs -no_clocks] {[sta::sta_to_db_port $port] getName}]]
    set slew_cost 0.5
    set guarded_nets {}
    foreach driver [get_pins -hierarchical -filter "direction == output" *] {
        set slack [get_property $driver slack_max]
        if {$slack eq "INF" || $slack >= $setup_guard + 40.0} { continue }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} { continue }
        set slew 0.0
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $load slew_max])}]
        }
        if {$slack < $setup_guard + $slew_cost * $slew} { lappend guarded_nets $net }
    }
    puts "ECO: [llength $guarded_nets] nets short of their setup guard closed to hold repair"
    set_dont_touch $port_nets
    if {[llength $guarded_nets] > 0} { set_dont_touch $guarded_nets }
    if {$eco_hold_round} {
        repair_timing -hold -hold_margin 8 -setup_margin 8 -max_buffer_percent 5
    } else {
        repair_timing -hold -hold_margin 8 -allow_setup_violations -max_buffer_percent 5
    }
    if {[llength $guarded_nets] > 0} { unset_dont_touch $guarded_nets }
    unset_dont_touch $port_nets
    repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -skip_pin_swap
    if {[setup_wns_ss] < 5.0} {
        repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence $setup_moves -skip_pin_swap
    }
}

# ------------------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------------------

# The flow's constraints hold scan_en at 0, so no earlier stage times the
# enable. Sign-off's shift mode read hold into the scan flops' SE pins at
# -15.1 ps at SS in run S8 (24 endpoints, capture flops clocked up to 42 ps
# after the mean), and this session reads -15.0 ps on S8's final database.
# The shift constraints are therefore read over the functional ones, with
# scan_en free, for a hold pass of their own on the scan pins. Functional
# timing does not move: scan_en is constant in that mode, and a buffer in
# front of an SI pin only loads its flop's output by the difference of two
# pin capacitances.
unset_case_analysis [get_ports scan_en]
tee -variable sdc_messages [list read_sdc $shift_sdc]
if {[string match "*not found*" $sdc_messages]} {
    error "eco_repair.tcl: the shift constraints name an object that is not in the design"
}
set_propagated_clock [all_clocks]
# Only the scan pins are repaired here. The functional endpoints keep the
# functional pass's repair: with them in, run S9's pass added 74 buffers,
# among them buffers into SRAM data pins, on paths whose functional setup
# this pass does not see.
set functional_ends {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni {SE SI}} { lappend functional_ends $pin }
}
set_false_path -hold -to $functional_ends
set_false_path -hold -to [all_outputs]
proc shift_hold {} {
    tcl::mathfunc::min {*}[lmap corner {SS TT FF} { expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]} }]
}
set shift_hold_before [shift_hold]
puts [format "Routed: shift-mode hold %.1f ps" $shift_hold_before]
if {$functional_met && $shift_hold_before >= 0.0} {
    file copy -force $build_dir/6_eco_start.odb $build_dir/6_eco_routed.odb
    file copy -force $build_dir/6_eco_start.def $build_dir/6_eco_routed.def
    puts "ECO: no timing miss, nothing repaired"
    exit
}
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
puts [format "ECO: shift-mode hold %.1f ps" [shift_hold]]
place_hold_buffers $locked
legalize_and_open $block $locked $before
global_route -end_incremental

# The detailed routing is a step of its own (eco_route.tcl), so that it can
# start again from this database.
write_db $build_dir/6_eco_repaired.odb
