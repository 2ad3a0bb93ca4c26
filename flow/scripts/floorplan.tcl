# ------------------------------------------------------------------------------
# floorplan.tcl : scan flops, die, macros, pins and taps of srp
# ------------------------------------------------------------------------------

set input 1_synth.v
source [file join [file dirname [info script]] common.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# The kit has no working scan_replace, so each DFFHQN is rebuilt here as the
# SDFH of the same drive, Vt and name. SE joins scan_en, and SI is tied low
# until the chains are stitched.
set tie_net  [odb::dbNet_create $block scan_tie_low]
set tie_inst [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
[$tie_inst findITerm L] connect $tie_net
set scan_enable [$block findNet scan_en]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} scan_name]} { continue }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} { error "no scan twin for $name" }

    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
}

set plain {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain] > 0} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "Scan flops: $swapped swapped, SE on scan_en, SI tied low"

# Ties
# Every constant load, the SI pins included, gets a tie cell of its own,
# which the placer puts next to it. The SI ties go away at stitching, and
# the floorplan area below counts them, so the core keeps that room.
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

# With the loads not yet placed, the new ties land at the die origin, so
# they are left to the placer instead.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus UNPLACED }
}

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------

set cell_area  0.0
set cell_count 0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# The die is exactly 3:2 and the core is inset by 40 sites, which is also a
# whole number of M4 and M5 tracks. The outline is fixed at RTL freeze:
# 592 rows gave 48.14 % starting utilization with the netlist of run S3
# (246.240 x 164.160 um), and later netlists keep that die. An even row
# count keeps the core width on the site grid.
set site        [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set row_height  [microns [$site getHeight]]
set site_width  [microns [$site getWidth]]
set core_inset  [expr {40 * $site_width}]
set target_util 0.48
set core_rows   592

set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2 * $core_inset}]
set die_width   [expr {1.5 * $die_height}]
set core_width  [expr {$die_width - 2 * $core_inset}]
set core_util   [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]] \
    -site      [$site getName]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The check of the placed design reads the starting figures from here.
odb::dbDoubleProperty_create $block floorplan_cell_area_um2  $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area_um2 $macro_area

puts "Floorplan"
puts [format "  standard cells     %10.1f um2  %6d cells, scan flops included" $cell_area $cell_count]
puts [format "  macros             %10.1f um2  %6d macros" $macro_area [llength $macros]]
puts [format "  rows               %10d      of %.3f um" $core_rows $row_height]
puts [format "  die                %10.3f x %.3f um" $die_width $die_height]
puts [format "  core               %10.3f x %.3f um, inset %.3f um" $core_width $core_height $core_inset]
puts [format "  utilization        %10.2f %%  target %.0f %%" [expr {100 * $core_util}] [expr {100 * $target_util}]]

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ------------------------------------------------------------------------------
# Macros by function
# ------------------------------------------------------------------------------

# The orientations below are chosen for signal pins on M4 along the west
# edge in R0, so a macro with pins elsewhere stops the stage.
foreach inst $macros {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4" || [$box xMin] != 0} {
                    error "[$master getName] pin [$mterm getName] is not on M4 at the west edge"
                }
            }
        }
    }
}

set ways      {}
set behaviors {}
set segments  {}
set states    {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend ways $inst }
        fakeram_256x64  { lappend behaviors $inst }
        fakeram7_64x256 { lappend segments $inst }
        fakeram7_64x28  { lappend states $inst }
        default         { error "unexpected macro [$inst getName]" }
    }
}
if {[llength $segments] != 4 || [llength $states] != 2 || [llength $behaviors] != 2
    || [llength $ways] < 3 || [llength $ways] > 6} {
    error "macros: [llength $ways] ways, [llength $behaviors] behavior, [llength $segments] segment, [llength $states] state"
}

proc width_of {inst}  { return [microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [microns [[$inst getMaster] getHeight]] }

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

# Each pin edge gets a soft keep-out, which the global placer leaves free
# and the legalizer may still fill with repair and hold buffers.
set keepout  12.0
set edge_gap 14.0

# place_macro puts the pins on the M4 tracks, which can push a macro that
# is flush with a core edge out by part of a track. Such a macro is placed
# again whole tracks further in.
proc place_at {inst x y orient} {
    global keepout core_x0 core_y0 core_x1 core_y1 dbu
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    set box   [$inst getBBox]
    set pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
    set above [expr {[microns [$box yMax]] - $core_y1}]
    set below [expr {$core_y0 - [microns [$box yMin]]}]
    if {$above > 0 || $below > 0} {
        set shift [expr {$above > 0 ? -$pitch * ceil($above / $pitch) : $pitch * ceil($below / $pitch)}]
        $inst setPlacementStatus UNPLACED
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $shift}]] -orientation $orient
        set box [$inst getBBox]
    }
    set x0  [microns [$box xMin]]
    set y0  [microns [$box yMin]]
    set x1  [microns [$box xMax]]
    set y1  [microns [$box yMax]]
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        error "[$inst getName] lands outside the core at ($x0 $y0) ($x1 $y1)"
    }
    if {$orient in {R0 MX}} {
        set region [list [expr {max($core_x0, $x0 - $keepout)}] $y0 $x0 $y1]
    } else {
        set region [list $x1 $y0 [expr {min($core_x1, $x1 + $keepout)}] $y1]
    }
    create_blockage -region $region -soft
    puts [format "  %-40s %-5s (%8.3f %8.3f) (%8.3f %8.3f)" [$inst getName] $orient $x0 $y0 $x1 $y1]
}

