name,figure,value
plane,bench_latency_cycles,13
plane,bench_tile_cycles,1179
plane,cell_area_um2,381839
plane,core_area_um2,1.10813e+06
plane,die_area_um2,1.13257e+06
plane,excepted_endpoints,0
plane,exceptions,2
plane,hold_slack_ns,0.057038
plane,period_ns,8.547
plane,power_mw,37.5362
plane,setup_slack_ns,0.465708
plane,synth_cells,18772
plane,timed_endpoints,10956
plane,wire_length_um,1.19817e+06
