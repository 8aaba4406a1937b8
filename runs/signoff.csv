name,figure,value
stsr_tile,bench_latency_cycles,19
stsr_tile,bench_tile_cycles_per_pixel,15
stsr_tile,cell_area_um2,1369.37
stsr_tile,core_area_um2,2206.83
stsr_tile,die_area_um2,2258.15
stsr_tile,excepted_endpoints,0
stsr_tile,exceptions,4
stsr_tile,hold_slack_ns,0.010937
stsr_tile,period_ns,0.841
stsr_tile,power_mw,5.42612
stsr_tile,setup_slack_ns,0.008518
stsr_tile,synth_cells,8926
stsr_tile,timed_endpoints,5038
stsr_tile,wire_length_um,34118.2
stsr_top,bench_latency_cycles,19
stsr_top,bench_tile_cycles_per_pixel,15
stsr_top,cell_area_um2,7489.82
stsr_top,core_area_um2,105834
stsr_top,die_area_um2,108839
stsr_top,excepted_endpoints,986
stsr_top,exceptions,14
stsr_top,hold_slack_ns,0.008564
stsr_top,max_delays_ns,0.841
stsr_top,period_ns,0.841
stsr_top,power_mw,133.183
stsr_top,setup_slack_ns,0.005484
stsr_top,synth_cells,39792
stsr_top,timed_endpoints,40660
stsr_top,wire_length_um,511101
