source flow/setup.tcl
source flow/dft.tcl
load_stage scan
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# PORT REGISTERS
# The registers of the mesh and memory ports take the free sites nearest their pins before placement,
# and stay there, so that the later mesh budgets of the other floorplan revision cost no wire.

# A port's register is the scan flip-flop that its net reaches through at most one small gate: the
# reset gate before an input register, or the inverter after QN at an output.
proc port_register {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 2} {incr depth} {
        set next ""
        set loads 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq ($input ? "D" : "QN")} {
                return $inst
            }
            if {$input && [$iterm isInputSignal]} {
                incr loads
                set next $inst
            }
            if {!$input && [$iterm isOutputSignal]} {
                set next $inst
            }
        }
        if {$next eq "" || ($input && $loads != 1) || [llength [$next getITerms]] > 5} { return "" }
        set net ""
        foreach iterm [$next getITerms] {
            if {$input ? [$iterm isOutputSignal] : [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && ![string match *rst* [[$iterm getNet] getName]]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} { return "" }
    }
    return ""
}

proc taken_spans {} {
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $taken
}

proc free_spot {row target_x width taken} {
    set box [$row getBBox]
    set pitch [$row getSpacing]
    set x1 [$box xMin]
    set x2 [expr {[$box xMax] - $width}]
    if {$x2 < $x1} { return "" }
    set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    set candidates [list $target_x]
    foreach span $spans {
        lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    set best ""
    foreach x $candidates {
        set x [expr {$x1 + int(round(double($x - $x1) / $pitch)) * $pitch}]
        while {$x < $x1} { incr x $pitch }
        if {$x > $x2} continue
        set clear 1
        foreach span $spans {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clear 0; break }
        }
        if {$clear && ($best eq "" || abs($x - $target_x) < abs($best - $target_x))} {
            set best $x
        }
    }
    return $best
}

# Fixes a register on the free sites nearest a point, row by row outwards.
proc fix_register {inst target_x target_y} {
    global rows taken
    set width [[$inst getMaster] getWidth]
    set nearest [lsort -integer -index 0 [lmap row $rows {
        list [expr {abs([[$row getBBox] yMin] - $target_y)}] $row
    }]]
    set best ""
    foreach entry $nearest {
        lassign $entry distance_y row
        if {$best ne "" && $distance_y >= [lindex $best 0]} break
        set x [free_spot $row $target_x $width $taken]
        if {$x eq ""} continue
        set cost [expr {abs($x - $target_x) + $distance_y}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x [[$row getBBox] yMin] [$row getOrient]]
        }
    }
    if {$best eq ""} {
        error "no free site for [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set rows [$block getRows]
set taken [taken_spans]
set placed 0
set without {}
foreach {side patterns} $pin_sides {
    if {$side ni $port_register_sides} continue
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![matches $name $patterns]} continue
        set inst [port_register $bterm]
        if {$inst eq ""} {
            lappend without $name
            continue
        }
        if {[$inst isFixed]} continue
        set pin [$bterm getBBox]
        fix_register $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
        incr placed
    }
}
puts "port registers: $placed placed at their pins; ports without a register of their own: [llength $without]"
puts "  [join $without { }]"

# The data-bank command registers sit at the inner end of the east arm, about as far from the east
# edge, where the pins are now, as from the north edge, where the other revision moves them.
set core [$block getCoreArea]
set arm_x [expr {[$core xMax] - [um $arm_register_reach]}]
set arm_y [expr {([$core yMin] + [$core yMax]) / 2}]
set placed 0
foreach bterm [$block getBTerms] {
    if {![matches [$bterm getName] $arm_register_ports]} continue
    set inst [port_register $bterm]
    if {$inst eq "" || [$inst isFixed]} continue
    fix_register $inst $arm_x $arm_y
    incr placed
}
puts [format "arm registers: %d placed at %.1f, %.1f um" $placed [expr {double($arm_x) / [um 1]}] [expr {double($arm_y) / [um 1]}]]

# PORT BUFFERS
# Every switching port gets a buffer of its own, which placement puts between the pin and its register.
buffer_ports -inputs -outputs

