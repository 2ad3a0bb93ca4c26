# ------------------------------------------------------------------------------
# cts.tcl : clock trees of clk and axi_clk
# ------------------------------------------------------------------------------

# The stage starts from the placed database unless CTS_INPUT names another,
# such as the scan-stitched one.
set input 4_place.odb
if {[info exists ::env(CTS_INPUT)] && $::env(CTS_INPUT) ne ""} {
    set input $::env(CTS_INPUT)
}
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------

# The tree is balanced on the resistance and capacitance of M4, the lowest
# clock layer, in place of the platform's clock wire estimate (51 ohm/um).
# On the routed tree of sign-off run S4 the platform's estimate put the
# clk registers 48 ps late on average and single registers up to 44 ps off
# their routed place against the mean, so the port registers read 65 ps
# from the mean where routing gave 89 ps. M4 put them 24 ps late, within
# 17 ps of their routed place, and the two trees within 0.1 ps of their
# routed difference (clock tree record, section 6).
set_wire_rc -clock -layer M4

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Electrical repair after scan stitching
# ------------------------------------------------------------------------------

# The chains join flops that placement did not see connected, and the hop to
# each scan_out pin crosses the die, so those nets are buffered here.
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Macro clock branch
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers, nearly all of which sit behind clock gates.
# The SRAMs get a branch of their own instead, which stays off the clock
# while the trees are built: a buffer next to each clock pin, one buffer for
# each group of neighbouring SRAMs and a root between the groups. The branch
# is joined to clk afterwards and each SRAM is lengthened to its target.
# With one root driving the twelve pins across the die, the SRAM arrivals
# spread over 190 ps (clock tree run C2).
set leaf_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set group_master  [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set root_master   [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu           [$block getDbUnitsPerMicron]
set group_reach   60.0

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Leaf buffers
set macro_pins {}
set leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y

    set index [llength $macro_pins]
    set leaf [odb::dbInst_create $block $leaf_master macro_clock_leaf_$index]
    place_at $leaf $x $y
    set leaf_net [new_clock_net macro_clock_leaf_net_$index]
    $iterm disconnect
    $iterm connect $leaf_net
    [$leaf findITerm Y] connect $leaf_net
    lappend macro_pins $iterm
    lappend leaves [list $leaf $x $y]
}

# Groups
# A leaf joins the first group whose first member lies within group_reach
# of it, so each pair of SRAMs that stands side by side shares a buffer.
set groups {}
foreach item $leaves {
    lassign $item leaf x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex [lindex $groups $index] 0] first first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $group_reach * $dbu} {
            lset groups $index [concat [lindex $groups $index] [list $item]]
            set placed 1
            break
        }
    }
    if {!$placed} { lappend groups [list $item] }
}

set macro_net [new_clock_net macro_clk]
set sum_x 0.0
set sum_y 0.0
set index 0
foreach group $groups {
    set group_x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group])}]
    set group_y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group])}]
    set buffer [odb::dbInst_create $block $group_master macro_clock_group_$index]
    place_at $buffer $group_x $group_y
    set group_net [new_clock_net macro_clock_group_net_$index]
    [$buffer findITerm Y] connect $group_net
    [$buffer findITerm A] connect $macro_net
    foreach item $group {
        [[lindex $item 0] findITerm A] connect $group_net
    }
    set sum_x [expr {$sum_x + $group_x}]
    set sum_y [expr {$sum_y + $group_y}]
    incr index
}

set macro_root [odb::dbInst_create $block $root_master macro_clock_root]
set root_x [expr {$sum_x / [llength $groups]}]
set root_y [expr {$sum_y / [llength $groups]}]
place_at $macro_root $root_x $root_y
[$macro_root findITerm Y] connect $macro_net

