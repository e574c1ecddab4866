source flow/setup.tcl
load_stage groute 1
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set report_dir $report_dir/route
file mkdir $report_dir

# DETAILED ROUTE
lassign $signal_layers bottom top
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this finds nothing unless rules are added.
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna: $antennas nets over the rules"

# FILL
# Every row is filled; the taps stay.
filler_placement $fill_cells
connect_supplies
check_placement
puts "wiring: [check_wiring] faults"

save_stage route 1
