name,figure,value
bje_lane,bench_cycles,4150
bje_lane,bench_probes_per_kcycle,1000
bje_lane,bench_result_pairs_per_kcycle,4000
bje_lane,bench_window_end_ns,12363
bje_lane,bench_window_start_ns,9291
bje_lane,cell_area_um2,2079.66
bje_lane,core_area_um2,17244.1
bje_lane,die_area_um2,17871.1
bje_lane,excepted_endpoints,308
bje_lane,exceptions,6
bje_lane,hold_slack_ns,0.00269
bje_lane,max_delays_ns,1
bje_lane,period_ns,1
bje_lane,power_mw,64.8131
bje_lane,setup_slack_ns,0.102913
bje_lane,synth_cells,14253
bje_lane,timed_endpoints,10432
bje_lane,wire_length_um,162940
