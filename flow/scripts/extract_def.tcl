# ------------------------------------------------------------------------------
# extract_def.tcl : extraction of a DEF read with the platform's technology
# ------------------------------------------------------------------------------

# Started by extract_def_to_spef (extraction.tcl) with EXTRACT_DEF, a DEF in
# the results folder, and EXTRACT_SPEF, the SPEF to write. The DEF is read
# with the platform's technology, as the final stage reads its own.
foreach name {EXTRACT_DEF EXTRACT_SPEF} {
    if {![info exists ::env($name)]} { error "extract_def.tcl: $name is not set" }
}
set ::clock_tree_built 1
set ::def_full_tech 1
set input [file tail $::env(EXTRACT_DEF)]
source [file join [file dirname [info script]] common.tcl]
if {[file normalize $build_dir/$input] ne [file normalize $::env(EXTRACT_DEF)]} {
    error "extract_def.tcl: $::env(EXTRACT_DEF) is not in the results folder $build_dir"
}
source [file join [file dirname [info script]] extraction.tcl]
extract_to_spef $::env(EXTRACT_SPEF)
