source flow/setup.tcl
read_libraries 1
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set level $::env(ECO_LEVEL)
set final_dir $::env(FINAL_DIR)
set report_dir $report_dir/revision
file mkdir $report_dir $final_dir
set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Timing, limits and the port paths of the revision on freshly extracted wires.
proc report_revision {name} {
    set spef $::report_dir/$name.spef
    extract_parasitics {*}$::extraction
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    set mesh_in [get_ports -filter "direction == input" {req_* rsp_* inv_* ack_*}]
    set mesh_out [get_ports -filter "direction == output" {req_* rsp_* inv_* ack_*}]
    set bank_out [get_ports {dbk_*}]
    set channel [open $::report_dir/$name.rpt w]
    foreach corner {ss ff} {
        foreach side {max min} {
            foreach {label ends} [list "mesh inputs" [list -from $mesh_in] "mesh outputs" [list -to $mesh_out] \
                                      "data-bank outputs" [list -to $bank_out]] {
                set path [lindex [find_timing_paths -sort_by_slack -scene $corner -path_delay $side {*}$ends] 0]
                set line [format "%s %s %s %s: %.1f ps at %s" $name $corner $side $label \
                    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
                puts $line
                puts $channel $line
            }
        }
    }
    puts $channel [format "%s worst setup %.1f ps, hold %.1f ps" $name [sta::worst_slack -max] [sta::worst_slack -min]]
    close $channel
    with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set over [regexp -all -line {\(VIOLATED\)} $limits]
    puts "$name: $over slew, capacitance or fanout violations"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    return $over
}

# BASE SNAPSHOT
# Master, place and orientation of every instance, to count what the revision adds and moves.
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
report_revision base

# DATA-BANK PINS
# The data bank's pin order, west to east, is the valid bit and then the command from its top bit down.
set bank_pins {dbk_cmd_valid}
set bits {}
foreach bterm [$block getBTerms] {
    if {[regexp {^dbk_cmd_data\[(\d+)\]$} [$bterm getName] -> bit]} {
        lappend bits $bit
    }
}
foreach bit [lsort -integer -decreasing $bits] {
    lappend bank_pins "dbk_cmd_data\[$bit\]"
}

# The pins take the layer and shape of the clock pin, which sits on the north edge, and a pitch of two
# tracks, as the other north pins have. They start one micron east of the centre column, whose edge is
# the west edge of bank 1's quads.
set clock_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set pin_layer [[$clock_box getTechLayer] getName]
set pin_width [expr {[$clock_box getDX]}]
set pin_height [expr {[$clock_box getDY]}]
set column_east {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    if {![regexp $bank_pattern [$inst getName] -> bank] || $bank != 1} continue
    set x [[$inst getBBox] xMin]
    if {$column_east eq "" || $x < $column_east} {
        set column_east $x
    }
}
set die [$block getDieArea]
set tracks [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridX]
set start [expr {$column_east + [um 1.0]}]
set first [lsearch -sorted -integer -bisect $tracks $start]
if {[lindex $tracks $first] < $start} {
    incr first
}
set pin_y [expr {[$die yMax] - $pin_height / 2}]
set positions {}
foreach name $bank_pins {
    lappend positions [lindex $tracks $first]
    incr first 2
}
set west [expr {[lindex $positions 0] - $pin_width}]
set east [expr {[lindex $positions end] + $pin_width}]
puts [format "pins: %d on %s from x = %.3f to %.3f um on the north edge, centre column ends at %.3f um" \
    [llength $bank_pins] $pin_layer [expr {double([lindex $positions 0]) / [um 1]}] \
    [expr {double([lindex $positions end]) / [um 1]}] [expr {double($column_east) / [um 1]}]]

foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $bank_pins} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= [$die yMax] && [$box xMax] > $west && [$box xMin] < $east} {
                error "pins: [$bterm getName] already lies on the north edge where the data-bank pins go"
            }
        }
    }
}

# MOVE AND REROUTE
# Only the nets of the moved pins lose their wires. The router keeps every other wire and moves one
# only where a new wire needs the room.
global_route -start_incremental
set microns [um 1]
foreach name $bank_pins x $positions {
    place_pin -pin_name $name -layer $pin_layer -placed_status \
        -location [list [expr {double($x) / $microns}] [expr {double($pin_y) / $microns}]] \
        -pin_size [list [expr {double($pin_width) / $microns}] [expr {double($pin_height) / $microns}]]
    set wire [[[$block findBTerm $name] getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

lassign $signal_layers bottom top
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

# REPAIR
# Sign-off's extraction gives the long pin wires about 5% more slew than the flow's, so repair keeps a
# tenth of each slew and load limit in hand. Every unchanged cell is locked during placement, so only
# new and resized cells move, and clock nets are left out of repair. Setup and hold are repaired only
# where they fail, because hold repair would otherwise pad endpoints that meet it narrowly all over the
# block.
set limit_margin 10                   ;# percent
report_revision routed
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin -match_cell_footprint
if {$setup < 0} {
    repair_timing -setup -setup_margin 0
}
if {$hold < 0} {
    repair_timing -hold -hold_margin 0
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [$inst getPlacementStatus] eq "PLACED"
            && [[$inst getMaster] getName] eq [lindex [dict get $base_cells $name] 0]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $clock_nets {
    $net setDoNotTouch 0
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
detailed_route -output_drc $report_dir/drc_repaired.rpt -bottom_routing_layer $bottom -top_routing_layer $top
filler_placement $fill_cells
set over [report_revision repaired]

connect_supplies
check_placement

detailed_route -check_only -output_drc $report_dir/drc_final.rpt
set channel [open $report_dir/drc_final.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "routing: $markers markers"

# CHANGES AGAINST THE BASE
set counts [dict create added 0 moved 0 resized 0 removed 0]
set fill [dict create added 0 removed 0]
set cells 0
set current [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set current $name 1
    if {[string match FILLER* $master] && ![dict exists $base_cells $name]} {
        dict incr fill added
    }
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} $master]} continue
    incr cells
    if {![dict exists $base_cells $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $base_cells $name] base_master base_location base_orient
    if {$base_location ne [$inst getLocation] || $base_orient ne [$inst getOrient]} {
        dict incr counts moved
    }
    if {$base_master ne $master} {
        dict incr counts resized
    }
}
dict for {name figures} $base_cells {
    if {[dict exists $current $name]} continue
    if {[string match FILLER* [lindex $figures 0]]} {
        dict incr fill removed
    } elseif {![string match TAPCELL* [lindex $figures 0]]} {
        dict incr counts removed
    }
}
set changed [expr {[dict get $counts added] + [dict get $counts moved]}]
puts [format "revision: %d pins moved; cells %s of %d; %.2f%% added or moved; fill %s" \
    [llength $bank_pins] $counts $cells [expr {100.0 * $changed / $cells}] $fill]

# HAND-OFF
# Database and DEF are written before the last extraction, which drops the router's patches.
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
extract_parasitics {*}$extraction
write_spef $final_dir/$level.spef
if {$over || $markers} {
    error "revision: $over limit violations and $markers routing markers left"
}
