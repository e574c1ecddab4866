source flow/setup.tcl
load_stage cts 1
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set report_dir $report_dir/groute
file mkdir $report_dir

# GLOBAL ROUTE
# Overflow stops the flow here: detailed routing starts only from a clean global route.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$setup_margin / 2}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

connect_supplies
save_stage groute 1

# REPORTS
estimate_parasitics -global_routing
check_routability -report_file $report_dir/crowded.rpt
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
source flow/reports.tcl
