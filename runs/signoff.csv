name,figure,value
efu,bench_enqueue_rate,1
efu,bench_multicast32_cycles,8
efu,bench_multicast_mix_rate,1
efu,bench_stall_enqueue_rate,0.755
efu,bench_unicast_latency_cycles,8
efu,cell_area_um2,8829.34
efu,core_area_um2,27716.1
efu,die_area_um2,28499.2
efu,excepted_endpoints,8
efu,exceptions,6
efu,hold_slack_ns,0.006
efu,max_delays_ns,11.176
efu,period_ns,1.176
efu,power_mw,108.668
efu,setup_slack_ns,0.015042
efu,synth_cells,48452
efu,timed_endpoints,55158
efu,wire_length_um,520600
