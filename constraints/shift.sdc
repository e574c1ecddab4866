# SCAN CLOCK
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
source constraints/derates.sdc

# MODE
# Scan shift: every flip-flop takes its scan input and test mode holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival clk_scan]

# SCAN PORTS
set_input_delay {*}$scan_edge -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester drives and samples the other pins at a fifth of the period; their registers shift in
# this mode, so these delays bound little more than the wires at the pins.
set other_in [get_ports -filter "direction == input" {req_* rsp_* inv_* ack_* mem_* csr_*}]
set other_out [get_ports -filter "direction == output" {req_* rsp_* inv_* ack_* mem_* dbk_* csr_*}]
set_input_delay {*}$scan_edge -max 2000 $other_in
set_input_delay {*}$scan_edge -min 0 $other_in
set_output_delay {*}$scan_edge -max 2000 $other_out
set_output_delay {*}$scan_edge -min 0 $other_out

# RESETS
# Both resets are asynchronous and enter two-stage synchronizers, so only the wire to the first stage
# is bounded and no hold check applies.
set reset_in [get_ports {rst_core_n rst_ctrl_n}]
set_input_delay {*}$scan_edge 0 $reset_in
set_max_delay 800 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in
