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
proc extraction_rules {} {
    if {![info exists ::env(KIT_DIR)]} {
        error "extraction.tcl: KIT_DIR is not set (the Makefile passes the kit's platform folder)"
    }
    set rules $::env(KIT_DIR)/rcx_patterns.rules
    if {![file isfile $rules]} { error "extraction.tcl: no extraction rules at $rules" }
    return $rules
}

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
