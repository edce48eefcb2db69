name,figure,value
bb_port,bench_lat_rounds,60
bb_port,bench_lookup_latency,10
bb_port,bench_round_cycles,16
bb_port,cell_area_um2,5654.21
bb_port,core_area_um2,8174.13
bb_port,die_area_um2,8594.97
bb_port,excepted_endpoints,154
bb_port,exceptions,16
bb_port,hold_slack_ns,0.006543
bb_port,max_delays_ns,1
bb_port,multicycles,-1
bb_port,period_ns,1
bb_port,power_mw,8.1774
bb_port,setup_slack_ns,0.003278
bb_port,synth_cells,26149
bb_port,timed_endpoints,35002
bb_port,wire_length_um,165136
