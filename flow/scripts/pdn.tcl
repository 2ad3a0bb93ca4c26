# ------------------------------------------------------------------------------
# pdn.tcl : M6 and M7 power grid of srp
# ------------------------------------------------------------------------------

set input 2_floorplan.odb
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Grid sizes
# ------------------------------------------------------------------------------
#
# Limit         3 % of 0.70 V                    21 mV a rail
# Macros        8 mW / 0.70 V                    11.4 mA each, 137 mA for 12
# Cells         about 28 mW                      40 mA
# M7 strap      0.544 um at 0.40 ohm/sq          0.74 ohm/um
# M6 strap      0.288 um at 0.38 ohm/sq          1.32 ohm/um
# Mesh          one strap a rail every p         R = rho * p / w ohm/sq
# Bumps         40 um, VDD and VSS alternating   a rail's bump feeds 3,200 um2
#
# Spreading from a bump (r0 about 5 um) over a cell of the same area
# (radius 32 um) costs R * I / (4 pi) * (2 ln(32 / 5) - 1) = 0.22 R I.
# Near the way row one bump feeds about two macros, 23 mA:
#   M7 every 10 um     R = 7.4 ohm/sq   37 mV
#   M7 every 2.304 um  R = 1.7 ohm/sq    9 mV
# Over logic one bump feeds 3,200 um2 at 1.4 mA per 1,000 um2, 4.4 mA:
#   M7 every 9.216 um  R = 6.8 ohm/sq    7 mV
#
# So M7 is 0.544 um every 2.304 um a rail over the macro columns (47 % of
# M7 there) and every 9.216 um elsewhere (12 %). M6 is 0.288 um every
# 2.16 um a rail over the rows.

set fine_pitch    2.304
set coarse_slots  8
set m7_width      0.544
set m6_width      0.288
set m6_pitch      2.160
set fine_margin   4.0

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# An M6 strap above the rails blocks the via stacks to the rails under it.
# Each one is therefore 0.288 um wide and centred on a rail of its own net,
# which keeps the rails of the other net on either side reachable from M7.
# The first row is R0, so VDD is one row above the core edge and VSS an odd
# number of rows from it.
set row_height 0.270
set vss_shift  [expr {$m6_pitch / 2 - $row_height}]

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -offset $row_height -spacing [expr {$vss_shift - $m6_width}]

# V6 cuts 78 nm apart keep the 45 nm spacing that the rule deck wants.
# A rail stack is two cuts wide. At seven cuts its M2 to M4 pads span
# 0.5 um across the vertical M3 tracks, and at the fine pitch they covered
# 17 % of M3 along each rail beside the macros, where the router left its
# shorts to the grid. The single V5 cut of each stack dominates its
# resistance either way.
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# M7 straps
# ------------------------------------------------------------------------------

# Every M7 strap stands on one lattice of slots half the fine pitch apart,
# VDD on even slots and VSS on odd ones. The macro columns take every slot
# and the logic between them every eighth slot of each rail, so no strap
# lands on or beside one of the other set. Where a coarse grid at its own
# pitch crossed the macro columns, pdngen dropped the fine straps that it
# touched, which left 4 VSS straps against 8 VDD over u_state_ram0.
set slot        [expr {$fine_pitch / 2}]
set slot_origin 1.000

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set last_slot [expr {int(floor(($core_x1 - $core_x0 - $slot_origin - $m7_width) / $slot))}]

proc slot_offset {index} {
  global slot slot_origin
  return [expr {$slot_origin + $index * $slot}]
}

# Macro columns, with a margin for the rows beside each macro. A rail takes
# a stack only where a strap lies wholly over it, and the rows stop up to
# 2.054 um from a macro (the 2 um halo, rounded out to the site). With
# fine_margin alone, rows ended with only one net's strap over them: in
# run S24 srp's VSS rails between g_way[0] and g_way[1] hung 6 um past
# their last stack, and a first-level clock buffer there dropped 33.9 mV;
# in the speed grade VDD's last strap west of g_way[3] overhung the row
# end by 0.04 um, took no stack, and its clock buffer dropped 22.5 mV.
# row_end_margin leaves room for two whole slots, one of each net, over
# the rows at every macro side: 2.054 + 2 * 1.152 + 0.544 = 4.902 um. The
# core's west and east edges are row ends too (srp's VSS rails hung 6.4 um
# past their first coarse strap there), and take the same columns.
set row_end_margin 5.0
set spans [list [list [expr {$core_x0 - $row_end_margin}] [expr {$core_x0 + $row_end_margin}]] \
                [list [expr {$core_x1 - $row_end_margin}] [expr {$core_x1 + $row_end_margin}]]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend spans [list [expr {double([$box xMin]) / $dbu - $row_end_margin}] \
                      [expr {double([$box xMax]) / $dbu + $row_end_margin}]]
}
set columns {}
foreach span [lsort -real -index 0 $spans] {
  set low  [expr {max(0, int(ceil(([lindex $span 0] - $core_x0 - $slot_origin) / $slot)))}]
  set high [expr {min($last_slot, int(floor(([lindex $span 1] - $core_x0 - $slot_origin - $m7_width) / $slot)))}]
  if {[llength $columns] > 0 && $low <= [lindex $columns end 1] + 1} {
    lset columns end 1 [expr {max([lindex $columns end 1], $high)}]
  } else {
    lappend columns [list $low $high]
  }
}

