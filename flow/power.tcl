source flow/setup.tcl
load_stage floorplan
set block [ord::get_db_block]

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 climb by M5, M6 and M7 straps to the M8 and M9 mesh, whose M9 straps are the
# block's supply pins. The mesh pitch puts a strap of each net over every 19 um channel and the arm.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $strap_m5 width pitch
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset [expr {$pitch / 4}]
lassign $strap_m6 width pitch
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset [expr {$pitch / 4}]
lassign $strap_m7 width pitch
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset [expr {$pitch / 4}]
# The mesh straps lie where the specification puts the supply connection points: VSS on multiples of
# the pitch from the core's corner and VDD half a pitch further.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7, and between M8 and M9, keep the cut spacing of the rule deck only at these pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The memories' supply pins are M4 bars across their whole width; M5 straps cross them.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
lassign $strap_m5 width pitch
add_pdn_stripe -grid memories -layer M5 -width $width -pitch [expr {$pitch / 2}] -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# MESH COVER
# Each channel between two macros needs an M9 strap of both nets, and the middle band an M8 strap of
# both nets, so that no rail runs far from the mesh.
proc strap_spans {net layer} {
    set spans {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $spans
}

proc covered {spans low high axis} {
    foreach span $spans {
        set first [lindex $span $axis]
        set last [lindex $span [expr {$axis + 2}]]
        if {$first >= $low && $last <= $high} { return 1 }
    }
    return 0
}

set gaps {}
set macros [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list $inst [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]
}]]
set channels {}
foreach left $macros {
    foreach right $macros {
        set gap [expr {[lindex $right 1] - [lindex $left 2]}]
        if {[lindex $left 3] == [lindex $right 3] && $gap > [um 1] && $gap < [um 30]} {
            lappend channels [list [lindex $left 2] [lindex $right 1]]
        }
    }
}
set channels [lsort -unique $channels]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set band_low [[$block getCoreArea] yMin]
set band_high [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} { set band_low [expr {max($band_low, [$box yMax])}] }
    if {[$box yMin] > $middle} { set band_high [expr {min($band_high, [$box yMin])}] }
}
foreach net {VDD VSS} {
    set m9 [strap_spans $net M9]
    foreach channel $channels {
        if {![covered $m9 {*}$channel 0]} {
            lappend gaps "$net has no M9 strap over the channel at [lindex $channel 0]"
        }
    }
    set m8 [strap_spans $net M8]
    if {![covered $m8 $band_low $band_high 1]} {
        lappend gaps "$net has no M8 strap over the middle band"
    }
}
if {[llength $gaps]} {
    error "power grid: [join $gaps {; }]"
}
puts "power grid: both nets on M9 over the [llength $channels] channel columns and on M8 over the middle band"

save_stage power