# Repeaters
# Each group buffer is fed from the root through a chain of repeaters at
# most repeater_step apart, along the x and then the y leg of the path.
# Wired straight to the root, the group buffers stood up to 110 um away,
# and the routed wire to one of them took 488 ps at FF against a few tens
# of picoseconds estimated (routing run R5).
set repeater_step 25.0
set repeater_count 0
set index 0
set group_buffers {}
foreach inst [$block getInsts] {
    if {[string match macro_clock_group_* [$inst getName]]} { lappend group_buffers $inst }
}
foreach buffer $group_buffers {
    lassign [[$buffer findITerm A] getAvgXY] found group_x group_y
    set leg_x [expr {$group_x - $root_x}]
    set leg_y [expr {$group_y - $root_y}]
    set length [expr {(abs($leg_x) + abs($leg_y)) / $dbu}]
    set count [expr {int(floor($length / $repeater_step))}]
    set driver_net $macro_net
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$step * ($length / ($count + 1)) * $dbu}]
        if {$along <= abs($leg_x)} {
            set x [expr {$root_x + ($leg_x < 0 ? -$along : $along)}]
            set y $root_y
        } else {
            set x $group_x
            set y [expr {$root_y + ($leg_y < 0 ? -1 : 1) * ($along - abs($leg_x))}]
        }
        set repeater [odb::dbInst_create $block $group_master macro_clock_repeater_${index}_$step]
        place_at $repeater $x $y
        [$repeater findITerm A] connect $driver_net
        set driver_net [new_clock_net macro_clock_repeater_net_${index}_$step]
        [$repeater findITerm Y] connect $driver_net
        incr repeater_count
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $driver_net
    incr index
}
puts "Macro branch repeaters: $repeater_count"
detailed_placement
puts "Macro clock pins on macro_clk: [llength $macro_pins], in [llength $groups] groups"

# ------------------------------------------------------------------------------
# Clock tree synthesis
# ------------------------------------------------------------------------------

# The tree's own non-default rule is left off because timing repair on
# such nets stops with ODB-0445.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none

# ------------------------------------------------------------------------------
# Arrival measurement
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# rise_arrival, mean_arrival and register_clock_pins are shared with the
# clock report and the ECO stage.
source [file join [file dirname [info script]] clock_arrival.tcl]

proc iterm_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest rising-edge arrival among pins at one corner
proc latest_arrival {pins corner} {
    tcl::mathfunc::max {*}[lmap pin $pins { rise_arrival $pin $corner }]
}

# Puts buffers in front of a head pin, one at a time near it, while the
# mean (or, with measure latest, the latest) arrival at the given pins is
# short of the target at the slow corner by more than half of the last
# buffer's step. The buffers toggle at every edge, so each is set 1.5 um
# west of the one before it. Stacked on one spot, eight of them made the
# worst drop on VSS (54.8 mV, first full sign-off run).
proc lengthen {name head_pin pins target {measure mean}} {
    set added 0
    set step 20.0
    set arrival [${measure}_arrival $pins SS]
    while {$target - $arrival > $step / 2} {
        set head_term [sta::sta_to_db_pin [lindex $head_pin 0]]
        lassign [[$head_term getInst] getLocation] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
            -load_pins $head_pin \
            -buffer_name ${name}_delay_$added \
            -net_name ${name}_delay_net_$added \
            -location [list [expr {$x / 1000.0 - 1.5}] [expr {$y / 1000.0}]]
        set driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $head_pin 0]] -filter "direction == output"] 0]
        set head_pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        estimate_parasitics -placement
        set previous $arrival
        set arrival [${measure}_arrival $pins SS]
        set step [expr {$arrival - $previous}]
        incr added
        if {$added > 40 || $step <= 0} { error "cts.tcl: no progress towards $target ps at $name" }
    }
    return [list $added $arrival]
}

# ------------------------------------------------------------------------------
# Long leaves
# ------------------------------------------------------------------------------

# Sign-off holds every clock pin within 60 ps of slew at TT. The tree
# builder leaves some leaf nets long: in run S8 clkbuf_2_1__f_clk_regs
# drove nine input-stage registers in two groups 30 and 66 um away, 55.7 ps
# at TT on the M4 estimate and 65.4 ps once routed, its four far pins the
# only ones over the limit before the ECO. A leaf net whose slowest pin
# exceeds leaf_slew_limit on the estimate therefore gets a buffer at the
# centre of each group of its loads that lie more than leaf_reach from its
# driver, a group being the loads within leaf_reach of its farthest one.
# Routed transitions ran up to 1.17 times the estimate in S8, so 40 ps
# leaves room under 60. The balancing steps below measure the tree with
# these buffers in place.
set leaf_slew_limit 40.0
set leaf_reach      25.0
if {[info exists ::env(CTS_LEAF_SLEW)]} { set leaf_slew_limit $::env(CTS_LEAF_SLEW) }
if {[info exists ::env(CTS_LEAF_REACH)]} { set leaf_reach $::env(CTS_LEAF_REACH) }

# Latest transition at a pin at TT, rise or fall, in ps
proc tt_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    set scenes [list [sta::find_scene TT]]
    expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

