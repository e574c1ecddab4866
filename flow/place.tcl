source flow/setup.tcl
load_stage global
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
check_placement

connect_supplies
save_stage place 1

# REPORTS
estimate_parasitics -placement
set report_dir $report_dir/place
source flow/reports.tcl