# Straps of one net on every step-th slot from first to last
proc add_straps {grid net first last step} {
  global m7_width slot
  set count [expr {($last - $first) / $step + 1}]
  if {$count < 1} { return }
  add_pdn_stripe -grid $grid -layer M7 -nets $net -width $m7_width -pitch [expr {$step * $slot}] \
    -offset [slot_offset $first] -number_of_straps $count -snap_to_grid
}

# The first slot at or after first that leaves remainder modulo step
proc first_slot {first step remainder} {
  return [expr {$first + (($remainder - $first) % $step + $step) % $step}]
}

define_pdn_grid -name fine -voltage_domains CORE -starts_with POWER
set coarse_from  0
set coarse_spans {}
foreach column $columns {
  lassign $column low high
  puts [format "Fine M7 from %.2f to %.2f um: slots %d to %d" \
    [expr {$core_x0 + [slot_offset $low]}] [expr {$core_x0 + [slot_offset $high] + $m7_width}] $low $high]
  add_straps fine VDD [first_slot $low 2 0] $high 2
  add_straps fine VSS [first_slot $low 2 1] $high 2
  lappend coarse_spans [list $coarse_from [expr {$low - 1}]]
  set coarse_from [expr {$high + 1}]
}
lappend coarse_spans [list $coarse_from $last_slot]

# VSS sits five slots after VDD, the nearest odd slot to half the pitch.
foreach span $coarse_spans {
  lassign $span low high
  add_straps core VDD [first_slot $low $coarse_slots 0] $high $coarse_slots
  add_straps core VSS [first_slot $low $coarse_slots 5] $high $coarse_slots
}

# The macro columns also take stacks down to the rails, because rows next
# to a macro are otherwise fed only through the rail from the nearest
# coarse strap, and the early estimate showed 50 to 60 mV at such row ends.
add_pdn_connect -grid fine -layers {M1 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid fine -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# Macro supply pins
# ------------------------------------------------------------------------------

# The macro grids hold no straps. Their M4 supply stripes take stacks from
# every M7 strap that crosses them.
# Where an M7 strap overhangs a macro edge, the stack gets fewer V4 cuts.
# Five cuts at 78 nm make an M5 pad 336 nm wide, seven times the M5 width,
# which the rule deck forbids (M5.W.3). At 80 nm no count of cuts up to
# seven gives such a width, and V6 cuts keep 48 nm of space.
define_pdn_grid -name macros -voltage_domains CORE -macro -grid_over_boundary \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.080 0.080}

# Shapes that cannot be reached are joined below, so the channel repair
# must not stop the build.
pdn::allow_repair_channels 1
pdngen -failed_via_report $build_dir/3_pdn_failed_vias.rpt

# ------------------------------------------------------------------------------
# Via stacks copied from pdngen
# ------------------------------------------------------------------------------

# The vias of one regular stack that starts on bottom_layer, up to M6, and
# the patches that pdngen centred on it below M6. The M5 pad of a V5 cut is
# taller than that of the V4 array under it, and pdngen squares the two with
# an M5 patch. A stack copied without it bends M5, which the rule deck
# forbids (M5.AUX.3). Each via is taken once, because the core and fine
# grids both place the stacks under the coarse straps.
proc stack_template {net bottom_layer} {
  set stacks  [dict create]
  set patches [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      if {![$sbox isVia]} {
        dict lappend patches $centre $sbox
        continue
      }
      if {[$sbox getBlockVia] eq "NULL"} { continue }
      dict set stacks $centre [$sbox getBlockVia] 1
    }
  }
  dict for {centre vias} $stacks {
    set vias    [dict keys $vias]
    set bottoms [lmap via $vias {[$via getBottomLayer] getName}]
    if {[lindex [lsort $bottoms] 0] ne $bottom_layer || "M6" ni $bottoms} { continue }
    set template {}
    foreach via $vias bottom $bottoms {
      if {$bottom ne "M6"} { lappend template [list via $via] }
    }
    lassign $centre x y
    set above [string range $bottom_layer 1 end]
    foreach sbox [expr {[dict exists $patches $centre] ? [dict get $patches $centre] : {}}] {
      set layer [$sbox getTechLayer]
      set level [string range [$layer getName] 1 end]
      if {[string index [$layer getName] 0] ne "M" || $level <= $above || $level >= 6} { continue }
      lappend template [list patch $layer [expr {[$sbox xMin] - $x}] [expr {[$sbox yMin] - $y}] \
                                          [expr {[$sbox xMax] - $x}] [expr {[$sbox yMax] - $y}]]
    }
    return $template
  }
  error "no stack from $bottom_layer on [$net getName]"
}

