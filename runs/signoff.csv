name,figure,value
compositor,bench_latency_cycles,13
compositor,bench_tile_cycles,1179
compositor,cell_area_um2,773909
compositor,core_area_um2,6.62839e+06
compositor,die_area_um2,6.91316e+06
compositor,excepted_endpoints,1026
compositor,exceptions,19
compositor,hold_slack_ns,0.090302
compositor,max_delays_ns,8.5
compositor,multicycles,3
compositor,period_ns,8.547
compositor,power_mw,203.312
compositor,setup_slack_ns,0.115168
compositor,synth_cells,34040
compositor,timed_endpoints,25266
compositor,wire_length_um,3.39989e+06
plane,bench_latency_cycles,13
plane,bench_tile_cycles,1179
plane,cell_area_um2,384076
plane,core_area_um2,1.10907e+06
plane,die_area_um2,1.13303e+06
plane,excepted_endpoints,0
plane,exceptions,2
plane,hold_slack_ns,0.089015
plane,period_ns,8.547
plane,power_mw,37.4942
plane,setup_slack_ns,0.48866
plane,synth_cells,18775
plane,timed_endpoints,10952
plane,wire_length_um,1.20448e+06
