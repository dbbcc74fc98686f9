name,figure,value
tau,bench_event_cycles,156
tau,bench_latency_cycles,27
tau,cell_area_um2,10570.2
tau,core_area_um2,28807.9
tau,die_area_um2,29561.2
tau,excepted_endpoints,1036
tau,exceptions,25
tau,hold_slack_ns,0.007226
tau,max_delays_ns,4.893
tau,period_ns,0.893
tau,power_mw,66.8038
tau,setup_slack_ns,0.025409
tau,synth_cells,57581
tau,timed_endpoints,48020
tau,wire_length_um,431145
tau-eco,bench_event_cycles,156
tau-eco,bench_latency_cycles,27
tau-eco,cell_area_um2,10578.2
tau-eco,core_area_um2,28807.9
tau-eco,die_area_um2,29561.2
tau-eco,eco_changed_share,0.00376701
tau-eco,excepted_endpoints,1036
tau-eco,exceptions,25
tau-eco,hold_slack_ns,0.007226
tau-eco,max_delays_ns,4.893
tau-eco,period_ns,0.893
tau-eco,power_mw,66.8052
tau-eco,setup_slack_ns,0.025367
tau-eco,synth_cells,57581
tau-eco,timed_endpoints,48020
tau-eco,wire_length_um,441981