proc place_stack {swire template x y} {
  foreach item $template {
    if {[lindex $item 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $item 1] $x $y STRIPE
    } else {
      lassign $item kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] STRIPE
    }
  }
}

# ------------------------------------------------------------------------------
# M6 over the context-state macros
# ------------------------------------------------------------------------------

# The macro grids keep every core strap off M6 above a macro, so the M6
# straps of a macro are drawn here. Only the context-state macros (under
# 10 um tall) get them, a 0.288 um strap on every stripe, because the whole
# 8 mW of each enters through a few stripes. Over the large macros M6 is
# left to the west-to-east buses (timing correlation record). Each strap is
# centred on an M4 supply stripe of its own net and stops 0.1 um short of
# the macro edges.
set tech     [ord::get_db_tech]
set m6_layer [$tech findLayer M6]
set m5_layer [$tech findLayer M5]
set inset    [expr {round(0.1 * $dbu)}]
set strap    [expr {round($m6_width * $dbu / 2)}]
set drawn    0
set extra    0
set m7_centres  [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
        dict lappend m7_centres $net_name [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    }
  }
}

# A via of rows by columns cuts, with the enclosures on the layer below and
# above in x and y
proc cut_array {name cut_name width height spacing rows columns {enclosure {0 0 0 0}}} {
  global block tech
  set cut    [$tech findLayer $cut_name]
  set params [odb::dbViaParams]
  $params setCutLayer    $cut
  $params setBottomLayer [$cut getLowerLayer]
  $params setTopLayer    [$cut getUpperLayer]
  $params setXCutSize    $width
  $params setYCutSize    $height
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setNumCutRows  $rows
  $params setNumCutCols  $columns
  lassign $enclosure bottom_x bottom_y top_x top_y
  $params setXBottomEnclosure $bottom_x
  $params setYBottomEnclosure $bottom_y
  $params setXTopEnclosure    $top_x
  $params setYTopEnclosure    $top_y
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

# Supply stripes of a macro, as y centres for each net
proc macro_stripes {inst} {
  set master  [$inst getMaster]
  set box     [$inst getBBox]
  set flip_y  [expr {[$inst getOrient] in {MX R180}}]
  set stripes [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach pin [$mpin getGeometry] {
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        dict lappend stripes $net_name [expr {[$box yMin] + ($flip_y ? [$master getHeight] - $y : $y)}]
      }
    }
  }
  return $stripes
}

# Stacks into a stripe under a strap use the kit's wide power rules: a
# 0.216 um V4 bar (8 cuts), a 0.216 um M5 plate and three 0.288 um V5 bars
# (24 cuts). The regular stack that pdngen draws has a single V5 cut, which
# carried up to 0.52 mA into u_state_ram0 in sign-off run S3. Where an M7
# strap crosses the strap, a V6 array of the crossing's size replaces the
# single row of the regular stack.
set v4_bar       [cut_array v4_bar_216 V4 216 24 0 1 1]
set v5_bars      [cut_array v5_bars_288 V5 24 288 72 1 3]
set m6_crossing  [$block findVia via6_7_544_288_4_7_78_78]
set plate_half_x 108
set plate_half_y 144
if {$m6_crossing eq "NULL"} { error "pdn.tcl: no V6 array of an M6 strap under an M7 strap" }

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getHeight] >= 10 * $dbu} { continue }
  set box     [$inst getBBox]
  set stripes [macro_stripes $inst]

  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set strapped [dict get $stripes $net_name]

    # The regular stacks on the stripes give way to bar stacks.
    foreach sw [[$block findNet $net_name] getSWires] {
      foreach sbox [$sw getWires] {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax] || $y ni $strapped} { continue }
        if {![$sbox isVia]} {
          if {[[$sbox getTechLayer] getName] eq "M5"} { odb::dbSBox_destroy $sbox }
          continue
        }
        if {[$sbox getBlockVia] eq "NULL" || [[[$sbox getBlockVia] getBottomLayer] getName] ni {M4 M5 M6}} { continue }
        set top [[[$sbox getBlockVia] getTopLayer] getName]
        odb::dbSBox_destroy $sbox
        if {$top eq "M7"} { odb::dbSBox_create $swire $m6_crossing $x $y STRIPE }
      }
    }

    foreach y $strapped {
      odb::dbSBox_create $swire $m6_layer [expr {[$box xMin] + $inset}] [expr {$y - $strap}] \
        [expr {[$box xMax] - $inset}] [expr {$y + $strap}] STRIPE
      incr drawn

      # More stacks along the stripe, between the M7 crossings, because
      # the M4 stripe and its stacks dominate the path into a macro.
      set positions {}
      set x [expr {[$box xMin] + 400}]
      while {$x < [$box xMax] - 400} {
        set clear 1
        foreach centre [dict get $m7_centres $net_name] {
          if {abs($centre - $x) < 450} { set clear 0; break }
        }
        if {$clear} { lappend positions $x }
        incr x 576
      }
      foreach centre [dict get $m7_centres $net_name] {
        if {$centre > [$box xMin] + 208 && $centre < [$box xMax] - 208} { lappend positions $centre }
      }
      foreach x $positions {
        odb::dbSBox_create $swire $v4_bar $x $y STRIPE
        odb::dbSBox_create $swire $m5_layer [expr {$x - $plate_half_x}] [expr {$y - $plate_half_y}] \
          [expr {$x + $plate_half_x}] [expr {$y + $plate_half_y}] STRIPE
        odb::dbSBox_create $swire $v5_bars $x $y STRIPE
        incr extra
      }
    }
  }
}
puts "M6 over the context-state macros: $drawn straps, $extra bar stacks under them"

