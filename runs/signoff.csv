name,figure,value
dir_slice,bench_hit_latency_cycles,7
dir_slice,bench_req_per_kcycle,994
dir_slice,cell_area_um2,11406.1
dir_slice,cell_power_mw,14.305
dir_slice,core_area_um2,62663.2
dir_slice,die_area_um2,64875.2
dir_slice,excepted_endpoints,8
dir_slice,exceptions,8
dir_slice,hold_slack_ns,0.007387
dir_slice,max_delays_ns,0.8
dir_slice,period_ns,1.111
dir_slice,power_mw,107.28
dir_slice,setup_slack_ns,0.051022
dir_slice,synth_cells,63172
dir_slice,timed_endpoints,59356
dir_slice,wire_length_um,1.04153e+06
dir_slice_eco,bench_hit_latency_cycles,7
dir_slice_eco,bench_req_per_kcycle,994
dir_slice_eco,cell_area_um2,11406.1
dir_slice_eco,cell_power_mw,14.3346
dir_slice_eco,core_area_um2,62663.2
dir_slice_eco,die_area_um2,64875.2
dir_slice_eco,eco_cells_changed_pct,0
dir_slice_eco,excepted_endpoints,8
dir_slice_eco,exceptions,8
dir_slice_eco,hold_slack_ns,0.007387
dir_slice_eco,max_delays_ns,0.8
dir_slice_eco,period_ns,1.111
dir_slice_eco,power_mw,107.31
dir_slice_eco,setup_slack_ns,0.050994
dir_slice_eco,synth_cells,63172
dir_slice_eco,timed_endpoints,59356
dir_slice_eco,wire_length_um,1.04451e+06