puts "Macros"

# Context segments
# Two side-by-side pairs in the west corners. The western macro of a pair
# faces the west edge across the edge gap and the eastern one faces east.
# The south pair is flipped so that the read data of all four lies toward
# the centre band.
set segment_width  [width_of [lindex $segments 0]]
set segment_height [height_of [lindex $segments 0]]
set segment_x      [expr {$core_x0 + $edge_gap}]
set north_y        [expr {$core_y1 - $segment_height}]
place_at [lindex $segments 0] $segment_x                               $north_y  R0
place_at [lindex $segments 1] [expr {$segment_x + $segment_width}]      $north_y  MY
place_at [lindex $segments 2] $segment_x                               $core_y0  MX
place_at [lindex $segments 3] [expr {$segment_x + $segment_width}]      $core_y0  R180

# Way row
# Ways face each other in pairs across a channel, which holds the SEC-DED
# and compare logic of the pair. The behavior table closes the row on the
# east and faces the decision logic. Whatever the channels do not need
# widens the band between the context store and the row.
set way_count      [llength $ways]
set channel_count  [expr {($way_count + 1) / 2}]
set way_width      [width_of [lindex $ways 0]]
set way_height     [height_of [lindex $ways 0]]
set behavior_width [width_of [lindex $behaviors 0]]
set west_end       [expr {$segment_x + 2 * $segment_width + $keepout}]
set behavior_x     [expr {$core_x1 - $edge_gap - $behavior_width}]
set channel        [expr {($behavior_x - $west_end - $way_count * $way_width) / $channel_count}]
if {$channel < $keepout} {
    error [format "way channels of %.1f um are narrower than one %.1f um keep-out" $channel $keepout]
}
set channel [expr {min($channel, 3 * $keepout)}]
set row_x   [expr {$behavior_x - $way_count * $way_width - $channel_count * $channel}]
set row_y   [expr {$core_y0 + $row_height * round(($core_y1 - $core_y0 - $way_height) / 2 / $row_height)}]
puts [format "  way row at x %.2f um, %d channels of %.2f um" $row_x $channel_count $channel]

set x $row_x
for {set way 0} {$way < $way_count} {incr way} {
    if {$way % 2 == 0} {
        place_at [lindex $ways $way] $x $row_y MY
        set x [expr {$x + $way_width + $channel}]
    } else {
        place_at [lindex $ways $way] $x $row_y R0
        set x [expr {$x + $way_width}]
    }
}

# The two behavior macros stand one above the other with a gap between
# them. Their read-data pins start 48 nm from the macro's bottom edge, and
# where the two abutted, the lowest pin of the upper macro sat that close
# to the lower macro's M4 obstruction: the sign-off router check found an
# M4 spacing marker there in every run from S8 to S14. The gap is a whole
# number of rows and of M4 tracks (8 rows, 45 tracks), and the rows in it
# are cut by the macro halo, so no cell stands there.
set behavior_gap [expr {8 * $row_height}]
set y $row_y
foreach inst [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $behaviors] {
    place_at $inst $behavior_x $y MY
    set y [expr {$y + [height_of $inst] + $behavior_gap}]
}

# Context state
# Each macro draws its 8 mW from under 90 um2, the densest load on the die.
# The limit holds for each rail, and a VSS bump is never nearer than 40 um
# to a VDD bump, so each macro sits halfway between a VDD bump and its VSS
# neighbour. Next to a VDD bump the VSS rail dropped 38 mV at the macro in
# the early estimate. The neighbour is the one above or below, because the
# M7 straps that carry a macro's current to the bumps run north and south:
# with its VSS bump 25 um to the east, u_state_ram1 dropped 24.0 mV on VSS
# against 18.5 mV between two bumps of one column. Of the midpoints in the
# band between the segment pairs, the two furthest apart are taken.
set state_width  [width_of [lindex $states 0]]
set state_height [height_of [lindex $states 0]]
set clearance    [expr {10 * $row_height}]
set region_x0    $segment_x
set region_x1    [expr {$segment_x + 2 * $segment_width - $state_width}]
set region_y0    [expr {$core_y0 + $segment_height + $clearance}]
set region_y1    [expr {$north_y - $clearance - $state_height}]

