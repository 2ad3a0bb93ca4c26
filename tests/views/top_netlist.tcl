# ------------------------------------------------------------------------------
# top_netlist.tcl : test top around srp for the model check
# ------------------------------------------------------------------------------

# tclsh top_netlist.tcl BLOCK_NETLIST TOP_NETLIST
lassign $argv block_netlist top_netlist
if {$top_netlist eq ""} {
    error "usage: tclsh top_netlist.tcl BLOCK_NETLIST TOP_NETLIST"
}

# Ports of srp from the module header of the routed netlist
set stream [open $block_netlist]
set ports {}
set in_module 0
while {[gets $stream line] >= 0} {
    if {[regexp {^module srp\M} $line]} {
        set in_module 1
        continue
    }
    if {!$in_module} { continue }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
        lappend ports [list $name $direction $msb $lsb]
    } elseif {[regexp {^\s*(wire|[A-Za-z]\w*_ASAP7|endmodule)} $line]} {
        break
    }
}
close $stream
if {[llength $ports] == 0} {
    error "top_netlist.tcl: no ports of module srp in $block_netlist"
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The top's ports meet the block's pins one to one. Their drivers and loads
# are constraints, as in the block's own sessions.
set header   {}
set wires    {}
set bindings {}
foreach port $ports {
    lassign $port name direction msb lsb
    set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
    lappend header $name
    lappend wires "  $direction ${range}$name;"
    lappend bindings "    .$name\($name)"
}

set stream [open $top_netlist w]
puts $stream "module srp_top ([join $header {, }]);"
puts $stream [join $wires "\n"]
puts $stream ""
puts $stream "  srp u_srp ("
puts $stream [join $bindings ",\n"]
puts $stream "  );"
puts $stream "endmodule"
close $stream

puts "top_netlist: [llength $ports] ports of srp, $top_netlist"