# M6 over the context-segment pairs
# The western macro of each pair has a pad of one rail over it and the
# eastern one a pad of the other. A 0.288 um strap of the rail missing in
# the west on every third stripe of that rail, joined across the pair,
# brings the eastern pad's current over. Without it that rail dropped
# 26.7 mV at g_segment[0] (VDD) and 23.5 mV at g_segment[2] (VSS) in the
# early estimate. Each strap covers the M6 pads of the stacks that pdngen
# put on its stripe and needs no via of its own. A strap takes one of
# eight M6 tracks over the pair, where the buses that cross the pairs run
# east and west.
set segment_straps {
    u_context.g_segment[0]   VDD
    u_context.g_segment[1]   VDD
    u_context.g_segment[2]   VSS
    u_context.g_segment[3]   VSS
}
set stripe_pitch [expr {round($fine_pitch * $dbu)}]
set drawn 0
foreach {prefix net_name} $segment_straps {
  set found 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string first "$prefix." [string map {\\ {}} [$inst getName]]] != 0} { continue }
    set box   [$inst getBBox]
    set ys    [lsort -integer [dict get [macro_stripes $inst] $net_name]]
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach y $ys {
      if {($y - [lindex $ys 0]) % $stripe_pitch != 0} { continue }
      odb::dbSBox_create $swire $m6_layer [expr {[$box xMin] + $inset}] [expr {$y - $strap}] \
        [expr {[$box xMax] - $inset}] [expr {$y + $strap}] STRIPE
      incr drawn
    }
    incr found
  }
  if {$found != 1} { error "pdn.tcl: $found macros under $prefix" }
}

# Straps of one net that meet at the join of two abutting macros are
# joined there.
set joined 0
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set ends [dict create]
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} { continue }
    dict lappend ends [list [$sbox xMax] [$sbox yMin] [$sbox yMax]] right
    dict lappend ends [list [$sbox xMin] [$sbox yMin] [$sbox yMax]] left
  }
  dict for {end sides} $ends {
    if {"right" ni $sides} { continue }
    lassign $end x y0 y1
    if {[dict exists $ends [list [expr {$x + 2 * $inset}] $y0 $y1]]} {
      odb::dbSBox_create $swire $m6_layer $x $y0 [expr {$x + 2 * $inset}] $y1 STRIPE
      incr joined
    }
  }
}
puts "M6 over the context-segment pairs: $drawn straps, $joined joined across the pairs"

# ------------------------------------------------------------------------------
# Feeders between the macros and the bumps
# ------------------------------------------------------------------------------

