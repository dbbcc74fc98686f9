name,figure,value
tau,bench_event_cycles,156
tau,bench_latency_cycles,27
tau,cell_area_um2,10692.7
tau,core_area_um2,28807.9
tau,die_area_um2,29561.2
tau,excepted_endpoints,1036
tau,exceptions,25
tau,hold_slack_ns,0.00728
tau,max_delays_ns,4.893
tau,period_ns,0.893
tau,power_mw,66.5295
tau,setup_slack_ns,0.027081
tau,synth_cells,57581
tau,timed_endpoints,48020
tau,wire_length_um,434149
tau-eco,bench_event_cycles,156
tau-eco,bench_latency_cycles,27
tau-eco,cell_area_um2,10704
tau-eco,core_area_um2,28807.9
tau-eco,die_area_um2,29561.2
tau-eco,eco_changed_share,0.00414881
tau-eco,excepted_endpoints,1036
tau-eco,exceptions,25
tau-eco,hold_slack_ns,0.00728
tau-eco,max_delays_ns,4.893
tau-eco,period_ns,0.893
tau-eco,power_mw,66.5317
tau-eco,setup_slack_ns,0.027054
tau-eco,synth_cells,57581
tau-eco,timed_endpoints,48020
tau-eco,wire_length_um,444968