# WAY GROUPS
# The compare and core-valid select of each way group go into the channel between its two macros,
# beside both read ports. A group is the module that holds a tag macro and its core-valid twin.
proc macro_box {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {$channel_regions} {
    set srams [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_cell} continue
        set inst
    }]
    set halo [um $row_halo]
    set grouped 0
    foreach tag $srams {
        set tag_name [$tag getName]
        if {![string match $tag_pattern $tag_name]} continue
        set best ""
        set best_length 0
        foreach valid $srams {
            set valid_name [$valid getName]
            if {[string match $tag_pattern $valid_name]} continue
            set length 0
            while {$length < [string length $tag_name] && [string index $tag_name $length] eq [string index $valid_name $length]} {
                incr length
            }
            if {$length > $best_length} {
                set best $valid
                set best_length $length
            }
        }
        set prefix [string range $tag_name 0 [expr {[string last . [string range $tag_name 0 [expr {$best_length - 1}]]] - 1}]]
        lassign [macro_box $tag] tag_x1 tag_y1 tag_x2 tag_y2
        lassign [macro_box $best] valid_x1 valid_y1 valid_x2 valid_y2
        set x1 [expr {min($tag_x2, $valid_x2) + $halo}]
        set x2 [expr {max($tag_x1, $valid_x1) - $halo}]
        set region [odb::dbRegion_create $block $prefix]
        odb::dbBox_create $region $x1 $tag_y1 $x2 $tag_y2
        set group [odb::dbGroup_create $region $prefix]
        set members 0
        foreach inst [$block getInsts] {
            if {[string first $prefix. [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
                $group addInst $inst
                incr members
            }
        }
        incr grouped $members
        puts [format "way group %s: %d cells in the channel %.2f to %.2f um" $prefix $members \
            [expr {double($x1) / [um 1]}] [expr {double($x2) / [um 1]}]]
    }
}

# ARM JUNCTIONS
# Each LRU macro fills 34 of the 44 um of the middle band where an arm meets the centre column, so the
# traffic between arm and column passes on M1 to M4 only through slots of about 5 um above and below
# it, or over it on M5 to M7. The first global routes had their worst gcells there (117% and 119%). A
# partial blockage keeps cells sparse in the gap to the quads and in these slots, which frees their
# tracks for the wires that cross. The blockages guide global placement only: the taps under them
# would fail the placement check, so they are removed before legalization.
set junctions {}
set core [$block getCoreArea]
set band_low [$core yMin]
set band_high [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} { set band_low [expr {max($band_low, [$box yMax])}] }
    if {[$box yMin] > $middle} { set band_high [expr {min($band_high, [$box yMin])}] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lru_cell} continue
    set box [$inst getBBox]
    set west [expr {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]}]
    set x1 [expr {[$box xMin] - [um [expr {$west ? $lru_gap + $junction_reach : $junction_reach}]]}]
    set x2 [expr {[$box xMax] + [um [expr {$west ? $junction_reach : $lru_gap + $junction_reach}]]}]
    set region [lmap value [list $x1 $band_low $x2 $band_high] { expr {double($value) / [um 1]} }]
    lappend junctions [create_blockage -region $region -max_density $junction_density]
    puts [format "junction at %s: cells at most %d%% in %.1f %.1f %.1f %.1f um" [$inst getName] $junction_density {*}$region]
}

# KEEP-OUT RING
# Wires that pass the monitor keep-out turn at its edges on M2 to M7, and global placement packed cells
# up to the row halo there. A ring of partial blockage keeps cells sparse around it in global placement,
# as at the junctions, so that the turning wires find tracks.
lassign [concat [die_point {*}[lrange $keepout 0 1]] [die_point {*}[lrange $keepout 2 3]]] inner_x1 inner_y1 inner_x2 inner_y2
set outer_x1 [expr {$inner_x1 - $keepout_ring}]
set outer_y1 [expr {$inner_y1 - $keepout_ring}]
set outer_x2 [expr {$inner_x2 + $keepout_ring}]
set outer_y2 [expr {$inner_y2 + $keepout_ring}]
foreach region [list [list $outer_x1 $outer_y1 $outer_x2 $inner_y1] [list $outer_x1 $inner_y2 $outer_x2 $outer_y2] \
        [list $outer_x1 $inner_y1 $inner_x1 $inner_y2] [list $inner_x2 $inner_y1 $outer_x2 $inner_y2]] {
    lappend junctions [create_blockage -region $region -max_density $keepout_ring_density]
}
puts [format "keep-out ring: cells at most %d%% within %.1f um" $keepout_ring_density $keepout_ring]

# GLOBAL PLACEMENT
# The placer's own timing repairs are not kept: they left about 9,000 buffers and inverter pairs that
# the repairs after placement, with legal cells, need only in part.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

foreach blockage $junctions {
    odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
stitch_scan_chains $scan_chains $sync_first_stage

# LEGALIZATION
detailed_placement
check_placement

connect_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage global 1
