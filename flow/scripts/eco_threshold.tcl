# ------------------------------------------------------------------------------
# eco_threshold.tcl : threshold-voltage pass on the routed ECO database
# ------------------------------------------------------------------------------

# The ECO's repair (eco_repair.tcl) times the nets that it changes without
# their new wires, and its routing changes the wires of those nets. This
# pass times the routed ECO database on its own extraction and repairs
# setup by threshold-voltage swaps alone. In the kit's libraries a cell and its SLVT
# twin differ only in their threshold layers (same size, same pin shapes),
# so a swap changes no wire and the extracted parasitics stay exact: the
# figure that the pass prints is the figure of the routed database.
#
# Two sessions, set by ECO_STEP, and a third script:
#   extract  reads 6_eco_routed.def with the platform's technology, extracts
#            and writes 6_eco_routed.spef.
#   repair   reads 6_eco_routed.odb and that SPEF, swaps, checks hold in the
#            functional and the shift mode, and writes the swaps to
#            6_eco_threshold_swaps.txt.
#   eco_threshold_apply.tcl makes the swaps on 6_eco_routed.odb in a plain
#            database session and writes 6_eco.odb and .def.
# Extraction orders every wire again and drops the router's patches, so the
# database that is written never went through an extraction in its session.
# The swaps made by repair_timing here took the wires of the swapped cells'
# nets with them (17 nets open in runs S12 and S13), so this session writes
# no database.

# The extract step reads the DEF of the routed result with the platform's
# technology, as the final stage and sign-off read it. The database holds
# the routing stage's technology, whose extraction read 5 ps more setup
# slack than the final stage's on run S14 (trial T16, extraction.tcl).
set ::clock_tree_built 1
set input 6_eco_routed.odb
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    set ::def_full_tech 1
    set input 6_eco_routed.def
}
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set spef $build_dir/6_eco_routed.spef

if {![info exists ::env(ECO_STEP)] || $::env(ECO_STEP) ni {extract repair}} {
    error "eco_threshold.tcl: set ECO_STEP to extract or repair"
}

if {![design_is_routed]} {
    error "eco_threshold.tcl: some nets are not routed"
}

if {$::env(ECO_STEP) eq "extract"} {
    source [file join [file dirname [info script]] extraction.tcl]
    extract_to_spef $spef
    exit
}

# ------------------------------------------------------------------------------
# Timing on the routed ECO database
# ------------------------------------------------------------------------------

if {![file isfile $spef]} { error "eco_threshold.tcl: no $spef (run the extract step first)" }
source [file join [file dirname [info script]] extraction.tcl]
read_parasitics $spef

proc setup_wns {} { expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]} }
proc hold_wns {} {
    tcl::mathfunc::min {*}[lmap corner {SS TT FF} { expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]} }]
}

set setup_before [setup_wns]
set hold_before  [hold_wns]
puts [format "Routed ECO: setup %.1f ps at SS, functional hold %.1f ps" $setup_before $hold_before]

# ------------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A swap is kept only if it leaves the cell's footprint as it was.
proc swapped_cells {block masters} {
    set swapped {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} { error "eco_threshold.tcl: the pass added $name" }
        set old [dict get $masters $name]
        set new [[$inst getMaster] getName]
        if {$old eq $new} { continue }
        regsub {_ASAP7_75t_(L|SL)$} $old {} old_base
        regsub {_ASAP7_75t_(L|SL)$} $new {} new_base
        if {$old_base ne $new_base} {
            error "eco_threshold.tcl: $name went from $old to $new, which is not a threshold swap"
        }
        lappend swapped $inst
    }
    if {[llength [$block getInsts]] != [dict size $masters]} {
        error "eco_threshold.tcl: the pass removed cells"
    }
    return $swapped
}

# The worst hold slack of a cell's pins at any corner, in ps (the property
# is in the constraints' unit)
proc cell_hold_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} { continue }
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# Swaps that took a hold path below the floor go back to their old cell.
proc revert_hold {block masters floor label} {
    set reverted 0
    for {set round 0} {$round < 5} {incr round} {
        if {[hold_wns] >= $floor} { break }
        set back 0
        foreach inst [swapped_cells $block $masters] {
            if {[cell_hold_slack $inst] < $floor} {
                replace_cell [get_cells [$inst getName]] [dict get $masters [$inst getName]]
                incr back
            }
        }
        if {$back == 0} { break }
        incr reverted $back
    }
    puts [format "Threshold pass: %d swaps reverted for %s hold, hold %.1f ps" $reverted $label [hold_wns]]
}

# A swap marks its nets for the global router, which stops with signal 11
# in addDirtyNet unless an incremental global route is open (trial T9).
# The incremental route is never ended: no net is routed again.
global_route -start_incremental

# repair_timing swaps the inputs of a cell's commutative pins even when its
# sequence names threshold swaps alone, and its last pass sized a cell up
# (trial T19), so every other move is left out by name. Such a swap needs new wires, and
# eco_threshold_apply.tcl makes only the threshold swaps: in run S15 the
# pass read +5.3 ps after one threshold swap and one pin swap, and the
# final stage -4.4 ps, the figure before the pass. Pin swaps are therefore
# left out, and the pass stops if any pin of any cell changed its net.
proc connections {block} {
    set result [dict create]
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set result [$inst getName] $pins
    }
    return $result
}
set connections_before [connections $block]

