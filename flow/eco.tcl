source flow/setup.tcl
load_stage route 1
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set report_dir $report_dir/eco
file mkdir $report_dir

# REPAIR ON EXTRACTED WIRES
# Routing takes some of the hold margin of the global route, mostly on short scan paths at FF. The last
# misses are repaired on the routed layout, which is routed and extracted again around each change.
set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
remove_fillers

# HOLD BUFFERS LEFT WITH SLACK
# Hold was padded on estimated wires at the clock tree and the global route. On the routed wires many
# of those buffers leave more hold slack than the routed margin needs, at SS and FF: each goes if the
# slack through it, less its own delay, still keeps that margin and a guard. Buffers on paths from a
# port stay, since the shift mode's port budgets are not timed here. The repair below routes the
# changed nets and pads any end that the estimate missed.
extract_parasitics {*}$extraction
set removal_guard 0.0                  ;# ps beyond the routed hold margin
set removed 0
set candidates {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set name [$inst getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    lappend candidates [list [expr {[get_property [get_pins $name/Y] slack_min] - $delay}] $inst]
}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set name [$inst getName]
    set port 0
    foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]] {
        if {[regexp {^(input|output)[0-9]} [[$iterm getInst] getName]]} { set port 1 }
    }
    if {$port || [llength [[[$inst findITerm A] getNet] getBTerms]] || [llength [[[$inst findITerm Y] getNet] getBTerms]]} continue
    set delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    set spare [expr {[get_property [get_pins $name/Y] slack_min] - $delay}]
    if {$spare < $routed_hold_margin + $removal_guard} continue
    set from_port 0
    foreach path [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 20 -endpoint_path_count 20] {
        if {[[get_property $path startpoint] is_top_level_port]} { set from_port 1 }
    }
    if {$from_port} continue
    remove_buffers [get_cells $name]
    incr removed
}
puts "hold: $removed hold buffers removed on routed wires"

# SLEW BUFFERS LEFT WITHOUT NEED
# Repair buffered long nets on placement estimates. The buffers with the fewest loads are tried out on
# the routed wires, each taken back unless its driver and loads then keep a fifth of the slew limit in
# hand, and the driver twice the setup margin and the routed hold margin. Each try costs about two seconds, so their
# number is bounded.
set limit [expr {0.8 * $max_slew}]
set tries 300
set candidates {}
foreach inst [$block getInsts] {
    if {![string match load_slew* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getBTerms]]} continue
    lappend candidates [list [llength [[[$inst findITerm Y] getNet] getITerms]] [$inst getName]]
}
set unbuffered 0
foreach candidate [lrange [lsort -integer -index 0 [lsort -index 1 $candidates]] 0 [expr {$tries - 1}]] {
    set name [lindex $candidate 1]
    set driver ""
    foreach iterm [[[[$block findInst $name] findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [get_property [get_pins $name/Y] slack_max] < 2 * $setup_margin} continue
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    begin_trial
    remove_buffers [get_cells $name]
    set slew 0.0
    foreach load [concat [list $pin] [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] {
        set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    if {$slew <= $limit && [get_property $pin slack_max] >= 2 * $setup_margin
        && [get_property $pin slack_min] >= $routed_hold_margin} {
        end_trial -keep
        incr unbuffered
    } else {
        end_trial -undo
    }
}
puts "slew: $unbuffered of $tries buffers on the fewest loads removed on routed wires"

repair_routed_timing -hold_margin $routed_hold_margin -setup_margin 0 -extract_args $extraction

# LIMITS WITH MARGIN
# Sign-off's extraction gives the long pin wires about 5% more slew than the flow's, and a net repaired to
# the limit here ended 2 ps over it there. The last repair keeps a tenth of each slew and load limit in
# hand, as the ECO revision does, and only its new and resized cells are legalized and routed.
set limit_margin 10                   ;# percent
extract_parasitics {*}$extraction
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin -match_cell_footprint
detailed_placement
global_route -end_incremental
lassign $signal_layers bottom top
detailed_route -output_drc $report_dir/drc_limits.rpt -bottom_routing_layer $bottom -top_routing_layer $top
extract_parasitics {*}$extraction
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
filler_placement $fill_cells
connect_supplies
check_placement
puts "wiring: [check_wiring] faults"
detailed_route -check_only -output_drc $report_dir/drc.rpt
set channel [open $report_dir/drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "routing: $markers markers"

save_stage eco 1

# REPORTS
extract_parasitics {*}$extraction
write_spef $report_dir/eco.spef
read_spef $report_dir/eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
