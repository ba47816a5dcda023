name,figure,value
mlse_tile,bench_latency_cycles,21
mlse_tile,bench_sym_per_kcycle,1000
mlse_tile,bench_window_depth,12
mlse_tile,cell_area_um2,13192.8
mlse_tile,core_area_um2,26244
mlse_tile,die_area_um2,26948.5
mlse_tile,excepted_endpoints,96
mlse_tile,exceptions,14
mlse_tile,hold_slack_ns,0.011627
mlse_tile,latency_over_window_cycles,9
mlse_tile,max_delays_ns,1.176
mlse_tile,period_ns,1.176
mlse_tile,power_mw,51.0779
mlse_tile,setup_slack_ns,0.004519
mlse_tile,synth_cells,97121
mlse_tile,throughput_msym_s,850
mlse_tile,timed_endpoints,36236
mlse_tile,wire_length_um,525832
mlse_top,bench_latency_cycles,25
mlse_top,bench_sym_per_kcycle,8000
mlse_top,bench_window_depth,12
mlse_top,cell_area_um2,1734.79
mlse_top,core_area_um2,274027
mlse_top,die_area_um2,276480
mlse_top,excepted_endpoints,272
mlse_top,exceptions,23
mlse_top,hold_slack_ns,0.012477
mlse_top,latency_over_window_cycles,13
mlse_top,max_delays_ns,11.176
mlse_top,period_ns,1.176
mlse_top,power_mw,414.067
mlse_top,setup_slack_ns,0.066648
mlse_top,synth_cells,4264
mlse_top,throughput_msym_s,6800
mlse_top,timed_endpoints,7992
mlse_top,wire_length_um,327441