set setup_margin 5

# ------------------------------------------------------------------------------
# Port registers against the mean clock arrival
# ------------------------------------------------------------------------------

# The specification keeps each port register's clock arrival within 5% of
# the period of the mean arrival over all registers of its clock, at every
# corner. The clock tree stage balances them on placement parasitics, and
# routing moves the arrivals: in run S19 sign-off read 48.2 ps at SS
# against 47.15 ps for the 4 registers u_input.pass_tag[0] to [3], all
# behind one leaf buffer, clock_leaf_split_015747 (BUFx4 in LVT, 45.7 ps at
# SS), where the flow's own clock report on the final database read the
# same figure. Here a register more than 5 ps short of the limit gets its
# leaf buffer swapped to the SLVT twin (the buffer above it if the leaf is
# SLVT already). Such a swap changes no wire. A swap stays only where it
# lowers the worst offset at SS, leaves every corner within the limit less
# the margin or no worse than before, and leaves setup and hold at or above
# their levels before it (or above the pass's margins).
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
set port_cell_names [port_cells]
set skew_margin 5.0

# Clock pins of a clock's registers (clock gates and macros aside), and
# those of its port registers, as the flow's clock report counts them
proc port_clock_pins {clock} {
    global port_cell_names
    set registers {}
    set ports {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match ICG* $master]} { continue }
        lappend registers $pin
        if {[dict exists $port_cell_names [$inst getName]]} { lappend ports $pin }
    }
    if {[llength $ports] == 0} { error "eco_threshold.tcl: clock $clock has no port register" }
    list $registers $ports
}

# Worst offset of a port register from the mean over all registers of the
# clock in ps, and the port registers later than the mean by over a bound
proc port_offsets {pins corner bound} {
    lassign $pins registers ports
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { rise_arrival $pin $corner }]] / [llength $registers]}]
    set worst 0.0
    set late {}
    foreach pin $ports {
        set arrival [rise_arrival $pin $corner]
        set worst [expr {max($worst, abs($arrival - $mean))}]
        if {$arrival - $mean > $bound} { lappend late $pin }
    }
    list $worst $late
}

# The cell that drives the net of a pin (a database pin). Pins are taken
# from the timer by object, since a name with brackets is escaped in the
# database.
proc driver_of {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_threshold.tcl: no net at [$iterm getName]" }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return $other }
    }
    error "eco_threshold.tcl: the net at [$iterm getName] has no driver"
}

set clock_swaps 0
foreach clock {clk axi_clk} {
    set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
    set bound [expr {$limit - $skew_margin}]
    set pins  [port_clock_pins $clock]
    set offsets [dict create]
    foreach corner {SS TT FF} { dict set offsets $corner [lindex [port_offsets $pins $corner $bound] 0] }
    puts [format "Port registers of %s: worst offset %.1f ps at SS, %.1f at TT, %.1f at FF (limit %.2f ps)" \
        $clock [dict get $offsets SS] [dict get $offsets TT] [dict get $offsets FF] $limit]
    set tried [dict create]
    for {set round 0} {$round < 8} {incr round} {
        lassign [port_offsets $pins SS $bound] worst late
        if {[llength $late] == 0} { break }
        set changed 0
        set attempted 0
        foreach pin $late {
            set driver [driver_of [sta::sta_to_db_pin $pin]]
            # Up the tree past SLVT buffers, at most three levels
            for {set level 0} {$level < 3} {incr level} {
                set master [[[$driver getInst] getMaster] getName]
                if {![string match *_ASAP7_75t_SL $master]} { break }
                set input {}
                foreach iterm [[$driver getInst] getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend input $iterm }
                }
                if {[llength $input] != 1} { break }
                set driver [driver_of [lindex $input 0]]
            }
            set inst [$driver getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $tried $name]} { continue }
            dict set tried $name 1
            if {![regexp {^(BUF\S*)_ASAP7_75t_L$} $master -> base]} { continue }
            set twin ${base}_ASAP7_75t_SL
            if {[llength [get_lib_cells -quiet */$twin]] == 0} { continue }
            set attempted 1
            set setup_now [setup_wns]
            set hold_now  [hold_wns]
            replace_cell [get_cells $name] $twin
            set keep [expr {[lindex [port_offsets $pins SS $bound] 0] < $worst}]
            foreach corner {SS TT FF} {
                set after [lindex [port_offsets $pins $corner $bound] 0]
                if {$after > max($bound, [dict get $offsets $corner])} { set keep 0 }
            }
            if {[setup_wns] < min($setup_now, $setup_margin)} { set keep 0 }
            if {[hold_wns] < min($hold_now, 2.0)} { set keep 0 }
            if {$keep} {
                incr changed
                puts [format "Port registers of %s: %s swapped to %s" $clock $name $twin]
            } else {
                replace_cell [get_cells $name] $master
            }
            break
        }
        if {!$attempted} { break }
        incr clock_swaps $changed
    }
    foreach corner {SS TT FF} { dict set offsets $corner [lindex [port_offsets $pins $corner $bound] 0] }
    puts [format "Port registers of %s after: worst offset %.1f ps at SS, %.1f at TT, %.1f at FF" \
        $clock [dict get $offsets SS] [dict get $offsets TT] [dict get $offsets FF]]
    foreach corner {SS TT FF} {
        if {[dict get $offsets $corner] > $limit} {
            puts [format "Threshold pass: port registers of %s are %.1f ps off their mean at %s, over %.2f ps" \
                $clock [dict get $offsets $corner] $corner $limit]
        }
    }
}
puts "Threshold pass: $clock_swaps clock buffers swapped for the port registers"

