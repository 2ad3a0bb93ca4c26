# ------------------------------------------------------------------------------
# views.tcl : abstract, timing models and constraints of srp
# ------------------------------------------------------------------------------

set script_dir   [file dirname [file normalize [info script]]]
set project_dir  [file normalize $script_dir/../..]
set build_dir    $project_dir/build/srp
if {[info exists ::env(RESULTS_DIR)]} {
    set build_dir [file normalize $::env(RESULTS_DIR)]
}
set view_dir $build_dir/views
file mkdir $view_dir

foreach name {7_final.odb 7_final.sdc 7_final.spef} {
    if {![file isfile $build_dir/$name]} {
        error "views.tcl: no $build_dir/$name (make final)"
    }
}

read_db $build_dir/7_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

set openroad [auto_execok openroad]
if {$openroad eq ""} {
    error "views.tcl: openroad is not on the PATH"
}
proc session {script args} {
    global openroad
    exec env {*}$args $openroad -no_init -no_splash -exit -threads [ord::thread_count] \
        $script >@ stdout 2>@ stderr
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is blocked whole, so the chip routes over
# the block on no layer of the seven-layer stack. The writer also blocks the
# Vt implant layers, which no router reads, and those are left out so that
# the abstract names M1 to M7 only.
set metal_layers {M1 M2 M3 M4 M5 M6 M7}
set lef $view_dir/srp.lef
write_abstract_lef -bloat_occupied_layers $view_dir/srp_abstract.lef

set stream [open $view_dir/srp_abstract.lef]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set stream [open $lef w]
puts $stream "# srp.lef: abstract of srp on the seven-layer stack, written by flow/scripts/views.tcl"
set in_obstruction 0
set keep 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set keep [expr {$layer in $metal_layers}]
    }
    if {$keep} {
        puts $stream $line
    }
}
close $stream
file delete $view_dir/srp_abstract.lef

# Read back: pins with their layers and rectangles, obstructions by layer
set pin_layers [dict create]
set pin_boxes  [dict create]
set obstructions [dict create]
set all_layers {}
set pin ""
set in_obstruction 0
set layer ""
set stream [open $lef]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*PIN (\S+)$} $line -> name]} {
        set pin $name
        dict set pin_layers $pin {}
        dict set pin_boxes $pin {}
    } elseif {$pin ne "" && [regexp {^\s*END (\S+)$} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    }
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend all_layers $layer
        if {$pin ne ""} { dict lappend pin_layers $pin $layer }
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        if {$pin ne ""} {
            dict lappend pin_boxes $pin [list $layer $x0 $y0 $x1 $y1]
        } elseif {$in_obstruction} {
            dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
        }
    }
}
close $stream

# Each port must come out as a pin with every shape that it was placed with.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pin_layers $name]} {
        error "views.tcl: port $name is not a pin of the abstract"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni [dict get $pin_layers $name]} {
                error "views.tcl: pin $name lost its $layer shape in the abstract"
            }
        }
    }
}

foreach layer [lsort -unique $all_layers] {
    if {$layer ni $metal_layers} {
        error "views.tcl: the abstract names $layer, outside M1 to M7"
    }
}

# Obstructions cover the whole block on every layer.
foreach layer $metal_layers {
    set whole 0
    if {[dict exists $obstructions $layer]} {
        foreach box [dict get $obstructions $layer] {
            lassign $box x0 y0 x1 y1
            if {$x0 <= 0 && $y0 <= 0 && abs($x1 - $width) < 1e-3 && abs($y1 - $height) < 1e-3} {
                set whole 1
            }
        }
    }
    if {!$whole} {
        error "views.tcl: the abstract does not block the whole of $layer"
    }
}

