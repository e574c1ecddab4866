# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ctrl_edge [at_mean_arrival clk_ctrl]

# MESH STOP
set mesh_in [get_ports {req_valid req_data[*] rsp_credit inv_credit ack_valid ack_data[*]}]
set mesh_out [get_ports {req_credit rsp_valid rsp_data[*] inv_valid inv_data[*] ack_credit}]
set_input_delay {*}$core_edge -max 400 $mesh_in
set_input_delay {*}$core_edge -min 0 $mesh_in
set_output_delay {*}$core_edge -max 420 $mesh_out
set_output_delay {*}$core_edge -min 0 $mesh_out

# MEMORY SIDE
set memory_in [get_ports {mem_req_credit mem_cpl_valid mem_cpl_data[*]}]
set memory_out [get_ports {mem_req_valid mem_req_data[*] mem_cpl_credit}]
set_input_delay {*}$core_edge -max 560 $memory_in
set_input_delay {*}$core_edge -min 0 $memory_in
set_output_delay {*}$core_edge -max 560 $memory_out
set_output_delay {*}$core_edge -min 0 $memory_out

# DATA BANK
set bank_out [get_ports {dbk_cmd_valid dbk_cmd_data[*]}]
set_output_delay {*}$core_edge -max 390 $bank_out
set_output_delay {*}$core_edge -min 0 $bank_out

# REGISTERS
set register_in [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready
                            csr_arvalid csr_araddr[*] csr_rready}]
set register_out [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid
                             csr_rdata[*] csr_rresp[*] csr_irq}]
set_input_delay {*}$ctrl_edge -max 890 $register_in
set_input_delay {*}$ctrl_edge -min 0 $register_in
set_output_delay {*}$ctrl_edge -max 890 $register_out
set_output_delay {*}$ctrl_edge -min 0 $register_out

# The phase flag comes from a core-domain flip-flop and marks a core cycle, so it is timed to the core clock.
set_output_delay {*}$core_edge -max 890 [get_ports csr_phase]
set_output_delay {*}$core_edge -min 0 [get_ports csr_phase]

# TEST PORTS
# They have no budget of their own in the functional clock. They take the mesh stop's, so that the shift
# paths behind them are timed and repaired at the core rate.
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_edge -max 400 $test_in
set_input_delay {*}$core_edge -min 0 $test_in
set_output_delay {*}$core_edge -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# RESETS
# Both resets are asynchronous and enter two-stage synchronizers clocked by clk, so only the wire to the
# first stage is bounded and no hold check applies.
set reset_in [get_ports {rst_core_n rst_ctrl_n}]
set_input_delay {*}$core_edge 0 $reset_in
set_max_delay 800 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in