# A macro under 10 um tall draws its 8 mW from under 90 um2, and most of
# its drop lies along the M7 straps between it and the bumps. Each gap
# between two fine straps over such a macro therefore takes a 0.416 um
# strap, the widest that keeps 0.096 um to both neighbours, alternating
# between the nets. Where a bump's pad lies within 20 um above or below
# the macro, the gaps of the macro's column from its edge through the pad
# take straps of the bump's rail, and the bump feeds these as well. M7 is
# closed to signals wherever a gap strap runs, about 23 by 60 um for a
# macro between two bumps.
set pad_half     10.0
set die          [$block getDieArea]
set die_width    [expr {double([$die dx]) / $dbu}]
set die_height   [expr {double([$die dy]) / $dbu}]
set gap_width    [expr {round(0.416 * $dbu)}]
set gap_end      [expr {round(0.2 * $dbu)}]
set feeder_reach [expr {round(20.0 * $dbu)}]
set margin       [expr {round($fine_margin * $dbu)}]
set pad          [expr {round($pad_half * $dbu)}]
set m7_layer     [$tech findLayer M7]
set gap_crossing [cut_array via6_7_416_288_4_5 V6 32 32 46 4 5 {11 11 36 11}]

proc wires_of {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} { lappend shapes $sbox }
    }
  }
  return $shapes
}

# Stacks from a gap strap into a macro stripe without an M6 strap: two
# V4 cuts, one V5 cut and two V6 cuts. Their M5 and M6 pads are 0.102 and
# 0.132 um wide, so each column of them closes two or three M5 tracks over
# the macro rather than eight. The stacks carry microamperes each. A
# rectangle on M5 and on M6 covers the pads of the vias above and below,
# since the rule deck does not let the metal bend where they cross.
set gap_v4 [cut_array via4_5_102_96_1_2 V4 24 24 54 1 2 {11 0 0 11}]
set gap_v5 [cut_array via5_6_46_54_1_1 V5 24 32 54 1 1 {11 11 11 11}]
set gap_v6 [cut_array via6_7_416_96_1_2 V6 32 32 46 1 2 {11 0 153 11}]
set gap_pads [list $m5_layer 51 27 $m6_layer 66 27]

# Supply stripes of the macros without M6 straps, and the x range over
# each that takes stacks: 0.1 um inside its edges and, over a macro of
# extra_feeders, gap_pin_keepout (common.tcl) off the edge that holds its
# signal pins, which the clock pin marks. In run G4 of the speed grade a
# stack 0.6 um from u_context.g_segment[3]'s pin edge left an M6 spacing
# marker against a read-data wire that leaves the pin upwards. The macros
# of srp's own feeders keep their stacks: taken off all macros, the
# keepout raised the grid-stage estimate at g_way[2] from under 21.1 to
# 21.5 mV.
set stripe_macros {}
set keepout [expr {round($gap_pin_keepout * $dbu)}]
set keepout_prefixes [lmap {prefix net_name} $extra_feeders {set prefix}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getHeight] < 10 * $dbu} { continue }
  set box [$inst getBBox]
  set stack_low  [expr {[$box xMin] + 100}]
  set stack_high [expr {[$box xMax] - 100}]
  set keepout_macro 0
  foreach prefix $keepout_prefixes {
    if {[string first "$prefix." [string map {\\ {}} [$inst getName]]] == 0} { set keepout_macro 1 }
  }
  if {$keepout > 0 && $keepout_macro} {
    set clock_box [[$inst findITerm clk] getBBox]
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    if {$clock_x - [$box xMin] < [$box xMax] - $clock_x} {
      set stack_low [expr {[$box xMin] + $keepout}]
    } else {
      set stack_high [expr {[$box xMax] - $keepout}]
    }
  }
  lappend stripe_macros [list $stack_low $stack_high [macro_stripes $inst]]
}

