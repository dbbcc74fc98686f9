name,figure,value
tau,bench_event_cycles,156
tau,bench_latency_cycles,27
tau,bench_stream_from_ns,24483.8
tau,bench_stream_to_ns,26169.8
tau,cell_area_um2,10710.5
tau,core_area_um2,28807.9
tau,die_area_um2,29561.2
tau,excepted_endpoints,1126
tau,exceptions,25
tau,hold_slack_ns,0.008489
tau,max_delays_ns,4.893
tau,period_ns,0.893
tau,power_mw,79.4093
tau,setup_slack_ns,0.031864
tau,synth_cells,57838
tau,timed_endpoints,48137
tau,wire_length_um,436861
tau-eco,bench_event_cycles,156
tau-eco,bench_latency_cycles,27
tau-eco,bench_stream_from_ns,24483.8
tau-eco,bench_stream_to_ns,26169.8
tau-eco,cell_area_um2,10716.5
tau-eco,core_area_um2,28807.9
tau-eco,die_area_um2,29561.2
tau-eco,eco_changed_share,0.00338988
tau-eco,excepted_endpoints,1126
tau-eco,exceptions,25
tau-eco,hold_slack_ns,0.008489
tau-eco,max_delays_ns,4.893
tau-eco,period_ns,0.893
tau-eco,power_mw,79.416
tau-eco,setup_slack_ns,0.031865
tau-eco,synth_cells,57838
tau-eco,timed_endpoints,48137
tau-eco,wire_length_um,447810
