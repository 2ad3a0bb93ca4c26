# ------------------------------------------------------------------------------
# mode_constraints.tcl : stand-alone constraints of one mode
# ------------------------------------------------------------------------------

# views.tcl starts one session a mode, naming it in VIEW_MODE.
if {![info exists ::env(VIEW_MODE)] || $::env(VIEW_MODE) ni {func shift}} {
    error "mode_constraints.tcl: set VIEW_MODE to func or shift"
}
set mode $::env(VIEW_MODE)

set project_dir  [file normalize [file dirname [info script]]/../..]
set build_dir    $project_dir/build/srp
if {[info exists ::env(RESULTS_DIR)]} {
    set build_dir [file normalize $::env(RESULTS_DIR)]
}
set platform_dir $project_dir/build/platform/asap7_m7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries, design and parasitics of every corner
# ------------------------------------------------------------------------------

# common.tcl reads the functional constraints, so this session reads the
# design itself. Each budget refers to the register nearest the mean clock
# arrival at every corner, as in the flow's stages.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140

define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

read_db $build_dir/7_final.odb
foreach corner {SS TT FF} {
    read_spef -corner $corner $build_dir/7_final.spef
}

# The budgets refer to the built tree.
set ::clock_tree_built 1

set block [ord::get_db_block]
set view_dir $build_dir/views
set flow_design srp
if {[info exists ::env(FLOW_DESIGN)]} {
    set flow_design $::env(FLOW_DESIGN)
}
set sdc $project_dir/constraints/${flow_design}_$mode.sdc

tee -variable messages [list read_sdc $sdc]
if {[string match "*not found*" $messages]} {
    error "mode_constraints.tcl: constraints/${flow_design}_$mode.sdc names an object that is not in the design"
}

# ------------------------------------------------------------------------------
# Constraints as applied
# ------------------------------------------------------------------------------

# write_sdc resolves every budget against the register nearest the mean
# clock arrival into a plain -reference_pin, so the file needs no script of
# any installed tool.
set written $view_dir/srp_${mode}_written.sdc
write_sdc -no_timestamp $written

set stream [open $written]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
file delete $written

set pins {}
foreach line $lines {
    if {[regexp {^\s*source\M} $line]} {
        error "mode_constraints.tcl: the written constraints source a file: $line"
    }
    if {[regexp {\[get_(cells|nets)\M} $line]} {
        error "mode_constraints.tcl: the written constraints name a cell or a net: $line"
    }
    foreach {match names} [regexp -all -inline {\[get_pins \{([^\}]+)\}\]} $line] {
        lappend pins {*}$names
    }
}

# Every pin named is a pin of a leaf instance of the block. The database
# keeps the brackets of an instance name escaped.
foreach name [lsort -unique $pins] {
    if {![regexp {^(.+)/([^/]+)$} $name -> instance_name pin_name]} {
        error "mode_constraints.tcl: $name is not an instance pin"
    }
    set instance [$block findInst [string map {[ \\[ ] \\]} $instance_name]]
    if {$instance eq "NULL" || [$instance findITerm $pin_name] eq "NULL"} {
        error "mode_constraints.tcl: $name is not a pin of a leaf instance"
    }
}

set stream [open $view_dir/srp_$mode.sdc w]
puts $stream "# srp_$mode.sdc: constraints/${flow_design}_$mode.sdc as applied to the routed srp, written by flow/scripts/mode_constraints.tcl"
puts $stream [join $lines "\n"]
close $stream
puts "Constraints of mode $mode: $view_dir/srp_$mode.sdc, [llength $lines] lines, [llength [lsort -unique $pins]] leaf pins named"