# Draws a gap strap of net at x from low to high, with a V6 array on each
# M6 strap of the net that it crosses and a stack into each stripe of the
# net of a macro without M6 straps, unless it would reach neither
proc gap_strap {net x low high} {
  global gap_width m7_layer gap_crossing gap_v4 gap_v5 gap_v6 gap_pads stripe_macros
  set half    [expr {$gap_width / 2}]
  set centres {}
  foreach strap [wires_of $net M6] {
    if {[$strap getDY] != 288 || [$strap xMin] > $x - $half || [$strap xMax] < $x + $half} { continue }
    if {[$strap yMin] < $low || [$strap yMax] > $high} { continue }
    lappend centres [expr {([$strap yMin] + [$strap yMax]) / 2}]
  }
  set stripes {}
  foreach entry $stripe_macros {
    lassign $entry stack_low stack_high by_net
    if {$x - $half < $stack_low || $x + $half > $stack_high} { continue }
    foreach y [dict get $by_net [$net getName]] {
      if {$y > $low + 100 && $y < $high - 100} { lappend stripes $y }
    }
  }
  if {[llength $centres] + [llength $stripes] == 0} { return -1 }
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $m7_layer [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
  foreach y $centres { odb::dbSBox_create $swire $gap_crossing $x $y STRIPE }
  foreach y $stripes {
    foreach via [list $gap_v4 $gap_v5 $gap_v6] { odb::dbSBox_create $swire $via $x $y STRIPE }
    foreach {layer half_x half_y} $gap_pads {
      odb::dbSBox_create $swire $layer [expr {$x - $half_x}] [expr {$y - $half_y}] \
        [expr {$x + $half_x}] [expr {$y + $half_y}] STRIPE
    }
  }
  return [expr {[llength $centres] + [llength $stripes]}]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set macro_boxes {}
set small_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  lappend macro_boxes [$inst getBBox]
  if {[$master getHeight] < 10 * $dbu} { lappend small_boxes [$inst getBBox] }
}

# Feeder columns: net, x range, rows from the macro's edge through the pad,
# short of any other macro, and whether only every other gap takes a strap
set feeders {}
foreach box $small_boxes {
  set left  [expr {[$box xMin] - $margin}]
  set right [expr {[$box xMax] + $margin}]
  foreach net [list $vdd $vss] {
    foreach bump [bumps [$net getName] $die_width $die_height] {
      set x  [expr {round([lindex $bump 0] * $dbu)}]
      set y  [expr {round([lindex $bump 1] * $dbu)}]
      if {$x + $pad <= $left || $x - $pad >= $right} { continue }
      if {$y + $pad <= [$box yMin] && [$box yMin] - $y - $pad <= $feeder_reach} {
        set low  [expr {$y - $pad}]
        set high [$box yMin]
      } elseif {$y - $pad >= [$box yMax] && $y - $pad - [$box yMax] <= $feeder_reach} {
        set low  [$box yMax]
        set high [expr {$y + $pad}]
      } else {
        continue
      }
      foreach other $macro_boxes {
        if {[$other xMax] <= $left || [$other xMin] >= $right} { continue }
        if {[$other yMin] >= [$box yMax] && [$other yMin] < $high} { set high [expr {[$other yMin] - $gap_end}] }
        if {[$other yMax] <= [$box yMin] && [$other yMax] > $low}  { set low  [expr {[$other yMax] + $gap_end}] }
      }
      if {$high > $low} { lappend feeders [list $net $left $right $low $high 0] }
    }
  }
}

# Feeders over the way row
# Without M6 a way-row macro takes its current only from the fine M7
# straps over it, which the bumps reach through the rows above and below.
# g_way[2] has no pad over it, and u_behavior.u_ram_low has no VSS pad,
# so those rails dropped 25.0 and 22.6 mV there in the early estimate.
# Every other gap over such a macro, east of a strap of the rail, takes a
# gap strap of the rail with a stack into each of its stripes. The straps
# run on through the rows to the far side of the nearest pad row above and
# below within 20 um, short of another macro, and take a V6 array on each
# M6 strap of the rail that they cross there.
set large_feeders [concat {
    g_way[2]                 VDD
    u_behavior.u_ram_low     VSS
} $extra_feeders]
set bump_rows [lsort -unique -real [lmap bump [bumps VDD $die_width $die_height] {lindex $bump 1}]]
set core_box  [$block getCoreArea]
foreach {prefix net_name} $large_feeders {
  set found 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string first "$prefix." [string map {\\ {}} [$inst getName]]] != 0} { continue }
    set box   [$inst getBBox]
    set left  [$box xMin]
    set right [$box xMax]
    set low   [$box yMin]
    set high  [$box yMax]
    foreach row $bump_rows {
      set y [expr {round($row * $dbu)}]
      if {$y + $pad <= [$box yMin] && [$box yMin] - $y - $pad <= $feeder_reach} { set low  [expr {$y - $pad}] }
      if {$y - $pad >= [$box yMax] && $y - $pad - [$box yMax] <= $feeder_reach} { set high [expr {$y + $pad}] }
    }
    set low  [expr {max($low, [$core_box yMin])}]
    set high [expr {min($high, [$core_box yMax])}]
    foreach other $macro_boxes {
      if {[$other xMax] <= $left || [$other xMin] >= $right} { continue }
      if {[$other yMin] >= [$box yMax] && [$other yMin] < $high} { set high [expr {[$other yMin] - $gap_end}] }
      if {[$other yMax] <= [$box yMin] && [$other yMax] > $low}  { set low  [expr {[$other yMax] + $gap_end}] }
    }
    puts [format "Feeder over %s: %s from %.2f to %.2f um" $prefix $net_name \
      [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    lappend feeders [list [$block findNet $net_name] $left $right $low $high 1]
    incr found
  }
  if {$found != 1} { error "pdn.tcl: $found macros under $prefix" }
}

