name,figure,value
tau,bench_event_cycles,156
tau,bench_latency_cycles,27
tau,bench_stream_from_ns,24483.8
tau,bench_stream_to_ns,26169.8
tau,cell_area_um2,10693.8
tau,core_area_um2,28807.9
tau,die_area_um2,29561.2
tau,excepted_endpoints,1036
tau,exceptions,25
tau,hold_slack_ns,0.00728
tau,max_delays_ns,4.893
tau,period_ns,0.893
tau,power_mw,79.4416
tau,setup_slack_ns,0.027081
tau,synth_cells,57581
tau,timed_endpoints,48020
tau,wire_length_um,434160
tau-eco,bench_event_cycles,156
tau-eco,bench_latency_cycles,27
tau-eco,bench_stream_from_ns,24483.8
tau-eco,bench_stream_to_ns,26169.8
tau-eco,cell_area_um2,10705
tau-eco,core_area_um2,28807.9
tau-eco,die_area_um2,29561.2
tau-eco,eco_changed_share,0.00414786
tau-eco,excepted_endpoints,1036
tau-eco,exceptions,25
tau-eco,hold_slack_ns,0.00728
tau-eco,max_delays_ns,4.893
tau-eco,period_ns,0.893
tau-eco,power_mw,79.4494
tau-eco,setup_slack_ns,0.027054
tau-eco,synth_cells,57581
tau-eco,timed_endpoints,48020
tau-eco,wire_length_um,444979
tau-eco-metal,bench_event_cycles,156
tau-eco-metal,bench_latency_cycles,27
tau-eco-metal,bench_stream_from_ns,24483.8
tau-eco-metal,bench_stream_to_ns,26169.8
tau-eco-metal,cell_area_um2,10705
tau-eco-metal,core_area_um2,28807.9
tau-eco-metal,die_area_um2,29561.2
tau-eco-metal,excepted_endpoints,1040
tau-eco-metal,exceptions,25
tau-eco-metal,hold_slack_ns,0.00728
tau-eco-metal,max_delays_ns,4.893
tau-eco-metal,period_ns,0.893
tau-eco-metal,power_mw,79.4496
tau-eco-metal,setup_slack_ns,0.027054
tau-eco-metal,synth_cells,57726
tau-eco-metal,timed_endpoints,48023
tau-eco-metal,wire_length_um,445069
tau-metal,bench_event_cycles,156
tau-metal,bench_latency_cycles,27
tau-metal,bench_stream_from_ns,24483.8
tau-metal,bench_stream_to_ns,26169.8
tau-metal,cell_area_um2,10693.8
tau-metal,core_area_um2,28807.9
tau-metal,die_area_um2,29561.2
tau-metal,excepted_endpoints,1040
tau-metal,exceptions,25
tau-metal,hold_slack_ns,0.00728
tau-metal,max_delays_ns,4.893
tau-metal,period_ns,0.893
tau-metal,power_mw,79.4418
tau-metal,setup_slack_ns,0.027081
tau-metal,synth_cells,57726
tau-metal,timed_endpoints,48023
tau-metal,wire_length_um,434250