set leaf_nets [dict create]
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set leaf_nets [$net getName] $net }
}
sta::worst_slack_cmd max
set split_count 0
set split_nets 0
dict for {name net} $leaf_nets {
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "NULL"} { continue }
    set worst [tcl::mathfunc::max {*}[lmap iterm $loads { tt_slew [iterm_pin $iterm] }]]
    if {$worst <= $leaf_slew_limit} { continue }
    lassign [iterm_xy $driver] dx dy
    set far {}
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $leaf_reach} { lappend far [list $distance $x $y $iterm] }
    }
    set far [lsort -real -decreasing -index 0 $far]
    incr split_nets
    while {[llength $far] > 0} {
        lassign [lindex $far 0] distance sx sy
        set group {}
        set rest {}
        foreach entry $far {
            lassign $entry distance x y iterm
            if {abs($x - $sx) + abs($y - $sy) <= $leaf_reach} { lappend group $entry } else { lappend rest $entry }
        }
        set far $rest
        set cx 0.0
        set cy 0.0
        foreach entry $group {
            set cx [expr {$cx + [lindex $entry 1] / [llength $group]}]
            set cy [expr {$cy + [lindex $entry 2] / [llength $group]}]
        }
        set cell [expr {[llength $group] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        insert_buffer -buffer_cell $cell \
            -load_pins [lmap entry $group { iterm_pin [lindex $entry 3] }] \
            -buffer_name clock_leaf_split_$split_count \
            -net_name clock_leaf_split_net_$split_count \
            -location [list $cx $cy]
        puts [format "Leaf %s: %.1f ps at TT, %d loads from %.1f um, buffer %s at (%.1f, %.1f)" \
            $name $worst [llength $group] [lindex $group 0 0] $cell $cx $cy]
        incr split_count
    }
}
if {$split_count > 0} {
    detailed_placement
    estimate_parasitics -placement
}
puts "Long leaves: $split_nets nets over $leaf_slew_limit ps at TT, $split_count leaf buffers"

set register_target [mean_arrival [register_clock_pins clk] SS]
puts [format "Mean register arrival of clk at SS: %.1f ps" $register_target]

# ------------------------------------------------------------------------------
# Late gated branches
# ------------------------------------------------------------------------------

# The tree builder balances the gated branches with chains of delay buffers
# (delaybuf_*), and some chains overshoot. In clock tree run C8 the
# registers behind the host counter, context list and register file gates
# came 40 to 65 ps after the mean register arrival, and sign-off holds the
# port registers among them within 47 ps of that mean. Each chain whose
# latest register is later than the mean by more than branch_late loses
# buffers from its end until it is not, as long as its earliest register
# stays within branch_late of the mean on the early side.
set branch_late 25.0

# Register clock pins at the end of the clock network below a net
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set current [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$current getId]]} { continue }
        dict set seen [$current getId] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} { continue }
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend sinks [iterm_pin $iterm]
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
            }
        }
    }
    return $sinks
}

proc single_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Chains of delay buffers, each from its first buffer to its last
set chains {}
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} { continue }
    set input_driver [single_driver [[$inst findITerm A] getNet]]
    if {$input_driver ne "NULL" && [string match delaybuf_* [$input_driver getName]]} { continue }
    set chain [list $inst]
    while {1} {
        set output_net [[[lindex $chain end] findITerm Y] getNet]
        set loads [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]]} { break }
        lappend chain [lindex $loads 0]
    }
    lappend chains $chain
}

