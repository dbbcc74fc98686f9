name,figure,value
tau,bench_event_cycles,156
tau,bench_latency_cycles,27
tau,cell_area_um2,10620.4
tau,core_area_um2,28807.9
tau,die_area_um2,29561.2
tau,excepted_endpoints,844
tau,exceptions,25
tau,hold_slack_ns,0.007734
tau,max_delays_ns,4.893
tau,period_ns,0.893
tau,power_mw,66.801
tau,setup_slack_ns,0.030969
tau,synth_cells,57731
tau,timed_endpoints,48008
tau,wire_length_um,432324
