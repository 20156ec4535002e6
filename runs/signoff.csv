name,figure,value
bje_lane,bench_cycles,4150
bje_lane,bench_grouped_cycles,4148
bje_lane,bench_grouped_probes_per_kcycle,1000
bje_lane,bench_grouped_result_pairs_per_kcycle,4000
bje_lane,bench_grouped_window_end_ns,25198
bje_lane,bench_grouped_window_start_ns,22126
bje_lane,bench_probes_per_kcycle,1000
bje_lane,bench_result_pairs_per_kcycle,4000
bje_lane,bench_window_end_ns,12363
bje_lane,bench_window_start_ns,9291
bje_lane,cell_area_um2,2619.06
bje_lane,core_area_um2,17244.1
bje_lane,die_area_um2,17871.1
bje_lane,excepted_endpoints,308
bje_lane,exceptions,6
bje_lane,hold_slack_ns,0.006244
bje_lane,max_delays_ns,1
bje_lane,period_ns,1
bje_lane,power_mw,64.4735
bje_lane,setup_slack_ns,0.03431
bje_lane,synth_cells,17789
bje_lane,timed_endpoints,12012
bje_lane,wire_length_um,189003
bje_top,bench_cycles,4150
bje_top,bench_grouped_cycles,4148
bje_top,bench_grouped_probes_per_kcycle,1000
bje_top,bench_grouped_result_pairs_per_kcycle,4000
bje_top,bench_grouped_window_end_ns,25198
bje_top,bench_grouped_window_start_ns,22126
bje_top,bench_probes_per_kcycle,1000
bje_top,bench_result_pairs_per_kcycle,4000
bje_top,bench_window_end_ns,12363
bje_top,bench_window_start_ns,9291
bje_top,cell_area_um2,7738.48
bje_top,core_area_um2,387992
bje_top,die_area_um2,388328
bje_top,excepted_endpoints,2984
bje_top,exceptions,6
bje_top,hold_slack_ns,0.003919
bje_top,max_delays_ns,1
bje_top,period_ns,1
bje_top,power_mw,541.898
bje_top,setup_slack_ns,0.015881
bje_top,synth_cells,44022
bje_top,timed_endpoints,42308
bje_top,wire_length_um,617622
