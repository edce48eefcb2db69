name,figure,value
bb_hub,bench_lat_rounds,60
bb_hub,bench_lookup_latency,10
bb_hub,bench_round_cycles,16
bb_hub,cell_area_um2,4210.11
bb_hub,core_area_um2,140163
bb_hub,die_area_um2,140163
bb_hub,excepted_endpoints,632
bb_hub,exceptions,24
bb_hub,hold_slack_ns,-0.020194
bb_hub,max_delays_ns,1
bb_hub,multicycles,-1
bb_hub,period_ns,1
bb_hub,power_mw,89.7386
bb_hub,setup_slack_ns,-0.023133
bb_hub,synth_cells,16005
bb_hub,timed_endpoints,18186
bb_hub,wire_length_um,817628
bb_hub_eco,bench_lat_rounds,60
bb_hub_eco,bench_lookup_latency,10
bb_hub_eco,bench_round_cycles,16
bb_hub_eco,cell_area_um2,4202
bb_hub_eco,core_area_um2,146594
bb_hub_eco,die_area_um2,146594
bb_hub_eco,excepted_endpoints,632
bb_hub_eco,exceptions,24
bb_hub_eco,hold_slack_ns,-0.018299
bb_hub_eco,max_delays_ns,1
bb_hub_eco,multicycles,-1
bb_hub_eco,period_ns,1
bb_hub_eco,power_mw,131.26
bb_hub_eco,setup_slack_ns,-0.019112
bb_hub_eco,synth_cells,15550
bb_hub_eco,timed_endpoints,18578
bb_hub_eco,wire_length_um,870348
bb_port,bench_lat_rounds,60
bb_port,bench_lookup_latency,10
bb_port,bench_round_cycles,16
bb_port,cell_area_um2,5292.6
bb_port,core_area_um2,7685.18
bb_port,die_area_um2,8092.95
bb_port,excepted_endpoints,154
bb_port,exceptions,16
bb_port,hold_slack_ns,0.008995
bb_port,max_delays_ns,1
bb_port,multicycles,-1
bb_port,period_ns,1
bb_port,power_mw,4.28226
bb_port,setup_slack_ns,0.004162
bb_port,synth_cells,22608
bb_port,timed_endpoints,35412
bb_port,wire_length_um,153091
bb_port_eco,bench_lat_rounds,60
bb_port_eco,bench_lookup_latency,10
bb_port_eco,bench_round_cycles,16
bb_port_eco,cell_area_um2,5657.36
bb_port_eco,core_area_um2,8174.13
bb_port_eco,die_area_um2,8594.97
bb_port_eco,excepted_endpoints,154
bb_port_eco,exceptions,16
bb_port_eco,hold_slack_ns,0.007146
bb_port_eco,max_delays_ns,1
bb_port_eco,multicycles,-1
bb_port_eco,period_ns,1
bb_port_eco,power_mw,8.56619
bb_port_eco,setup_slack_ns,0.004591
bb_port_eco,synth_cells,26244
bb_port_eco,timed_endpoints,35142
bb_port_eco,wire_length_um,166123
