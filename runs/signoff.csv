name,figure,value
efu,bench_enqueue_rate,1
efu,bench_multicast32_cycles,8
efu,bench_stall_enqueue_rate,0.757
efu,bench_unicast_latency_cycles,8
efu,cell_area_um2,8515.42
efu,core_area_um2,27632
efu,die_area_um2,28413.5
efu,excepted_endpoints,8
efu,exceptions,6
efu,hold_slack_ns,0.005761
efu,max_delays_ns,11.176
efu,period_ns,1.176
efu,power_mw,108.844
efu,setup_slack_ns,0.014041
efu,synth_cells,45657
efu,timed_endpoints,52126
efu,wire_length_um,521078
