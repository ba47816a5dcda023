name,figure,value
mlse_tile,bench_latency_cycles,21
mlse_tile,bench_sym_per_kcycle,1000
mlse_tile,bench_window_depth,12
mlse_tile,cell_area_um2,9949.39
mlse_tile,core_area_um2,18517.8
mlse_tile,die_area_um2,19110.3
mlse_tile,excepted_endpoints,96
mlse_tile,exceptions,14
mlse_tile,hold_slack_ns,0.00743
mlse_tile,latency_over_window_cycles,9
mlse_tile,max_delays_ns,1.176
mlse_tile,period_ns,1.176
mlse_tile,power_mw,37.508
mlse_tile,setup_slack_ns,0.067664
mlse_tile,synth_cells,73399
mlse_tile,throughput_msym_s,850
mlse_tile,timed_endpoints,28692
mlse_tile,wire_length_um,354147
mlse_top,bench_latency_cycles,25
mlse_top,bench_sym_per_kcycle,8000
mlse_top,bench_window_depth,12
mlse_top,cell_area_um2,1644.94
mlse_top,core_area_um2,207578
mlse_top,die_area_um2,209664
mlse_top,excepted_endpoints,272
mlse_top,exceptions,23
mlse_top,hold_slack_ns,0.00858
mlse_top,latency_over_window_cycles,13
mlse_top,max_delays_ns,11.176
mlse_top,period_ns,1.176
mlse_top,power_mw,305.275
mlse_top,setup_slack_ns,0.219273
mlse_top,synth_cells,4264
mlse_top,throughput_msym_s,6800
mlse_top,timed_endpoints,7994
mlse_top,wire_length_um,285038