# Gaps between fine straps one slot apart
set straps {}
foreach strap [concat [wires_of $vdd M7] [wires_of $vss M7]] {
  lappend straps [list [expr {([$strap xMin] + [$strap xMax]) / 2}] [[$strap getSWire] getNet]]
}
set straps [lsort -integer -index 0 -unique $straps]
set drawn 0
set vias  0
foreach strap $straps next [lrange $straps 1 end] {
  if {$next eq "" || [lindex $next 0] - [lindex $strap 0] != round($slot * $dbu)} { continue }
  set x [expr {([lindex $strap 0] + [lindex $next 0]) / 2}]

  # Pieces over small macros come first, and the feeders give way to them.
  # Pieces of one net join.
  set pieces {}
  foreach box $small_boxes {
    if {$x < [$box xMin] || $x > [$box xMax]} { continue }
    lappend pieces [list [expr {[lindex $strap 1] eq $vdd ? $vss : $vdd}] [$box yMin] [$box yMax] 1]
  }
  foreach feeder $feeders {
    lassign $feeder net x0 x1 low high alternate
    if {$alternate && [lindex $strap 1] ne $net} { continue }
    if {$x >= $x0 && $x <= $x1} { lappend pieces [list $net $low $high 0] }
  }
  set joined {}
  foreach piece [lsort -integer -index 1 $pieces] {
    lassign $piece net low high over
    if {[llength $joined] > 0} {
      lassign [lindex $joined end] last_net last_low last_high last_over
      if {$low <= $last_high && $last_net eq $net} {
        lset joined end [list $net $last_low [expr {max($high, $last_high)}] [expr {$over || $last_over}]]
        continue
      }
      if {$low < $last_high + $gap_end} {
        if {$over && !$last_over} {
          lset joined end 2 [expr {$low - $gap_end}]
        } else {
          set low [expr {$last_high + $gap_end}]
        }
      }
    }
    if {$high > $low} { lappend joined [list $net $low $high $over] }
  }
  foreach piece $joined {
    lassign $piece net low high
    if {$high - $low < 1000} { continue }
    set count [gap_strap $net $x $low $high]
    if {$count < 0} { continue }
    incr vias $count
    incr drawn
  }
}
puts "Feeders: $drawn gap straps with $vias V6 arrays and stacks, [llength $feeders] feeder columns"

# ------------------------------------------------------------------------------
# Stacks under M6 straps
# ------------------------------------------------------------------------------

# pdngen drops every stack from M7 that would cross an M6 strap, also one of
# the same net, which leaves the rail right under each M6 strap
# unconnected. Each such rail gets the lower part of a regular stack, up to
# the M6 strap, wherever a core M7 strap of its net crosses. The fine straps
# get none, so that they stay free of stacks over the rows.
proc join_under_straps {net lower_shapes bottom_layer} {
  set m6 {}
  set m7 {}
  set railed [dict create]
  set swire [lindex [$net getSWires] 0]
  foreach sw [$net getSWires] {
    foreach sbox [$sw getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom_layer} {
          dict set railed [expr {([$sbox xMin] + [$sbox xMax]) / 2}] 1
        }
        continue
      }
      switch [[$sbox getTechLayer] getName] {
        M6 { if {[$sbox getDX] > [$sbox getDY]} { lappend m6 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] } }
        M7 { if {[$sbox getDY] > [$sbox getDX]} { lappend m7 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] } }
      }
    }
  }
  set core_m7 {}
  foreach strap $m7 {
    if {[dict exists $railed [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]]} { lappend core_m7 $strap }
  }
  set template [stack_template $net $bottom_layer]

  set count 0
  foreach shape $lower_shapes {
    lassign $shape x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    foreach strap6 $m6 {
      lassign $strap6 sx0 sy0 sx1 sy1
      if {$y0 < $sy0 || $y1 > $sy1} { continue }
      foreach strap7 $core_m7 {
        lassign $strap7 tx0 ty0 tx1 ty1
        if {$tx0 < max($x0, $sx0) || $tx1 > min($x1, $sx1) || $ty0 > $y0 || $ty1 < $y1} { continue }
        set x [expr {($tx0 + $tx1) / 2}]
        place_stack $swire $template $x $y
        incr count
      }
    }
  }
  return $count
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  set rails {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M1"} {
        lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  puts [format "%s: %d rail stacks under M6 straps" $net_name [join_under_straps $net $rails M1]]
}

# ------------------------------------------------------------------------------
# M2 end caps of the rail vias
# ------------------------------------------------------------------------------