set clk_register_pins [dict create]
foreach pin [register_clock_pins clk] { dict set clk_register_pins [get_full_name $pin] 1 }
set branch_removed 0
foreach chain $chains {
    set sinks {}
    foreach pin [clock_sinks [[[lindex $chain end] findITerm Y] getNet]] {
        if {[dict exists $clk_register_pins [get_full_name $pin]]} { lappend sinks $pin }
    }
    if {[llength $sinks] == 0} { continue }
    set arrivals [lmap pin $sinks { rise_arrival $pin SS }]
    set late  [expr {[tcl::mathfunc::max {*}$arrivals] - $register_target}]
    set early [expr {[tcl::mathfunc::min {*}$arrivals] - $register_target}]
    while {$late > $branch_late && [llength $chain] > 0} {
        set buffer [lindex $chain end]
        set step [expr {[rise_arrival [iterm_pin [$buffer findITerm Y]] SS] - [rise_arrival [iterm_pin [$buffer findITerm A]] SS]}]
        if {$early - $step < -$branch_late} { break }
        set input_net  [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        set loads [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        odb::dbInst_destroy $buffer
        foreach iterm $loads { $iterm connect $input_net }
        odb::dbNet_destroy $output_net
        set chain [lrange $chain 0 end-1]
        set late  [expr {$late - $step}]
        set early [expr {$early - $step}]
        incr branch_removed
    }
}
estimate_parasitics -placement

# A chain above ends at the first delay buffer with more than one load, so
# the buffers below such a fork stay. In run S8 the registers of the
# scheduler's tracking gate hung below a fork of six delay buffers
# (delaybuf_11_clk to delaybuf_6_clk) and were clocked 120 ps after the
# mean at sign-off; the worst setup path of S8 starts at one of them. Each
# delay buffer below a fork, deepest first, is therefore taken out on the
# same terms: while the latest register below it is later than the mean by
# more than branch_late and the earliest stays within branch_late of it on
# the early side.
proc delay_depth {inst} {
    set depth 0
    while {1} {
        set driver [single_driver [[$inst findITerm A] getNet]]
        if {$driver eq "NULL" || ![string match delaybuf_* [$driver getName]]} { return $depth }
        set inst $driver
        incr depth
    }
}
set nested {}
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} { continue }
    set depth [delay_depth $inst]
    if {$depth > 0} { lappend nested [list $depth [$inst getName]] }
}
set nested_removed 0
foreach entry [lsort -integer -decreasing -index 0 $nested] {
    set buffer [$block findInst [lindex $entry 1]]
    if {$buffer eq "NULL"} { continue }
    set sinks {}
    foreach pin [clock_sinks [[$buffer findITerm Y] getNet]] {
        if {[dict exists $clk_register_pins [get_full_name $pin]]} { lappend sinks $pin }
    }
    if {[llength $sinks] == 0} { continue }
    set arrivals [lmap pin $sinks { rise_arrival $pin SS }]
    set late  [expr {[tcl::mathfunc::max {*}$arrivals] - $register_target}]
    set early [expr {[tcl::mathfunc::min {*}$arrivals] - $register_target}]
    set step [expr {[rise_arrival [iterm_pin [$buffer findITerm Y]] SS] - [rise_arrival [iterm_pin [$buffer findITerm A]] SS]}]
    if {$late <= $branch_late || $early - $step < -$branch_late} { continue }
    set input_net  [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    puts [format "Nested delay buffer %s: registers below it %.1f to %.1f ps from the mean, step %.1f ps" \
        [$buffer getName] $early $late $step]
    odb::dbInst_destroy $buffer
    foreach iterm $loads { $iterm connect $input_net }
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    incr nested_removed
}

set register_target [mean_arrival [register_clock_pins clk] SS]
puts [format "Late gated branches: %d delay buffers removed, %d of them below forks, mean register arrival of clk at SS now %.1f ps" \
    [expr {$branch_removed + $nested_removed}] $nested_removed $register_target]

# ------------------------------------------------------------------------------
# Macro branch ahead of the register mean
# ------------------------------------------------------------------------------

# The SRAM inputs hold for 50 ps, against about 20 ps for a flop, so the
# SRAMs are clocked ahead of the registers by most of the difference. The
# rest is left to hold repair, because every picosecond of lead is lost by
# the setup paths into the SRAMs. Clocked with the registers, the first run
# needed over 7,000 hold buffers, most of them on SRAM inputs.
# With macro_tap set to root, the branch hangs from the net that the
# register tree's root buffer drives rather than from the clock port, so
# the SRAMs and the registers share the tree's first levels and their
# paths lose no OCV there.
set macro_source [$block findNet clk]
if {$macro_tap eq "root"} {
    while {1} {
        set loads [lmap iterm [$macro_source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} { break }
        set load_inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$load_inst getMaster] getName]]} { break }
        set macro_source [[$load_inst findITerm Y] getNet]
    }
}
puts "Macro branch source: [$macro_source getName]"
[$macro_root findITerm A] connect $macro_source
estimate_parasitics -placement

# The branch loads the clock input, which moves the registers by about 20 ps
# (clock tree run C3), so their mean is taken again.
set register_target [mean_arrival [register_clock_pins clk] SS]

set macro_clock_pins {}
foreach iterm $macro_pins {
    lappend macro_clock_pins [iterm_pin $iterm]
}
set macro_target [expr {$register_target - $macro_lead}]

