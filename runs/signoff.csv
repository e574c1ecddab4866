name,figure,value
dir_slice,bench_hit_latency_cycles,7
dir_slice,bench_req_per_kcycle,994
dir_slice,cell_area_um2,12350
dir_slice,core_area_um2,62663.2
dir_slice,die_area_um2,64875.2
dir_slice,excepted_endpoints,8
dir_slice,exceptions,8
dir_slice,hold_slack_ns,0.006045
dir_slice,max_delays_ns,0.8
dir_slice,period_ns,1.111
dir_slice,power_mw,112.72
dir_slice,setup_slack_ns,0.075392
dir_slice,synth_cells,70352
dir_slice,timed_endpoints,58954
dir_slice,wire_length_um,1.11454e+06
dir_slice_eco,bench_hit_latency_cycles,7
dir_slice_eco,bench_req_per_kcycle,994
dir_slice_eco,cell_area_um2,12350
dir_slice_eco,core_area_um2,62663.2
dir_slice_eco,die_area_um2,64875.2
dir_slice_eco,eco_cells_changed_pct,0
dir_slice_eco,excepted_endpoints,8
dir_slice_eco,exceptions,8
dir_slice_eco,hold_slack_ns,0.005388
dir_slice_eco,max_delays_ns,0.8
dir_slice_eco,period_ns,1.111
dir_slice_eco,power_mw,112.748
dir_slice_eco,setup_slack_ns,0.074272
dir_slice_eco,synth_cells,70352
dir_slice_eco,timed_endpoints,58954
dir_slice_eco,wire_length_um,1.11733e+06