set candidates {}
foreach bump [bumps VDD $die_width $die_height] {
    foreach neighbour [bumps VSS $die_width $die_height] {
        set mid_x [expr {([lindex $bump 0] + [lindex $neighbour 0]) / 2}]
        set mid_y [expr {([lindex $bump 1] + [lindex $neighbour 1]) / 2}]
        if {abs($mid_x - [lindex $bump 0]) > 0.001 || abs($mid_y - [lindex $bump 1]) > $bump_pitch / 2 + 0.001} { continue }
        set x [expr {min(max($mid_x - $state_width / 2, $region_x0), $region_x1)}]
        set y [expr {min(max($mid_y - $state_height / 2, $region_y0), $region_y1)}]
        if {hypot($x + $state_width / 2 - $mid_x, $y + $state_height / 2 - $mid_y) <= 5.0} {
            lappend candidates [list $x $y]
        }
    }
}
set best {}
set best_distance 0.0
foreach first $candidates {
    foreach second $candidates {
        set distance [expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}]
        if {$distance > $best_distance} {
            set best_distance $distance
            set best [lsort -real -index 1 -decreasing [list $first $second]]
        }
    }
}
if {[llength $best] != 2} {
    error "fewer than two bump midpoints in the context-state band"
}
foreach inst $states position $best {
    place_at $inst {*}$position R0
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Spreads the pins evenly over [low, high] on one side, taking the layers in
# turn. place_pin puts each on the nearest track of its layer.
proc place_side {names side layers low high} {
    global die_width die_height dbu
    set tech  [ord::get_db_tech]
    set step  [expr {($high - $low) / max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
        set layer    [lindex $layers [expr {$index % [llength $layers]}]]
        set width    [microns [[$tech findLayer $layer] getWidth]]
        set position [expr {$low + $index * $step}]
        switch $side {
            west  { set location [list 0.0 $position];         set size [list 0.240 $width] }
            east  { set location [list $die_width $position];  set size [list 0.240 $width] }
            south { set location [list $position 0.0];         set size [list $width 0.240] }
            north { set location [list $position $die_height]; set size [list $width 0.240] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

puts "Pins"
suppress_message PPL 70
set pin_margin 2.0
set low        [expr {$core_y0 + $pin_margin}]
set high       [expr {$core_y1 - $pin_margin}]

# Parser stream over the whole west edge, the handshake in the middle
# The control word (bits 511 to 480: beat type, context number and list
# pointer of a descriptor) stands next to the handshake, between the two
# pairs of context-segment SRAMs that it addresses. At the north end of the
# edge it missed setup into the southern pair and the admission registers
# (clock tree run C3).
set control {}
set data    {}
foreach name [ports in_data*] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit >= 480} { lappend control $name } else { lappend data $name }
}
set half  [expr {[llength $data] / 2}]
set names [concat [lrange $data 0 [expr {$half - 1}]] [ports in_valid] [ports in_ready] [ports in_last] \
                  $control [lrange $data $half end]]
place_side $names west {M4 M6} $low $high
puts [format "  west   %3d pins, one every %.3f um on M4 and M6" [llength $names] [expr {($high - $low) / [llength $names]}]]

# Recirculation request on the lower east edge, rewrite result above it
set request [concat [ports rc_data*] [ports rc_valid] [ports rc_ready]]
set rewrite [concat [ports rw_data*] [ports rw_valid] [ports rw_ready]]
set total   [expr {[llength $request] + [llength $rewrite]}]
set split   [expr {$low + ($high - $low) * [llength $request] / double($total)}]
place_side $request east {M4 M6} $low [expr {$split - 1.0}]
place_side $rewrite east {M4 M6} [expr {$split + 1.0}] $high
puts [format "  east   %3d pins, one every %.3f um on M4 and M6" $total [expr {($high - $low) / $total}]]

# AXI4-Lite on the east half of the south edge
set names [ports s_axi_*]
set low   [expr {($core_x0 + $core_x1) / 2 + $pin_margin}]
set high  [expr {$core_x1 - $pin_margin}]
place_side $names south {M5} $low $high
puts [format "  south  %3d pins, one every %.3f um on M5" [llength $names] [expr {($high - $low) / [llength $names]}]]

# Clocks and resets in the middle of the north edge, scan on either side
set names  [concat [ports scan_in*] [ports rst_n] [ports clk] [ports axi_clk] [ports axi_rst_n] [ports scan_en] [ports scan_out*]]
set pitch  0.8
set centre [expr {($core_x0 + $core_x1) / 2}]
place_side $names north {M5} [expr {$centre - $pitch * ([llength $names] - 1) / 2}] [expr {$centre + $pitch * ([llength $names] - 1) / 2}]
puts [format "  north  %3d pins, one every %.3f um on M5" [llength $names] $pitch]

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_L
tapcell \
    -distance       25 \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   2 \
    -halo_width_y   2

# Short rows beside the macros must hold a tap as well.
set taps_by_row [dict create]
set tap_count   0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} { continue }
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    incr tap_count
}
foreach row [$block getRows] {
    set box   [$row getBBox]
    set found 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach span [dict get $taps_by_row [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} { set found 1; break }
        }
    }
    if {!$found} { error "row [$row getName] has no tap" }
}
puts "Taps: $tap_count in [llength [$block getRows]] rows"

write_db $build_dir/2_floorplan.odb
