name,figure,value
efu,bench_enqueue_rate,1
efu,bench_multicast32_cycles,8
efu,bench_stall_enqueue_rate,0.757
efu,bench_unicast_latency_cycles,8
efu,cell_area_um2,8671.54
efu,core_area_um2,27710.1
efu,die_area_um2,28493.1
efu,excepted_endpoints,8
efu,exceptions,6
efu,hold_slack_ns,-0.01506
efu,max_delays_ns,11.176
efu,period_ns,1.176
efu,power_mw,107.661
efu,setup_slack_ns,0.013366
efu,synth_cells,45922
efu,timed_endpoints,52268
efu,wire_length_um,523847
