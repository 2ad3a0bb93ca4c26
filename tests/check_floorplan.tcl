# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed srp against its floorplan and scan targets
# ------------------------------------------------------------------------------

set project_dir [file normalize [file dirname [info script]]/..]
set results_dir $project_dir/build/srp
if {[info exists ::env(RESULTS_DIR)]} {
    set results_dir [file normalize $::env(RESULTS_DIR)]
}
set platform_dir $project_dir/build/platform/asap7_m7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}

set failures 0
set passes   0

# The condition is evaluated in the caller, the message was substituted
# there already.
proc check {condition message} {
    global failures passes
    if {[uplevel 1 [list expr $condition]]} {
        incr passes
    } else {
        incr failures
        puts "check_floorplan: FAIL $message"
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Anything that cannot be read ends the check as a failure.
if {[catch {
    read_db $results_dir/4_place.odb
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set stream [open $platform_dir/config.mk]
    set platform_config [read $stream]
    close $stream
    set stream [open $project_dir/flow/scripts/common.tcl]
    set common_script [read $stream]
    close $stream
    set stream [open $project_dir/flow/scripts/floorplan.tcl]
    set floorplan_script [read $stream]
    close $stream
} message]} {
    puts "check_floorplan: FAIL cannot read the placed design or the flow settings: $message"
    exit 2
}

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die     [$block getDieArea]
set die_x1  [microns [$die xMax]]
set die_y1  [microns [$die yMax]]

# ------------------------------------------------------------------------------
# Die and utilization
# ------------------------------------------------------------------------------

# The floorplan stage stores the cell and macro area that sized the core.
set cell_property  [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
set macro_property [odb::dbDoubleProperty_find $block floorplan_macro_area_um2]
check {$cell_property ne "NULL" && $macro_property ne "NULL"} "the floorplan areas are not stored in the database"
if {$cell_property ne "NULL" && $macro_property ne "NULL"} {
    set core_area   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    set utilization [expr {100 * ([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
    check {abs($utilization - 48.0) <= 2.0} [format "floorplan utilization %.2f %% is not 48 +- 2 %%" $utilization]
    puts [format "check_floorplan: floorplan utilization %.2f %%" $utilization]
}

set aspect [expr {$die_x1 / $die_y1}]
check {abs($aspect - 1.5) < 0.001} [format "die is %.3f x %.3f um, not 3:2" $die_x1 $die_y1]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set legal_orients {R0 MY MX R180}
set edge_gap 14.0
set flush    0.1
set keepout  11.5

set groups [dict create fakeram_256x128 {} fakeram_256x64 {} fakeram7_64x256 {} fakeram7_64x28 {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    set name [$inst getName]
    check {[dict exists $groups [$master getName]]} "macro $name of unknown type [$master getName]"
    dict lappend groups [$master getName] $inst

    set orient [$inst getOrient]
    check {$orient in $legal_orients} "macro $name stands in $orient"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name is not fixed"

    # Flush with each core edge or at least the edge gap from it
    set box [$inst getBBox]
    foreach distance [list [expr {[microns [$box xMin]] - $core_x0}] [expr {$core_x1 - [microns [$box xMax]]}] \
                           [expr {[microns [$box yMin]] - $core_y0}] [expr {$core_y1 - [microns [$box yMax]]}]] {
        check {$distance >= 0 && ($distance <= $flush || $distance >= $edge_gap - 0.001)} \
            [format "macro %s is %.3f um from a core edge" $name $distance]
    }

    # Keep-out along the pin edge, which is west in R0 and MX
    set x0 [$box xMin]
    set x1 [$box xMax]
    set pin_west [expr {$orient in {R0 MX}}]
    set room [expr {$pin_west ? [microns $x0] - $core_x0 : $core_x1 - [microns $x1]}]
    set found 0
    foreach blockage [$block getBlockages] {
        set region [$blockage getBBox]
        if {[$region yMin] > [$box yMin] || [$region yMax] < [$box yMax]} { continue }
        set width [microns [$region getDX]]
        if {$pin_west && [$region xMax] == $x0 && $width >= min($keepout, $room)} { set found 1 }
        if {!$pin_west && [$region xMin] == $x1 && $width >= min($keepout, $room)} { set found 1 }
    }
    check {$found} "macro $name has no keep-out along its pin edge"
}

# No signal pin of a macro lies near another macro. Where two macros
# abutted with a pin 48 nm from the shared edge, the pin stood that close
# to the neighbour's M4 obstruction and the sign-off router check marked
# it.
set pin_clearance 1.0
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
set clearance_dbu [expr {round($pin_clearance * $dbu)}]
foreach inst $macro_insts {
    set near {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        set pin_box [$iterm getBBox]
        foreach other $macro_insts {
            if {$other eq $inst} { continue }
            set box [$other getBBox]
            if {[$pin_box xMax] + $clearance_dbu > [$box xMin] && [$pin_box xMin] - $clearance_dbu < [$box xMax]
                && [$pin_box yMax] + $clearance_dbu > [$box yMin] && [$pin_box yMin] - $clearance_dbu < [$box yMax]} {
                lappend near "[[$iterm getMTerm] getName] near [$other getName]"
            }
        }
    }
    check {[llength $near] == 0} [format "macro %s has %d pins within %.1f um of another macro, first %s" \
        [$inst getName] [llength $near] $pin_clearance [lindex $near 0]]
}

proc by_x {insts} { return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] }
proc by_y {insts} { return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts] }

# Context segments: a pair in each west corner, pin edges outward, the south
# pair flipped
set segments [by_y [dict get $groups fakeram7_64x256]]
check {[llength $segments] == 4} "[llength $segments] context-segment macros, not 4"
if {[llength $segments] == 4} {
    set plan [list [by_x [lrange $segments 0 1]] {MX R180} [by_x [lrange $segments 2 3]] {R0 MY}]
    foreach {pair orients} $plan {
        foreach inst $pair orient $orients {
            check {[$inst getOrient] eq $orient} "context-segment macro [$inst getName] stands in [$inst getOrient], planned $orient"
        }
        set west [lindex $pair 0]
        set gap  [expr {[microns [[$west getBBox] xMin]] - $core_x0}]
        check {$gap >= $edge_gap - 0.001} [format "context-segment macro %s faces the west edge across %.2f um" [$west getName] $gap]
    }
    set south_gap [expr {[microns [[[lindex $segments 0] getBBox] yMin]] - $core_y0}]
    set north_gap [expr {$core_y1 - [microns [[[lindex $segments 3] getBBox] yMax]]}]
    check {$south_gap <= $flush && $north_gap <= $flush} "context-segment pairs are not in the corners"
}

# Ways in one row, facing in pairs
set ways [by_x [dict get $groups fakeram_256x128]]
check {[llength $ways] >= 3 && [llength $ways] <= 6} "[llength $ways] way macros"
set index 0
foreach inst $ways {
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    check {[$inst getOrient] eq $orient} "way macro [$inst getName] stands in [$inst getOrient], planned $orient"
    check {[[$inst getBBox] yMin] == [[[lindex $ways 0] getBBox] yMin]} "way macro [$inst getName] is out of the row"
    incr index
}

# Behavior table east of the row, facing east
set row_end [expr {[llength $ways] > 0 ? [[[lindex $ways end] getBBox] xMax] : 0}]
foreach inst [dict get $groups fakeram_256x64] {
    check {[$inst getOrient] eq "MY"} "behavior macro [$inst getName] stands in [$inst getOrient], planned MY"
    check {[[$inst getBBox] xMin] >= $row_end} "behavior macro [$inst getName] is not east of the way row"
}

# Context state in the west, apart from each other
set states [dict get $groups fakeram7_64x28]
check {[llength $states] == 2} "[llength $states] context-state macros, not 2"
set west_end [expr {[llength $segments] == 4 ? [[[lindex $segments end] getBBox] xMax] : 0}]
foreach inst $states {
    check {[$inst getOrient] eq "R0"} "context-state macro [$inst getName] stands in [$inst getOrient], planned R0"
    check {[[$inst getBBox] xMax] <= $west_end} "context-state macro [$inst getName] is not in the west"
}
if {[llength $states] == 2} {
    set first  [[lindex $states 0] getBBox]
    set second [[lindex $states 1] getBBox]
    set apart  [microns [expr {abs([$first yMin] - [$second yMin]) + abs([$first xMin] - [$second xMin])}]]
    check {$apart >= 20.0} [format "context-state macros are only %.1f um apart" $apart]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set interfaces {
    in_*       west  {M4 M6}
    rw_*       east  {M4 M6}
    rc_*       east  {M4 M6}
    s_axi_*    south {M5}
    clk        north {M5}
    axi_clk    north {M5}
    rst_n      north {M5}
    axi_rst_n  north {M5}
    scan_*     north {M5}
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set planned ""
    foreach {pattern side layers} $interfaces {
        if {[string match $pattern $name]} {
            set planned $side
            set planned_layers $layers
            break
        }
    }
    check {$planned ne ""} "port $name belongs to no interface"
    check {[llength [$bterm getBPins]] > 0} "port $name has no pin"
    if {$planned eq ""} { continue }

    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} {
                set side west
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            } elseif {[$box yMax] == [$die yMax]} {
                set side north
            } else {
                set side inside
            }
            check {$side eq $planned} "port $name is on the $side edge, planned $planned"
            check {$layer in $planned_layers} "port $name is on $layer, planned [join $planned_layers { or }]"
            if {$planned eq "south"} {
                check {[$box xMin] >= ([$die xMin] + [$die xMax]) / 2} "port $name is not on the east half of the south edge"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Every flop must be a scan flop whose enable comes from scan_en through
# buffers only.
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set scan_count  0
set plain_count 0
set stray_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_count
        set enable [$inst findITerm SE]
        if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
            if {$stray_count < 5} { puts "check_floorplan: scan flop [$inst getName] has SE off scan_en" }
            incr stray_count
        }
    } elseif {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
        if {$plain_count < 5} { puts "check_floorplan: [$inst getName] is a $master" }
        incr plain_count
    }
}
check {$scan_count > 0} "no scan flops"
check {$plain_count == 0} "$plain_count flops are not scan flops"
check {$stray_count == 0} "$stray_count scan flops take SE from elsewhere than scan_en"
puts "check_floorplan: $scan_count scan flops, $plain_count other flops"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

foreach layer {M8 M9 V7 V8} {
    check {[$tech findLayer $layer] eq "NULL"} "the technology still holds $layer"
}
check {[regexp -line {^export MIN_ROUTING_LAYER\s*\?=\s*M2\s*$} $platform_config]} "the platform's lowest routing layer is not M2"
check {[regexp -line {^export MAX_ROUTING_LAYER\s*\?=\s*M7\s*$} $platform_config]} "the platform's highest routing layer is not M7"
check {[regexp -line {^\s*set_routing_layers -signal M2-M7 -clock M4-M7\s*$} $floorplan_script]} "the floorplan does not set signal layers M2 to M7"
check {![regexp {M8|M9} $common_script]} "the stage settings name M8 or M9"

set top_wire 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} { continue }
            set level [[$sbox getTechLayer] getRoutingLevel]
            set top_wire [expr {max($top_wire, $level)}]
        }
    }
}
check {$top_wire <= 7} "a supply wire lies above M7"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $failures of [expr {$failures + $passes}] checks failed"
    exit 1
}
puts "check_floorplan: PASS ($passes checks)"
exit 0
