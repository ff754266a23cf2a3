name,figure,value
axc,bench_cycles_per_vector,2
axc,bench_decision_loop_cycles,2
axc,bench_east_latency_cycles,6
axc,bench_update_ns,23480.1
axc,bench_update_register_cycles,26383
axc,bench_west_latency_cycles,4
axc,bench_workload_end_ns,4903.3
axc,bench_workload_start_ns,1011.2
axc,cell_area_um2,8948.02
axc,core_area_um2,37226.6
axc,die_area_um2,39752.3
axc,excepted_endpoints,130
axc,exceptions,12
axc,hold_slack_ns,0.007352
axc,max_delays_ns,0.889
axc,period_ns,0.889
axc,power_mw,54.8188
axc,setup_slack_ns,0.022891
axc,synth_cells,61823
axc,timed_endpoints,42811
axc,wire_length_um,444562
axc_eco,bench_cycles_per_vector,2
axc_eco,bench_decision_loop_cycles,2
axc_eco,bench_east_latency_cycles,6
axc_eco,bench_update_ns,23480.1
axc_eco,bench_update_register_cycles,26383
axc_eco,bench_west_latency_cycles,4
axc_eco,bench_workload_end_ns,4903.3
axc_eco,bench_workload_start_ns,1011.2
axc_eco,cell_area_um2,9200.5
axc_eco,core_area_um2,37226.6
axc_eco,die_area_um2,39752.3
axc_eco,excepted_endpoints,130
axc_eco,exceptions,12
axc_eco,hold_slack_ns,0.008133
axc_eco,max_delays_ns,0.889
axc_eco,period_ns,0.889
axc_eco,power_mw,57.4321
axc_eco,setup_slack_ns,0.010168
axc_eco,synth_cells,61832
axc_eco,timed_endpoints,42817
axc_eco,wire_length_um,462522
