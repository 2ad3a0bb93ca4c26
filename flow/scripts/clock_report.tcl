# ------------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew of both clock trees
# ------------------------------------------------------------------------------

# Reads CLOCK_REPORT_INPUT (5_cts.odb unless set) from the results folder,
# with the SPEF of each corner where the final stage wrote them.
set input 5_cts.odb
if {[info exists ::env(CLOCK_REPORT_INPUT)] && $::env(CLOCK_REPORT_INPUT) ne ""} {
    set input $::env(CLOCK_REPORT_INPUT)
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

set corners {SS TT FF}
set limit_ps 25.0

# Port registers within 5% of the core clock's period of the mean arrival
set port_limit_ps [expr {0.05 * [get_property [get_clocks clk] period]}]
set report_dir $build_dir/reports
file mkdir $report_dir
set report_file $report_dir/[file rootname $input]_clocks.rpt

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The final stage extracts one SPEF, which serves every corner.
set spef $build_dir/[file rootname $input].spef
if {[file isfile $spef]} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_arrival.tcl]

# Minimum, mean and maximum arrival over a list of pins
proc spread {pins corner} {
    if {[llength $pins] == 0} { error "clock_report.tcl: no pins to measure" }
    set values {}
    foreach pin $pins { lappend values [rise_arrival $pin $corner] }
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Flops of each clock, macro clock pins, and the flops on port paths
source [file join [file dirname [info script]] port_registers.tcl]
set port_cells [port_cells]

foreach clock {clk axi_clk} {
    set register_pins($clock) {}
    set port_pins($clock) {}
    set macro_pins($clock) {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[string match ICG* [$master getName]]} { continue }
        if {[$master isBlock]} {
            lappend macro_pins($clock) $pin
            continue
        }
        lappend register_pins($clock) $pin
        if {[dict exists $port_cells [[sta::sta_to_db_inst $cell] getName]]} { lappend port_pins($clock) $pin }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set failed 0
set port_failed 0
set lines {}
lappend lines "Clock trees of $input ($parasitics)"
lappend lines "Arrivals in ps at the rising edge, midway between early and late."
lappend lines [format "Port registers within %.2f ps (5%% of %.0f ps) of the mean register arrival." \
    $port_limit_ps [get_property [get_clocks clk] period]]
lappend lines ""
lappend lines [format "%-8s %-6s %-22s %6s %8s %8s %8s %10s" clock corner sinks count min mean max "off mean"]

foreach corner $corners {
    foreach clock {clk axi_clk} {
        lassign [spread $register_pins($clock) $corner] low mean($clock,$corner) high
        lappend lines [format "%-8s %-6s %-22s %6d %8.1f %8.1f %8.1f" \
            $clock $corner "register sinks" [llength $register_pins($clock)] $low $mean($clock,$corner) $high]
        if {[llength $macro_pins($clock)] > 0} {
            lassign [spread $macro_pins($clock) $corner] low middle high
            lappend lines [format "%-8s %-6s %-22s %6d %8.1f %8.1f %8.1f %10.1f" \
                $clock $corner "macro clock pins" [llength $macro_pins($clock)] $low $middle $high \
                [expr {max(abs($low - $mean($clock,$corner)), abs($high - $mean($clock,$corner)))}]]
        }
        if {[llength $port_pins($clock)] > 0} {
            lassign [spread $port_pins($clock) $corner] low middle high
            set off [expr {max(abs($low - $mean($clock,$corner)), abs($high - $mean($clock,$corner)))}]
            set verdict ok
            if {$off > $port_limit_ps} {
                set verdict FAIL
                set port_failed 1
            }
            lappend lines [format "%-8s %-6s %-22s %6d %8.1f %8.1f %8.1f %10.1f  %s" \
                $clock $corner "port registers" [llength $port_pins($clock)] $low $middle $high $off $verdict]
        }
    }
}

lappend lines ""
lappend lines [format "%-6s %12s %12s %12s %8s" corner "clk mean" "axi_clk mean" difference limit]
foreach corner $corners {
    set difference [expr {$mean(axi_clk,$corner) - $mean(clk,$corner)}]
    set verdict ok
    if {abs($difference) > $limit_ps} {
        set verdict FAIL
        set failed 1
    }
    lappend lines [format "%-6s %12.1f %12.1f %12.1f %8.1f  %s" \
        $corner $mean(clk,$corner) $mean(axi_clk,$corner) $difference $limit_ps $verdict]
}

set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "Report: $report_file"

if {$failed} {
    puts "clock_report.tcl: the insertion delays of clk and axi_clk differ by more than $limit_ps ps"
}
if {$port_failed} {
    puts [format "clock_report.tcl: port registers lie more than %.2f ps from the mean arrival" $port_limit_ps]
}
if {$failed || $port_failed} {
    exit 1
}
