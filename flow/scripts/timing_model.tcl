# ------------------------------------------------------------------------------
# timing_model.tcl : Liberty model of srp at one corner
# ------------------------------------------------------------------------------

# views.tcl starts three sessions a corner, naming the corner in VIEW_CORNER
# and the step in VIEW_STEP: delays, drivers, then model.
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni {SS TT FF}} {
    error "timing_model.tcl: set VIEW_CORNER to SS, TT or FF"
}
if {![info exists ::env(VIEW_STEP)] || $::env(VIEW_STEP) ni {delays drivers model}} {
    error "timing_model.tcl: set VIEW_STEP to delays, drivers or model"
}
set corner $::env(VIEW_CORNER)
set step   $::env(VIEW_STEP)

set project_dir  [file normalize [file dirname [info script]]/../..]
set build_dir    $project_dir/build/srp
if {[info exists ::env(RESULTS_DIR)]} {
    set build_dir [file normalize $::env(RESULTS_DIR)]
}
set platform_dir $project_dir/build/platform/asap7_m7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set view_dir  $build_dir/views
set work_dir  $view_dir/model_$corner
set lib_dir   $platform_dir/lib/NLDM
set model     $view_dir/srp_$corner.lib
set boundary  $work_dir/boundary.tcl
set sdf       $work_dir/srp_${corner}_derated.sdf
file mkdir $work_dir

# Load axis of the model's clock-to-output tables: the kit's axis with the
# midpoints added, since linear interpolation on the kit's axis alone left
# the delay at the budgets' 4 fF about 1 ps short
set loads {1.44 2.16 2.88 4.32 5.76 8.64 11.52 17.28 23.04 34.56 46.08 69.12 92.16}
set load_template srp_output_load

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140

foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

read_db $build_dir/7_final.odb

# A constraint that names nothing is only a warning to STA and would leave
# its arcs out of the model, so it stops the session.
proc read_constraints {file} {
    tee -variable ::sdc_messages [list read_sdc $file]
    if {[string match "*not found*" $::sdc_messages]} {
        error "timing_model.tcl: $file names an object that is not in the design"
    }
}

# Latest or earliest arrival at a port in ps, from the clock edge at 0
proc arrival {port transition side} {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [expr {1e12 * [$path arrival]}]
}

# The report gives the earliest and the latest capacitance, and the latest
# is the one that write_timing_model gives the model's pins.
proc net_capacitance {name kind} {
    tee -quiet -variable ::net_report [list report_net -digits 5 $name]
    if {![regexp -line "^\\s*$kind capacitance: (\[0-9.eE+\]+)(?:-(\[0-9.eE+\]+))?\\s*\$" $::net_report -> early late]} {
        error "timing_model.tcl: no $kind capacitance of net $name"
    }
    return [expr {$late eq "" ? $early : $late}]
}

set data_inputs [lsearch -all -inline -not -regexp \
                     [lmap port [all_inputs] {get_full_name $port}] {^(axi_)?clk$}]

# ------------------------------------------------------------------------------
# Step delays: derated delays and output tables
# ------------------------------------------------------------------------------

