# ------------------------------------------------------------------------------
# ir_estimate.tcl : early static drop from the package bumps
# ------------------------------------------------------------------------------

set input 3_pdn.odb
source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/ir
file mkdir $report_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell positions
# ------------------------------------------------------------------------------

# The grid is judged before placement, so the cells are spread by a quick
# placement in this session only, which is not saved. Their pins must sit
# on the rails to draw current from them.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
  puts "Placing $unplaced cells for the estimate only"
  global_placement -skip_io -density 0.60
  detailed_placement
}

# ------------------------------------------------------------------------------
# Supply, power and bumps
# ------------------------------------------------------------------------------

set supply      0.70
set limit_pct   3.0

# Power of each macro type from the design's limits file, in W
set limits_file $project_dir/signoff/$flow_design.limits.toml
set stream [open $limits_file]
set limits_text [read $stream]
close $stream
if {![regexp -line {^macro_mw\s*=\s*\{(.*)\}} $limits_text -> macro_entries]} {
  error "ir_estimate.tcl: no macro_mw in $limits_file"
}
set macro_power [dict create]
foreach entry [split $macro_entries ,] {
  if {![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> name milliwatts]} {
    error "ir_estimate.tcl: cannot read macro power entry '$entry' in $limits_file"
  }
  dict set macro_power $name [expr {$milliwatts / 1000.0}]
}

# Typical corner, as sign-off takes it for power
set corner TT
set scene  [sta::find_scene $corner]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# PSM adds a power set for an instance to the one that STA gives it. Each
# macro is therefore set to the specification's figure, which comes on top of
# its Liberty power as in sign-off. The cells' total at the default activity
# is spread over them by area, so each cell is set to its share less its
# own. Before buffering, a few drivers of long nets take up to a hundred
# times the mean, and such a cell would otherwise stand for the grid's
# worst point.
set macro_count 0
set macro_total 0.0
set cell_total  0.0
set cell_area   0.0
set cells       {}
foreach inst [$block getInsts] {
  set master   [$inst getMaster]
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} { error "ir_estimate.tcl: no timing instance for [$inst getName]" }
  set power [lindex [sta::instance_power $sta_inst $scene] 3]
  if {[$master isBlock]} {
    if {![dict exists $macro_power [$master getName]]} {
      error "ir_estimate.tcl: no power for macro [$master getName] in $limits_file"
    }
    set power_set [dict get $macro_power [$master getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power $power_set -corner $corner
    set macro_total [expr {$macro_total + $power + $power_set}]
    incr macro_count
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_total [expr {$cell_total + $power}]
    set cell_area  [expr {$cell_area + $area}]
    lappend cells $inst $area $power
  }
}
foreach {inst area power} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_total * $area / $cell_area - $power}] -corner $corner
}

set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# A bump feeds the M7 straps of its net under its pad, half the pitch wide.
# Each strap is fed at one point, at the bump's height or at the strap's
# nearest end where it stops short, as the sign-off sources are written.
set pad_half 10.0

# ------------------------------------------------------------------------------
# Drop per rail
# ------------------------------------------------------------------------------

set limit [expr {$supply * $limit_pct / 100}]
set summary {}
set feed_points [dict create]
foreach net_name {VDD VSS} {
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} { continue }
      lappend straps [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {double([$box getDX]) / $dbu}] \
                           [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set sources [open $report_dir/$net_name.vsrc w]
  set points 0
  foreach bump [bumps $net_name $width $height] {
    lassign $bump bump_x bump_y
    set found 0
    foreach strap $straps {
      lassign $strap x strap_width y0 y1
      if {abs($x - $bump_x) > $pad_half} { continue }
      if {$y1 < $bump_y - $pad_half || $y0 > $bump_y + $pad_half} { continue }
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x [expr {min(max($bump_y, $y0), $y1)}] $strap_width $voltage]
      incr found
    }
    if {$found == 0} { error "ir_estimate.tcl: no $net_name strap under the bump at $bump_x $bump_y" }
    incr points $found
  }
  close $sources
  dict set feed_points $net_name $points

  analyze_power_grid -net $net_name -corner $corner \
    -vsrc $report_dir/$net_name.vsrc \
    -voltage_file $report_dir/$net_name.voltage.csv

  # Worst pin of any cell, and worst pin of a macro
  set worst 0.0
  set worst_at ""
  set macro_worst 0.0
  set macro_at ""
  set stream [open $report_dir/$net_name.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set value [lindex $fields end]
    if {![string is double -strict $value]} {
      error "ir_estimate.tcl: unreadable line in $net_name.voltage.csv: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $value : $value}]
    set name [lindex $fields 0]
    if {$drop > $worst} {
      set worst $drop
      set worst_at $name
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock] && $drop > $macro_worst} {
      set macro_worst $drop
      set macro_at $name
    }
  }
  close $stream
  if {$worst_at eq ""} {
    error "ir_estimate.tcl: no pin voltages for $net_name"
  }
  lappend summary [format "  %-4s worst %5.1f mV at %s" $net_name [expr {1000 * $worst}] $worst_at]
  lappend summary [format "  %-4s macro %5.1f mV at %s" $net_name [expr {1000 * $macro_worst}] $macro_at]
  lappend summary [format "  %-4s %s" $net_name [expr {$worst <= $limit ? "within the limit" : "OVER the limit"}]]
}

# A drop over the limit is reported here and left to sign-off, so the
# stage stops only when the estimate cannot run.
puts [format "Static drop estimate at %s against %.1f mV (%.0f %% of %.2f V)" $corner [expr {1000 * $limit}] $limit_pct $supply]
puts [join $summary "\n"]
puts [format "  %d VDD and %d VSS bumps on a %.0f um pitch, fed at %d and %d points on the straps" \
  [llength [bumps VDD $width $height]] [llength [bumps VSS $width $height]] $bump_pitch \
  [dict get $feed_points VDD] [dict get $feed_points VSS]]
set macro_figures [lsort -unique -real [lmap power [dict values $macro_power] { expr {1000 * $power} }]]
puts [format "  %d macros at %.1f mW in all, Liberty power plus %s mW each; cells %.1f mW spread by area" \
  $macro_count [expr {1000 * $macro_total}] [join $macro_figures " or "] [expr {1000 * $cell_total}]]
