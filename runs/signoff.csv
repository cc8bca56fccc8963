name,figure,value
ecn_slice,bench_cycles_per_frame,8.98
ecn_slice,bench_latency_max_cycles,7
ecn_slice,cell_area_um2,541675
ecn_slice,core_area_um2,1.80362e+06
ecn_slice,die_area_um2,1.86278e+06
ecn_slice,excepted_endpoints,0
ecn_slice,exceptions,5
ecn_slice,hold_slack_ns,0.058118
ecn_slice,period_ns,8.333
ecn_slice,power_mw,44.4923
ecn_slice,setup_slack_ns,0.048359
ecn_slice,synth_cells,21284
ecn_slice,timed_endpoints,22465
ecn_slice,wire_length_um,2.2246e+06