# write_timing_model sets the derates aside while it works, so a model
# written directly is 5% to 10% optimistic against sign-off. The delays of
# the corner are written as SDF instead, derated early and late as the
# constraints say (SRAMs 10%, everything else 5%), and read back in place of
# the derates. Timing checks stay with the Liberty.
#
# STA writes each conditional arc as a COND entry that its SDF reader does
# not match to the Liberty, and it annotates every arc between the two pins
# with the plain entry. The COND entries are therefore left out, unless one
# stands alone between its pins. Flat timing can take a faster conditional
# arc for hold, which the model's hold guard covers.
proc write_cell {output lines macro} {
    set plain [dict create]
    set conditional 0
    foreach line $lines {
        if {[regexp {^\s*\(COND } $line]} {
            set conditional 1
        } elseif {[regexp {^\s*\(IOPATH (\S+) (\S+) } $line -> from to]} {
            if {!$conditional} { dict set plain "$from $to" 1 }
            set conditional 0
        }
    }

    lassign [expr {$macro ? {0.90 1.10} : {0.95 1.05}}] cell_early cell_late
    set conditional 0
    set written [dict create]
    foreach line $lines {
        if {[regexp {^\s*\(COND } $line]} {
            set conditional 1
            continue
        }
        if {[regexp {^(\s*)\((IOPATH|INTERCONNECT) (\S+) (\S+) } $line -> indent kind from to]} {
            set key "$from $to"
            set early 0.95
            set late  1.05
            if {$kind eq "IOPATH"} {
                if {($conditional && [dict exists $plain $key]) || [dict exists $written $key]} {
                    set conditional 0
                    continue
                }
                set conditional 0
                dict set written $key 1
                set early $cell_early
                set late  $cell_late
            }
            set scaled {}
            foreach {match low high} [regexp -all -inline {\(([-0-9.]*)::([-0-9.]*)\)} $line] {
                if {$low eq "" || $high eq ""} {
                    lappend scaled "()"
                } else {
                    lappend scaled [format "(%.4f::%.4f)" [expr {$low * $early}] [expr {$high * $late}]]
                }
            }
            set line "$indent\($kind $from $to [join $scaled { }])"
        }
        puts $output $line
    }
}

proc derate_sdf {source target} {
    set input  [open $source]
    set output [open $target w]
    set cell {}
    set in_cell 0
    set in_checks 0
    set macro 0
    while {[gets $input line] >= 0} {
        if {$in_checks} {
            if {[regexp {^  \)$} $line]} { set in_checks 0 }
            continue
        }
        if {[regexp {^  \(TIMINGCHECK} $line]} {
            set in_checks 1
            continue
        }
        if {[regexp {^ \(CELL$} $line]} {
            set in_cell 1
            set cell [list $line]
            set macro 0
            continue
        }
        if {$in_cell} {
            if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> type]} {
                set macro [string match fakeram* $type]
            }
            lappend cell $line
            if {[regexp {^ \)$} $line]} {
                write_cell $output $cell $macro
                set in_cell 0
            }
            continue
        }
        puts $output $line
    }
    close $input
    close $output
}

# The delays are taken with the driver that the port budgets assume at each
# data input, so that the first cells and wires see its slew.
if {$step eq "delays"} {
    read_constraints $view_dir/srp_delays.sdc
    read_spef $build_dir/7_final.spef

    # Output tables: the latest and earliest arrival at each output, with the
    # derates, for each load of the axis. The model's output pin carries the
    # block's own wire, which the chip's load adds to, so the port's own load
    # is the axis value less that wire. STA keeps the reduced parasitics of a
    # net with its first load, so each new load is followed by the SPEF of
    # the output nets read again.
    set output_names [lmap port [all_outputs] {get_full_name $port}]
    set output_spef $work_dir/outputs.spef
    set input  [open $build_dir/7_final.spef]
    set output [open $output_spef w]
    set indices [dict create]
    set keep 1
    set in_nets 0
    while {[gets $input line] >= 0} {
        if {!$in_nets && [regexp {^(\*\d+) (\S+)$} $line -> index name] && $name in $output_names} {
            dict set indices $index 1
        }
        if {[regexp {^\*D_NET (\S+) } $line -> index]} {
            set in_nets 1
            set keep [dict exists $indices $index]
        }
        if {$keep} {
            puts $output $line
        }
    }
    close $input
    close $output
    if {[dict size $indices] != [llength $output_names]} {
        error "timing_model.tcl: the SPEF names [dict size $indices] of the [llength $output_names] output nets"
    }

    proc load_outputs {loads_by_port} {
        global output_spef
        dict for {name load} $loads_by_port {
            set_load -pin_load $load [get_ports $name]
        }
        read_spef $output_spef
        sta::find_timing_cmd 1
    }

    set own_loads [dict create]
    foreach name $output_names {
        dict set own_loads $name 0.0
    }
    load_outputs $own_loads
    set outputs [dict create]
    foreach name $output_names {
        dict set outputs $name [net_capacitance $name Total]
    }
    set output_tables [dict create]
    foreach load $loads {
        load_outputs [dict map {name own} $outputs {expr {max(0.0, $load - $own)}}]
        foreach name $output_names {
            foreach transition {rise fall} {
                foreach side {max min} {
                    dict lappend output_tables $name,$transition,$side [arrival [get_ports $name] $transition $side]
                }
            }
        }
    }

    # Annotated delays no longer follow the load, and write_timing_model
    # builds its tables on the block's own wire alone, so the outputs carry
    # no load in the SDF.
    load_outputs $own_loads
    write_sdf -no_timestamp -no_version -digits 4 $work_dir/srp_$corner.sdf
    derate_sdf $work_dir/srp_$corner.sdf $sdf

    set input_wires [dict create]
    foreach name $data_inputs {
        dict set input_wires $name [net_capacitance $name Wire]
    }

    set stream [open $boundary w]
    puts $stream [list set output_tables $output_tables]
    puts $stream [list set input_wires $input_wires]
    close $stream
    puts "Derated delays and output tables of $corner: $sdf, $boundary"
    exit
}

# ------------------------------------------------------------------------------
# Step drivers: the budget driver into a lumped pin
# ------------------------------------------------------------------------------

# STA puts a driving cell's delay on the wire from the port, so the SDF's
# wire from each data input carries the budget driver's delay into the
# block's routed net, and the model's constraints count it. The chip times
# its own driver into the model's lumped pin again. That delay, for the
# budget driver and derated as the constraints derate it, is therefore taken
# off the setup and onto the hold constraints, so that the chip's slack with
# that driver equals flat timing. It is measured without the SPEF, with the
# port's wire as a lumped load on its net (STA leaves a pin load on an input
# port out of its driver's load), at one load pin, where no wire delay adds.
source $boundary
if {$step eq "drivers"} {
    set stream [open $view_dir/srp_delays.sdc]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^set_driving_cell } $line]} {
            eval $line
        }
    }
    close $stream
    create_clock -name clk -period 1000 [get_ports clk]
    set_input_delay 0 -clock clk [get_ports $data_inputs]

    set probes [dict create]
    dict for {name wire} $input_wires {
        set_load $wire [get_nets $name]
        foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
            if {[get_property $pin direction] eq "input"} {
                dict set probes $name $pin
                break
            }
        }
    }
    sta::find_timing_cmd 1

    # The model's pin carries one capacitance, the latest, for both sides, so
    # the latest delay stands for the earliest too before the derate.
    set driver_delays [dict create]
    dict for {name pin} $probes {
        foreach transition {rise fall} {
            foreach {side derate} {max 1.05 min 0.95} {
                set delay [get_property $pin arrival_max_$transition]
                if {![string is double -strict $delay]} {
                    error "timing_model.tcl: no driver delay at $name ($transition, $side)"
                }
                dict set driver_delays $name $transition,$side [expr {$derate * $delay}]
            }
        }
    }
    set stream [open $boundary a]
    puts $stream [list set driver_delays $driver_delays]
    close $stream
    puts "Budget driver into the lumped pin at $corner, [dict size $driver_delays] inputs: $boundary"
    exit
}