# Signal pins stand on the die edge of their interface, on the layers of
# that edge: M4 and M6 run east to west, M5 and M7 north to south. The
# supplies are the M7 straps.
proc edge_of {name} {
    switch -glob -- $name {
        in_*    { return west }
        rw_*    -
        rc_*    { return east }
        s_axi_* { return south }
        VDD     -
        VSS     { return supply }
        default { return north }
    }
}
set edge_layers {west {M4 M6} east {M4 M6} south {M5 M7} north {M5 M7} supply {M7}}
set edge_counts [dict create]
set layer_counts [dict create]
dict for {pin boxes} $pin_boxes {
    set edge [edge_of $pin]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ni [dict get $edge_layers $edge]} {
            error "views.tcl: pin $pin is on $layer, which is not a layer of its $edge edge"
        }
        set touches [dict create \
            west  [expr {$x0 <= 0}] \
            east  [expr {abs($x1 - $width) < 1e-3}] \
            south [expr {$y0 <= 0}] \
            north [expr {abs($y1 - $height) < 1e-3}] \
            supply 1]
        if {![dict get $touches $edge]} {
            error "views.tcl: pin $pin has a shape off its $edge edge ($x0 $y0 $x1 $y1)"
        }
        dict incr layer_counts $layer
    }
    dict incr edge_counts $edge
}

puts "Abstract $lef"
puts [format "  size               %8.3f x %.3f um" $width $height]
puts [format "  pins               %8d" [dict size $pin_layers]]
foreach edge {west east south north supply} {
    if {[dict exists $edge_counts $edge]} {
        puts [format "  pins on %-10s %8d" $edge [dict get $edge_counts $edge]]
    }
}
foreach layer $metal_layers {
    if {[dict exists $layer_counts $layer]} {
        puts [format "  pin shapes on %-4s %8d" $layer [dict get $layer_counts $layer]]
    }
}
puts "  obstructions       [join $metal_layers {, }], whole block"

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

foreach mode {func shift} {
    file delete $view_dir/srp_$mode.sdc
    session $script_dir/mode_constraints.tcl VIEW_MODE=$mode RESULTS_DIR=$build_dir
    if {![file isfile $view_dir/srp_$mode.sdc]} {
        error "views.tcl: no constraints for mode $mode"
    }
}

# ------------------------------------------------------------------------------
# Model constraints
# ------------------------------------------------------------------------------

# The models start from the functional constraints as applied. The delays
# are taken with the budgets' driver on each data input and none on the
# clock ports (srp_delays.sdc), because write_timing_model would count a
# clock port's driving cell into every arc while the chip builds its own
# tree to that pin. The model is written with no driver at all
# (srp_model.sdc), and timing_model.tcl settles the data inputs' driver.
set stream [open $view_dir/srp_func.sdc]
set lines [split [read $stream] "\n"]
close $stream

set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} {
        lappend clock_ports $port
    }
}
if {[lsort $clock_ports] ne {axi_clk clk}} {
    error "views.tcl: srp_func.sdc creates clocks on $clock_ports, not on clk and axi_clk"
}

set delays_sdc [open $view_dir/srp_delays.sdc w]
set model_sdc  [open $view_dir/srp_model.sdc w]
set dropped 0
foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
        if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port] || $port ni $clock_ports} {
            puts $delays_sdc $line
        }
        continue
    }
    puts $delays_sdc $line
    puts $model_sdc $line
}
close $delays_sdc
close $model_sdc
puts "Model constraints: driving cells left out on [join $clock_ports {, }] (srp_delays.sdc), all $dropped left out (srp_model.sdc)"

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# With several corners loaded, write_timing_model can give the fast model
# the slow corner's delays, so each corner runs in sessions of its own.
# timing_model.tcl gives the steps.
foreach corner {SS TT FF} {
    file delete $view_dir/srp_$corner.lib
    foreach step {delays drivers model} {
        session $script_dir/timing_model.tcl VIEW_CORNER=$corner VIEW_STEP=$step RESULTS_DIR=$build_dir
    }
    if {![file isfile $view_dir/srp_$corner.lib]} {
        error "views.tcl: no timing model for $corner"
    }
}
