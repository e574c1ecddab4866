name,figure,value
dir_slice,bench_hit_latency_cycles,7
dir_slice,bench_req_per_kcycle,992
dir_slice,cell_area_um2,11455.5
dir_slice,cell_power_mw,14.3129
dir_slice,core_area_um2,62663.2
dir_slice,die_area_um2,64875.2
dir_slice,excepted_endpoints,8
dir_slice,exceptions,8
dir_slice,hold_slack_ns,0.008179
dir_slice,max_delays_ns,0.8
dir_slice,period_ns,1.111
dir_slice,power_mw,107.288
dir_slice,setup_slack_ns,0.055886
dir_slice,synth_cells,63700
dir_slice,timed_endpoints,58948
dir_slice,wire_length_um,1.04076e+06
dir_slice_eco,bench_hit_latency_cycles,7
dir_slice_eco,bench_req_per_kcycle,992
dir_slice_eco,cell_area_um2,11455.9
dir_slice_eco,cell_power_mw,14.3398
dir_slice_eco,core_area_um2,62663.2
dir_slice_eco,die_area_um2,64875.2
dir_slice_eco,eco_cells_changed_pct,0.00694724
dir_slice_eco,excepted_endpoints,8
dir_slice_eco,exceptions,8
dir_slice_eco,hold_slack_ns,0.008179
dir_slice_eco,max_delays_ns,0.8
dir_slice_eco,period_ns,1.111
dir_slice_eco,power_mw,107.315
dir_slice_eco,setup_slack_ns,0.055886
dir_slice_eco,synth_cells,63700
dir_slice_eco,timed_endpoints,58948
dir_slice_eco,wire_length_um,1.04377e+06
