read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Every layer that the block uses is closed over the whole die, and the pins stay open. The supply pins
# and the keep-out are cut out afterwards, from the shapes listed below.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)

# KEEP-OUT
# The keep-out is the floorplan's one hard placement blockage.
set keepout {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepout] != 1} {
    error "expected one hard placement blockage as the keep-out, found [llength $keepout]"
}
lassign [lindex $keepout 0] keepout_x1 keepout_y1 keepout_x2 keepout_y2

# No cell in it
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $keepout_x2 && [$box xMax] > $keepout_x1
        && [$box yMin] < $keepout_y2 && [$box yMax] > $keepout_y1} {
        error "instance [$inst getName] lies in the keep-out"
    }
}

# SHAPES OVER THE KEEP-OUT
# Each metal shape that reaches into the keep-out is listed clipped to it, in microns from the die's
# corner, and the abstract closes only these over it.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set listing [open $::env(HANDOFF_KEEPOUT) w]

proc write_box {name x1 y1 x2 y2} {
    global dbu die listing
    set origin [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]]
    puts $listing [list $name {*}[lmap value [list $x1 $y1 $x2 $y2] offset $origin {
        format %.4f [expr {double($value - $offset) / $dbu}]
    }]]
}

proc clip {layer x1 y1 x2 y2} {
    global keepout_x1 keepout_y1 keepout_x2 keepout_y2
    if {[$layer getType] ne "ROUTING"} return
    set x1 [expr {max($x1, $keepout_x1)}]
    set y1 [expr {max($y1, $keepout_y1)}]
    set x2 [expr {min($x2, $keepout_x2)}]
    set y2 [expr {min($y2, $keepout_y2)}]
    if {$x1 < $x2 && $y1 < $y2} {
        write_box [$layer getName] $x1 $y1 $x2 $y2
    }
}

write_box keepout $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2

# Supply straps and their vias, then signal wires
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    clip [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            } else {
                clip [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bounds [$wire getBBox]
    if {[$bounds xMin] >= $keepout_x2 || [$bounds xMax] <= $keepout_x1 || [$bounds yMin] >= $keepout_y2
        || [$bounds yMax] <= $keepout_y1} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            clip [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            continue
        }
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
            clip [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
}

# Pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            clip [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
close $listing