# The kit's M2_M1 rule encloses a generated V1 array by 2 nm of M2, and the
# M2 pad of the V2 array above it ends exactly 5 nm past the outer cuts. The
# rule deck counts an end cap only beyond 5 nm, so an outer cut within
# 30 nm of a cell's own V1 breaks V1.S.3. Each array gets an M2 patch that
# runs 9 nm past its outer cuts.
set m2_layer [$tech findLayer M2]
set cap      [expr {round(0.009 * $dbu)}]
set capped   0
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set places [dict create]
  foreach sw [$net getSWires] {
    foreach sbox [$sw getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} { continue }
      set via [$sbox getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M1"} { continue }
      dict set places [list $via {*}[$sbox getViaXY]] 1
    }
  }
  foreach place [dict keys $places] {
    lassign $place via x y
    set cuts [lmap box [$via getBoxes] {
      if {[[$box getTechLayer] getName] ne "V1"} { continue }
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set x0 [::tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
    set x1 [::tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
    set y0 [::tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
    set y1 [::tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]
    odb::dbSBox_create $swire $m2_layer [expr {$x + $x0 - $cap}] [expr {$y + $y0}] \
      [expr {$x + $x1 + $cap}] [expr {$y + $y1}] STRIPE
    incr capped
  }
}
puts "M2 end caps on $capped rail via arrays"

# ------------------------------------------------------------------------------
# Pin-edge corners of the context-segment macros
# ------------------------------------------------------------------------------

# The context-segment macros u_context.g_segment[1] and [3] have their
# signal pins on the east edge, facing the way-row macro g_way[0] across a
# 12 um channel. Their read data runs to logic between the macro rows, so
# every net of that edge comes round the corner where the pin edge meets
# the central band. The VSS strap of M7 that overhangs the pin edge puts the
# M5 and M6 pads of its stacks 0.13 to 0.26 um inside the edge, and the
# routing stage of every run from S8 to S18 left M6 spacing markers between
# those pads and read-data jogs within 4 um of that corner (S18: rdata[17],
# [59] and [184] of g_segment[1], 0.1 to 3.9 um above its south edge).
# Within 6 um of that corner the stacks whose shapes come within 0.4 um of
# the pin edge are taken out, which leaves M5 and M6 free there for the
# router's jogs. Each M4 stripe keeps its other stacks; trial T13 showed
# that taking out every stack along the edge raises the drop estimate
# (23.6 mV on VSS at g_segment[1]), so the rest of the edge keeps them.
set corner_reach [expr {round(6.0 * $dbu)}]
set corner_band  [expr {round(0.4 * $dbu)}]
set channel      [expr {round(15.0 * $dbu)}]
set die_box      [$block getDieArea]
set die_mid_y    [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
set corners {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} { continue }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} { continue }
  set edge [$box xMax]
  set facing 0
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} { continue }
    set obox [$other getBBox]
    if {[$obox xMin] >= $edge && [$obox xMin] - $edge <= $channel &&
        [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} { set facing 1 }
  }
  if {!$facing} { continue }
  if {[$box yMin] > $die_mid_y} {
    set y0 [$box yMin]
    set y1 [expr {[$box yMin] + $corner_reach}]
  } else {
    set y0 [expr {[$box yMax] - $corner_reach}]
    set y1 [$box yMax]
  }
  lappend corners [list [$inst getName] [expr {$edge - $corner_band}] $y0 $edge $y1 [$box xMin] [$box xMax]]
}
if {[llength $corners] != 2} {
  error "pdn.tcl: [llength $corners] context-segment pin edges face the way row, 2 expected"
}
set pad_limit [expr {round(0.6 * $dbu)}]
foreach corner $corners {
  lassign $corner name cx0 cy0 cx1 cy1 mx0 mx1
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMin] < $mx0 || [$sbox xMax] > $mx1} { continue }
        if {[$sbox xMax] <= $cx0 || [$sbox xMin] >= $cx1 || [$sbox yMax] <= $cy0 || [$sbox yMin] >= $cy1} { continue }
        if {![$sbox isVia]} {
          if {[[$sbox getTechLayer] getName] ni {M5 M6}} { continue }
          if {[$sbox getDX] > $pad_limit || [$sbox getDY] > $pad_limit} { continue }
        }
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  if {$removed == 0} {
    error "pdn.tcl: no supply stack at the pin-edge corner of $name"
  }
  puts [format "Pin-edge corner of %s: %d stack shapes taken out within %.1f um of the corner" \
    $name $removed [expr {double($corner_reach) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# check_power_grid stops the stage on a grid shape or a macro that the
# grid does not reach. The standard cells are not placed yet, so the check
# runs in its floorplanning form here, which leaves out cells that are not
# fixed; the placement stage runs it again in full. A supply pin left off
# its net is counted here.
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne ($type eq "POWER" ? "VDD" : "VSS")} {
            puts "pdn.tcl: [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
            incr loose
        }
    }
}
if {$loose > 0} {
    error "pdn.tcl: $loose supply pins are not on their net"
}

write_db $build_dir/3_pdn.odb