if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap -skip_pin_swap \
        -skip_last_gasp -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
}

# Registers that end a failing path
# repair_timing swaps the cells along a path but not the register that ends
# it, whose setup time is part of the path. The SLVT register is the same
# cell in another threshold: SDFHx1's setup time at SS is 23.0 ps against
# 29.2 ps in LVT. In run S16 the routed ECO result missed setup by 1.8 ps
# on two registers whose paths held only SLVT cells, and repair_timing
# found no swap; the LVT register at the end of the worst one, swapped,
# left that path +4.2 ps (trial T19). A register is swapped only where
# that raises its own endpoint's slack, and hold is read below as for
# every swap.
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set register_swaps 0
for {set round 0} {$round < 4 && [setup_wns] < $setup_margin} {incr round} {
    set changed 0
    # The path ends are read out before any swap, which frees them.
    set pin_names [lmap path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 500 \
                                      -endpoint_path_count 1 -slack_max $setup_margin] {
        get_full_name [$path_end pin]
    }]
    foreach pin_name $pin_names {
        set pin  [get_pins $pin_name]
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {![dict exists $registers $name]} { continue }
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { continue }
        set twin ${base}_ASAP7_75t_SL
        if {[llength [get_lib_cells -quiet */$twin]] == 0} { continue }
        set slack_before [get_property $pin slack_max]
        replace_cell $cell $twin
        if {[get_property $pin slack_max] <= $slack_before} {
            replace_cell $cell $master
        } else {
            incr changed
        }
    }
    if {$changed == 0} { break }
    incr register_swaps $changed
}
puts [format "Threshold pass: %d registers at failing endpoints swapped, setup %.1f ps at SS" \
    $register_swaps [setup_wns]]

set moved 0
dict for {name pins} [connections $block] {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} { incr moved }
}
if {$moved > 0} {
    error "eco_threshold.tcl: $moved cells changed their connections, which the pass may not do"
}
set swaps [llength [swapped_cells $block $masters]]
puts [format "Threshold pass: %d cells swapped, setup %.1f ps at SS, functional hold %.1f ps" \
    $swaps [setup_wns] [hold_wns]]

# Hold may not fall below its level before the pass, nor below 2 ps.
set hold_floor [expr {min($hold_before, 2.0)}]
revert_hold $block $masters $hold_floor functional

# ------------------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------------------

# A swapped register clocks out earlier, also into the next scan input, so
# the scan pins' hold is read with scan_en free and the shift constraints
# over the functional ones, as in the ECO's repair. The functional
# endpoints are taken out of this reading.
proc shift_mode {} {
    global shift_sdc
    unset_case_analysis [get_ports scan_en]
    tee -variable sdc_messages [list read_sdc $shift_sdc]
    if {[string match "*not found*" $sdc_messages]} {
        error "eco_threshold.tcl: the shift constraints name an object that is not in the design"
    }
    set_propagated_clock [all_clocks]
    set functional_ends {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] ni {SE SI}} { lappend functional_ends $pin }
    }
    set_false_path -hold -to $functional_ends
    set_false_path -hold -to [all_outputs]
}
set setup_after [setup_wns]
set hold_after  [hold_wns]
shift_mode
set shift_hold [hold_wns]
puts [format "Threshold pass: shift-mode hold %.1f ps" $shift_hold]
if {$swaps > 0 && $shift_hold < 0.0} {
    revert_hold $block $masters [expr {min(0.0, $shift_hold)}] shift-mode
}

set swaps [llength [swapped_cells $block $masters]]
set slvt 0
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set swaps_file $build_dir/6_eco_threshold_swaps.txt
set channel [open $swaps_file w]
foreach inst [swapped_cells $block $masters] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName]]
}
close $channel

puts "ECO threshold pass"
puts [format "  setup WNS at SS before   %8.1f ps" $setup_before]
puts [format "  hold WNS before          %8.1f ps" $hold_before]
puts [format "  cells swapped            %8d" $swaps]
puts [format "  SLVT cells               %8d" $slvt]
puts [format "  setup WNS at SS after    %8.1f ps (functional mode, before the shift-mode reverts)" $setup_after]
puts [format "  hold WNS after           %8.1f ps (functional mode)" $hold_after]
puts [format "  shift-mode hold          %8.1f ps" [hold_wns]]
