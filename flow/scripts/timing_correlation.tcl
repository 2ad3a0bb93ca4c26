# ------------------------------------------------------------------------------
# timing_correlation.tcl : estimated against extracted wires on worst paths
# ------------------------------------------------------------------------------

# CORRELATION_INPUT names a routed database in the results folder,
# CORRELATION_SPEF its SS parasitics and CORRELATION_OUT the table written.
set ::clock_tree_built 1
set input $::env(CORRELATION_INPUT)
source [file join [file dirname [info script]] common.tcl]
set spef $::env(CORRELATION_SPEF)
set out  $::env(CORRELATION_OUT)
set_propagated_clock [all_clocks]
read_spef -corner SS $spef

set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set records {}
set rank 0
foreach path $paths {
    incr rank
    set slack [get_property $path slack]
    set points [get_property $path points]
    set pins {}
    foreach point $points { lappend pins [get_property $point pin] }
    lappend records [list $rank $slack $pins]
}

proc stage_rows {records tag} {
    set rows {}
    foreach record $records {
        lassign $record rank slack pins
        set through {}
        foreach pin [lrange $pins 1 end-1] { lappend through -through $pin }
        set path [lindex [find_timing_paths -path_delay max -scenes SS -from [lindex $pins 0] {*}$through -to [lindex $pins end]] 0]
        if {$path eq "" || $path eq "NULL"} {
            puts "correlation: no path for rank $rank under $tag"
            continue
        }
        set slack [get_property $path slack]
        set point_pins {}
        set point_arrivals {}
        foreach point [get_property $path points] {
            lappend point_pins [get_property $point pin]
            lappend point_arrivals [get_property $point arrival]
        }
        set command [list report_checks -path_delay max -scenes SS -from [lindex $pins 0] {*}$through -to [lindex $pins end] -fields {cap slew fanout} -digits 3]
        tee -quiet -variable text $command
        set caps [dict create]
        set slews [dict create]
        foreach line [split $text "\n"] {
            if {[regexp {^\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+)} $line -> cap slew pin]} {
                dict set caps $pin $cap
            }
            if {[regexp {^\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+)} $line -> slew pin]} {
                dict set slews $pin $slew
            }
        }
        for {set i 0} {$i < [llength $point_pins] - 1} {incr i} {
            set from [lindex $point_pins $i]
            set to   [lindex $point_pins [expr {$i + 1}]]
            set from_name [get_full_name $from]
            set to_name   [get_full_name $to]
            set net [get_nets -of_objects $to]
            if {$net eq "" || $net eq "NULL"} { continue }
            set net_name [get_full_name $net]
            set driver_net [get_nets -quiet -of_objects $from]
            if {$driver_net eq "" || $driver_net eq "NULL" || [get_full_name $driver_net] ne $net_name} { continue }
            set delay [expr {[lindex $point_arrivals [expr {$i + 1}]] - [lindex $point_arrivals $i]}]
            set load -1
            if {[dict exists $caps $from_name]} { set load [dict get $caps $from_name] }
            set slew -1
            if {[dict exists $slews $to_name]} { set slew [dict get $slews $to_name] }
            lappend rows [list $tag $rank [format %.1f $slack] $net_name $from_name $to_name [format %.1f $delay] $slew $load]
        }
    }
    return $rows
}

set rows [stage_rows $records extracted]
estimate_parasitics -placement
set rows [concat $rows [stage_rows $records placement]]
set stream [open $out w]
puts $stream "parasitics\trank\tslack_ps\tnet\tdriver\tload\twire_delay_ps\tload_slew_ps\tload_fF"
foreach row $rows { puts $stream [join $row "\t"] }
close $stream
puts "correlation: [llength $rows] rows in $out"
