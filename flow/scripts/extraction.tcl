# ------------------------------------------------------------------------------
# extraction.tcl : parasitic extraction as sign-off reads it
# ------------------------------------------------------------------------------

# Sign-off extracts the final database with the kit's own extraction rules,
# which describe the nine-metal stack. The derived platform's copy of the
# rules (flow/setup/derive_platform.tcl) has the sections of M8 and M9 taken
# out, and on run S11's final database it read 97.5 pF of signal wire
# capacitance with the routing stage's technology and 105.5 pF with the
# platform's technology (Pad above M7), where the kit's rules and sign-off
# read 101.2 pF with either. The ECO then repaired against 3.7% too little
# capacitance and the final stage reported against 4.3% too much (S11: ECO
# +8.0 ps, final stage -26.5 ps). Every extraction of the flow therefore
# reads the kit's rules, from KIT_DIR as the Makefile passes it.
set ::extraction_script_dir [file dirname [file normalize [info script]]]

proc extraction_rules {} {
    if {![info exists ::env(KIT_DIR)]} {
        error "extraction.tcl: KIT_DIR is not set (the Makefile passes the kit's platform folder)"
    }
    set rules $::env(KIT_DIR)/rcx_patterns.rules
    if {![file isfile $rules]} { error "extraction.tcl: no extraction rules at $rules" }
    return $rules
}

# The technology decides the split of each net's capacitance too. The
# routing stage's copy of the technology leaves out the Pad layer above M7
# (route_input.tcl), and a database read with it extracts otherwise than
# the same wires read with the platform's technology, as the final stage and
# sign-off read them: in trial T16 on run S14's routed ECO result, an
# extraction of the database read 6.9 ps of setup slack at SS after the
# threshold swaps, one of its DEF read with the routing technology 6.9 ps
# too, and one of the DEF read with the platform's technology 1.8 ps, the
# final stage's and sign-off's figure (total signal capacitance 101.26 and
# 101.22 pF). A stage that holds the routing technology therefore extracts
# through extract_def_to_spef.

# Extracts the design in this session and writes the SPEF. Extraction
# orders every wire again and drops the router's patches, so a database
# that is to be kept is written before.
proc extract_to_spef {spef} {
    file delete $spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [extraction_rules]
    write_spef $spef
    if {![file isfile $spef]} { error "extraction.tcl: extraction wrote no SPEF at $spef" }
}

# Extracts a DEF in the results folder in a session of its own, which reads
# it with the platform's technology (extract_def.tcl), and writes the SPEF.
# Net names are the DEF's, which are the database's.
proc extract_def_to_spef {def spef} {
    file delete $spef
    set openroad [auto_execok openroad]
    if {$openroad eq ""} { error "extraction.tcl: openroad is not on the PATH" }
    set script [file join $::extraction_script_dir extract_def.tcl]
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $openroad -no_init -no_splash -exit \
        -threads [ord::thread_count] $script >@ stdout 2>@ stderr
    if {![file isfile $spef]} { error "extraction.tcl: the extraction of $def wrote no SPEF at $spef" }
}

# Reads a SPEF for every corner and then the constraints again. The port
# budgets refer to the register nearest the mean clock arrival
# (at_mean_arrival), which the constraints pick when they are read, from the
# parasitics loaded then; a stage reads them before any SPEF. On run S16's
# final database the final stage timed in_valid into the chip enable of
# u_context.g_segment[2] from a register at 500.6 ps, +16.6 ps, and
# sign-off from one at 519.6 ps, -2.4 ps; read again after the SPEF, the
# constraints took a register at 519.8 ps and the path read -2.6 ps
# (trial T19).
proc read_parasitics {spef} {
    global func_sdc
    foreach corner {SS TT FF} {
        read_spef -corner $corner $spef
    }
    tee -variable messages [list read_sdc $func_sdc]
    if {[string match "*not found*" $messages]} {
        error "extraction.tcl: the constraints name an object that is not in the design"
    }
    set_propagated_clock [all_clocks]
}

