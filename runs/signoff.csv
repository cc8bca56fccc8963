name,figure,value
ecn_slice,bench_cycles_per_frame,9.62
ecn_slice,bench_latency_max_cycles,7
ecn_slice,bench_workload_from_ns,15498.1
ecn_slice,bench_workload_to_ns,40500.1
ecn_slice,cell_area_um2,557806
ecn_slice,core_area_um2,1.80362e+06
ecn_slice,die_area_um2,1.86278e+06
ecn_slice,excepted_endpoints,0
ecn_slice,exceptions,5
ecn_slice,hold_slack_ns,0.04788
ecn_slice,period_ns,8.333
ecn_slice,power_mw,47.5181
ecn_slice,setup_slack_ns,0.066364
ecn_slice,synth_cells,21667
ecn_slice,timed_endpoints,22715
ecn_slice,wire_length_um,2.2797e+06
ecn_switch,bench_cycles_per_frame,9.62
ecn_switch,bench_latency_max_cycles,7
ecn_switch,bench_workload_from_ns,15498.1
ecn_switch,bench_workload_to_ns,40500.1
ecn_switch,cell_area_um2,1.29609e+06
ecn_switch,core_area_um2,1.79518e+07
ecn_switch,die_area_um2,1.80516e+07
ecn_switch,excepted_endpoints,1162
ecn_switch,exceptions,15
ecn_switch,hold_slack_ns,0.050981
ecn_switch,max_delays_ns,8
ecn_switch,period_ns,8.333
ecn_switch,power_mw,268.573
ecn_switch,setup_slack_ns,0.108943
ecn_switch,synth_cells,29792
ecn_switch,timed_endpoints,51388
ecn_switch,wire_length_um,7.46802e+06