# ------------------------------------------------------------------------------
# Step model
# ------------------------------------------------------------------------------

# The model's own session has no port drivers, so that no arc counts the
# delay of a driver twice. The SDF has every delay.
read_constraints $view_dir/srp_model.sdc
read_spef $build_dir/7_final.spef

read_sdf $sdf
unset_timing_derate

tee -variable annotation {report_annotated_delay -cell -net -from_in_ports -to_out_ports}
if {![regexp -line {^\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $annotation -> total annotated missing]
    || $total == 0 || $missing != 0} {
    error "timing_model.tcl: some delays of $corner carry no derate:\n$annotation"
}

write_timing_model -library_name srp_$corner -cell_name srp $model

# ------------------------------------------------------------------------------
# Boundary arcs of the model
# ------------------------------------------------------------------------------

# write_timing_model gives each output one clock-to-output arc, from its
# latest path, and a timer would take that for hold too. The arc gets the
# measured latest arrivals, and a copy of it the earliest, so that a timer
# takes the later for setup and the earlier for hold. STA drops a timing
# group that repeats another between the same pins, so the copy carries an
# sdf_cond of its own. Each input's setup and hold constraints take the
# budget driver's delay.
#
# Every hold value also carries a guard of 4 ps, later on the inputs and
# earlier on the outputs. The derated SDF gives each conditional arc of a
# cell its plain arc's delay, and flat timing can take a faster conditional
# arc for hold, by up to 3 ps in the routed run S3.
set hold_guard 4.0

proc replace_values {entry values} {
    regexp {^(\s*values\(")[^"]+("\);.*)$} $entry -> head tail
    return "$head[join [lmap value $values {format %.5f $value}] ,]$tail"
}

set stream [open $model]
set lines [split [read $stream] "\n"]
close $stream

set result {}
set pin ""
set group {}
set depth 0
set outputs_done 0
set inputs_done 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> name]} {
        set pin $name
    }
    if {$depth == 0} {
        if {$pin ne "" && [regexp {^\s*timing\(\) \{} $line]} {
            set group [list $line]
            set depth 1
        } else {
            lappend result $line
        }
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
        continue
    }

    set type ""
    foreach entry $group {
        regexp {^\s*timing_type : (\S+);} $entry -> type
    }
    if {$type in {rising_edge falling_edge}} {
        if {![dict exists $output_tables $pin,rise,max]} {
            error "timing_model.tcl: no measured arrivals at output $pin"
        }
        foreach {side marker} {max "" min earliest_path} {
            set table ""
            foreach entry $group {
                if {$marker ne "" && [regexp {^(\s*)timing_type : } $entry -> indent]} {
                    lappend result "${indent}sdf_cond : \"$marker\";"
                }
                regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $entry -> table
                if {$table in {cell_rise cell_fall}} {
                    if {[regexp {^(\s*)\w+\(\w+\) \{} $entry -> indent]} {
                        set entry "$indent$table\($load_template) \{"
                    } elseif {[regexp {^(\s*)index_1\(} $entry -> indent]} {
                        set entry "${indent}index_1(\"[join $loads {, }]\");"
                    } elseif {[regexp {^\s*values\(} $entry]} {
                        set transition [expr {$table eq "cell_rise" ? "rise" : "fall"}]
                        set values [dict get $output_tables $pin,$transition,$side]
                        if {$side eq "min"} {
                            set values [lmap value $values {expr {$value - $hold_guard}}]
                        }
                        set entry [replace_values $entry $values]
                    }
                }
                lappend result $entry
            }
        }
        incr outputs_done
    } elseif {$type in {setup_rising hold_rising setup_falling hold_falling}} {
        if {![dict exists $driver_delays $pin]} {
            error "timing_model.tcl: no budget driver delay at input $pin"
        }
        set side [expr {[string match setup_* $type] ? "max" : "min"}]
        set constraint ""
        foreach entry $group {
            regexp {^\s*(rise|fall)_constraint\(} $entry -> constraint
            if {$constraint ne "" && [regexp {^\s*values\("([^"]+)"\)} $entry -> value]} {
                set delay [dict get $driver_delays $pin $constraint,$side]
                if {$side eq "max"} {
                    set value [expr {$value - $delay}]
                } else {
                    set value [expr {$value + $delay + $hold_guard}]
                }
                set entry [replace_values $entry [list $value]]
            }
            lappend result $entry
        }
        incr inputs_done
    } else {
        lappend result {*}$group
    }
}

# The first line names the generator, and the library's comment repeats it.
# The output tables' template goes ahead of the first of the library's own.
set generator "srp timing model at $corner, written by flow/scripts/timing_model.tcl"
set stream [open $model w]
puts $stream "/* $generator */"
set template_written 0
foreach line $result {
    if {[regexp {^(\s*comment\s*:\s*)""\s*;} $line -> head]} {
        set line "$head\"$generator\";"
    }
    if {!$template_written && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
        puts $stream "${indent}lu_table_template($load_template) \{"
        puts $stream "${indent}  variable_1 : total_output_net_capacitance;"
        puts $stream "${indent}  index_1(\"[join $loads {, }]\");"
        puts $stream "${indent}\}"
        set template_written 1
    }
    puts $stream $line
}
close $stream
puts "Timing model srp_$corner.lib: $outputs_done clock-to-output arcs measured and doubled, $inputs_done input constraints corrected for the budget driver, hold guard $hold_guard ps"
