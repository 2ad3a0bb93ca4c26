# ------------------------------------------------------------------------------
# shapes.tcl : list the routed shapes of a database
# ------------------------------------------------------------------------------

# Writes one line a shape to $::env(SHAPES): kind, layer and box in database
# units. Kinds are wire (a path segment), patch (a router patch), via (one
# box of a via, cut or metal), grid and grid_via (supply nets), and pin
# (a block pin). The first line gives the database units per micron.

read_db $::env(ODB)
set block [ord::get_db_block]
set output [open $::env(SHAPES) w]
puts $output "dbu\t[$block getDbUnitsPerMicron]"

proc put {kind layer box} {
    puts $::output "$kind\t$layer\t[join $box \t]"
}

proc via_boxes {kind via x y} {
    foreach box [$via getBoxes] {
        put $kind [[$box getTechLayer] getName] \
            [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
}

# ------------------------------------------------------------------------------
# Signal wires
# ------------------------------------------------------------------------------

# The decoder gives patches and vias with their point, and the path iterator
# gives each segment as the database draws it, extensions included.
set decoder [odb::dbWireDecoder]
set paths   [odb::dbWirePathItr]
set path    [odb::dbWirePath]
set piece   [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }

    $decoder begin $wire
    set x 0
    set y 0
    set patches {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            via_boxes via [$decoder getVia] $x $y
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            via_boxes via [$decoder getTechVia] $x $y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lappend patches [list [[$decoder getLayer] getName] $x $y]
        }
    }

    # The decoder keeps a patch's offsets from Tcl, so they are read from
    # the wire's own stream, in which a patch is opcode 14 and its four
    # offsets.
    if {[llength $patches] > 0} {
        set offsets {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 0x1f) == 14} {
                lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
            }
        }
        if {[llength $offsets] != [llength $patches]} {
            error "shapes.tcl: [$net getName] has [llength $patches] patches but [llength $offsets] in its stream"
        }
        foreach patch $patches offset $offsets {
            lassign $patch layer x y
            lassign $offset x1 y1 x2 y2
            put patch $layer [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }

    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} { continue }
            put wire [[$piece cget -layer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# ------------------------------------------------------------------------------
# Supply wires
# ------------------------------------------------------------------------------

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                via_boxes grid_via $via $x $y
            } else {
                put grid [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Block pins
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            put pin [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

close $output
