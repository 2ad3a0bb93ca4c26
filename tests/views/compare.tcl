# ------------------------------------------------------------------------------
# compare.tcl : model slack against flat slack at every port
# ------------------------------------------------------------------------------

# tclsh compare.tcl WORK CORNER TOLERANCE_PS
lassign $argv work corner tolerance
if {$tolerance eq "" || ![string is double -strict $tolerance]} {
    error "usage: tclsh compare.tcl WORK CORNER TOLERANCE_PS"
}

proc read_table {file} {
    if {![file isfile $file]} {
        puts "compare: FAIL (no $file)"
        exit 1
    }
    set table [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} { continue }
        set fields [split $line "\t"]
        if {[llength $fields] != 3} {
            puts "compare: FAIL (unparsed line in $file: $line)"
            exit 1
        }
        dict set table [lindex $fields 0] [lrange $fields 1 2]
    }
    close $stream
    return $table
}

set flat  [read_table $work/flat_$corner.tsv]
set model [read_table $work/model_$corner.tsv]
if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
    puts "compare: FAIL (the flat and model tables list different ports at $corner)"
    exit 1
}

# Interface of each port, for the summary
proc interface {name} {
    switch -glob -- $name {
        in_*       { return "parser stream" }
        rw_*       { return "rewrite result" }
        rc_*       { return "recirculation request" }
        s_axi_*    { return "AXI4-Lite" }
        scan_*     { return "scan" }
        default    { return "resets" }
    }
}

# Difference model less flat: setup within the tolerance either way, hold
# within it and never above zero, since a model that shows more hold slack
# than the block has would hide a hold miss at the chip. A hundredth of a
# ps is the rounding of the written tables.
set failures {}
set summary [dict create]
set unpaired 0
set untimed 0
dict for {name slacks} $flat {
    set group [interface $name]
    foreach check {setup hold} index {0 1} {
        set flat_slack  [lindex $slacks $index]
        set model_slack [lindex [dict get $model $name] $index]
        if {$flat_slack eq "-" && $model_slack eq "-"} {
            incr untimed
            continue
        }
        if {$flat_slack eq "-" || $model_slack eq "-"} {
            lappend failures "$name $check: flat $flat_slack, model $model_slack (a path on one side only)"
            incr unpaired
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        set key "$group,$check"
        if {![dict exists $summary $key]} {
            dict set summary $key [list 0 $difference $difference $name $name]
        }
        lassign [dict get $summary $key] count low high low_port high_port
        if {$difference < $low}  { set low $difference;  set low_port $name }
        if {$difference > $high} { set high $difference; set high_port $name }
        dict set summary $key [list [incr count] $low $high $low_port $high_port]

        if {$check eq "hold" && $difference > 0.01} {
            lappend failures [format "%s hold: model %.2f ps more optimistic than flat (%.2f, %.2f)" $name $difference $model_slack $flat_slack]
        } elseif {abs($difference) > $tolerance} {
            lappend failures [format "%s %s: model %+.2f ps against flat (%.2f, %.2f)" $name $check $difference $model_slack $flat_slack]
        }
    }
}

puts [format "Model against flat timing at %s (model less flat, ps; tolerance %.1f ps, hold never above 0)" $corner $tolerance]
puts [format "  %-22s %-6s %6s %9s %9s   %s" interface check ports lowest highest "extreme ports"]
foreach group {"parser stream" "rewrite result" "recirculation request" "AXI4-Lite" "resets" "scan"} {
    foreach check {setup hold} {
        if {![dict exists $summary "$group,$check"]} { continue }
        lassign [dict get $summary "$group,$check"] count low high low_port high_port
        puts [format "  %-22s %-6s %6d %+9.2f %+9.2f   %s, %s" $group $check $count $low $high $low_port $high_port]
    }
}
puts "  $untimed port checks without a path in either view, $unpaired with a path in one view only"

if {[llength $failures]} {
    foreach line [lrange $failures 0 19] {
        puts "  $line"
    }
    if {[llength $failures] > 20} {
        puts "  ... [expr {[llength $failures] - 20}] more"
    }
    puts "compare: FAIL at $corner ([llength $failures] port checks outside the bounds)"
    exit 1
}
puts "compare: PASS at $corner"
