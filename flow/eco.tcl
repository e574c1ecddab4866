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
repair_routed_timing -hold_margin $routed_hold_margin -setup_margin 0 -extract_args $extraction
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