# The common root is lengthened until the latest SRAM is on target, and then
# each SRAM on its own leaf, so that the SRAMs share as many buffers as
# they can.
lassign [lengthen macro_clock [get_pins macro_clock_root/A] $macro_clock_pins $macro_target latest] added latest
puts [format "Macro branch root: %d delay buffers, latest macro arrival %.1f ps against %.1f ps" $added $latest $macro_target]
set index 0
foreach pin $macro_clock_pins {
    lassign [lengthen macro_clock_$index [get_pins macro_clock_leaf_$index/A] [list $pin] $macro_target] added arrival
    puts [format "  %-44s %2d delay buffers, %.1f ps" [get_full_name $pin] $added $arrival]
    incr index
}
set arrivals [lmap pin $macro_clock_pins { rise_arrival $pin SS }]
puts [format "Macro arrivals at SS: %.1f to %.1f ps against %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $macro_target]

# ------------------------------------------------------------------------------
# axi_clk to the insertion delay of clk
# ------------------------------------------------------------------------------

# The chip aligns the two clocks at the pins, so the smaller axi_clk tree is
# delayed at its root until both trees have the same mean insertion delay.
set register_target [mean_arrival [register_clock_pins clk] SS]
set axi_root [lindex [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"] 0]
lassign [lengthen axi_clock $axi_root [register_clock_pins axi_clk] $register_target] added mean
puts [format "axi_clk root: %d delay buffers, mean arrival %.1f ps against %.1f ps" $added $mean $register_target]

# ------------------------------------------------------------------------------
# Port registers to the mean arrival
# ------------------------------------------------------------------------------

# The port budgets count from the mean register arrival, and sign-off holds
# the registers on port paths close to it. The tree builder left leaves of
# the input stage and of the output heads up to 60 ps early (clock tree run
# C4), so each leaf whose port registers are early by more than port_trim is
# lengthened at its driver's input, or in front of its sinks where a clock
# gate drives it. With port_trim_registers_only set, a leaf that also
# drives clock buffers is lengthened in front of its registers alone: in
# the speed grade's run G2, three delay buffers at such a driver's input
# made the registers of u_input.held_segments, below a split buffer of the
# same leaf, 83 ps late.
source [file join [file dirname [info script]] port_registers.tcl]
set port_trim 15.0
set port_cells [port_cells]
set leaves [dict create]
foreach clock {clk axi_clk} {
    foreach pin [register_clock_pins $clock] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![dict exists $port_cells [$inst getName]]} { continue }
        dict lappend leaves [list $clock [[[$inst findITerm CLK] getNet] getName]] $pin
    }
}
set targets [dict create]
foreach clock {clk axi_clk} {
    dict set targets $clock [mean_arrival [register_clock_pins $clock] SS]
}
set trimmed 0
set added_total 0
dict for {key pins} $leaves {
    lassign $key clock net_name
    set target [expr {[dict get $targets $clock] - $port_trim / 2}]
    if {[mean_arrival $pins SS] >= [dict get $targets $clock] - $port_trim} { continue }
    set driver [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]
    set driver_cell [get_cells -of_objects $driver]
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    set registers [lmap pin $loads { expr {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin} }]
    if {$port_trim_registers_only && [llength $registers] < [llength $loads]} {
        set head $registers
    } elseif {[string match BUF* [get_property $driver_cell ref_name]]} {
        set head [get_pins -of_objects $driver_cell -filter "direction == input"]
    } else {
        set head $loads
    }
    lassign [lengthen port_trim_$trimmed $head $pins $target] added arrival
    incr trimmed
    incr added_total $added
}
puts "Port register leaves lengthened: $trimmed, with $added_total delay buffers"

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------

detailed_placement

# The port budgets refer to the mean register arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# The tree before repair is kept, with its worst endpoints, so that paths
# that repair cannot mend are read at their cause.
write_db $build_dir/5_cts_tree.odb
report_checks -path_delay max -scenes SS -group_path_count 40 -format end > $report_dir/5_cts_tree_setup_end.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/5_cts_tree_setup.rpt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

write_db $build_dir/5_cts.odb

set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
set hold_tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene FF] min]}]

report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/5_cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $report_dir/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_electrical.rpt

puts "Clock tree timing"
puts [format "  setup WNS at SS    %8.1f ps" $setup_wns]
puts [format "  setup TNS at SS    %8.1f ps" $setup_tns]
puts [format "  hold WNS at FF     %8.1f ps" $hold_wns]
puts [format "  hold TNS at FF     %8.1f ps" $hold_tns]

