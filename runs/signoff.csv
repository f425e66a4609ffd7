name,figure,value
ebe,bench_latency_cycles,12
ebe,bench_pixels_per_lane_cycle,1
ebe,bench_stream_end_ns,5743.86
ebe,bench_stream_start_ns,1191.9
ebe,cell_area_um2,6239.34
ebe,core_area_um2,19894.1
ebe,die_area_um2,21167.4
ebe,excepted_endpoints,186
ebe,exceptions,16
ebe,hold_slack_ns,0.008552
ebe,max_delays_ns,8.7407
ebe,period_ns,0.7407
ebe,power_mw,65.2307
ebe,setup_slack_ns,0.022529
ebe,synth_cells,38041
ebe,timed_endpoints,31289
ebe,wire_length_um,338940
ebe_compact,bench_latency_cycles,12
ebe_compact,bench_pixels_per_lane_cycle,1
ebe_compact,bench_stream_end_ns,5743.86
ebe_compact,bench_stream_start_ns,1191.9
ebe_compact,cell_area_um2,6351.05
ebe_compact,core_area_um2,17831
ebe_compact,die_area_um2,19037.5
ebe_compact,excepted_endpoints,186
ebe_compact,exceptions,16
ebe_compact,hold_slack_ns,0.007815
ebe_compact,max_delays_ns,8.7407
ebe_compact,period_ns,0.7407
ebe_compact,power_mw,66.3449
ebe_compact,setup_slack_ns,0.021145
ebe_compact,synth_cells,38033
ebe_compact,timed_endpoints,31325
ebe_compact,wire_length_um,341313
ebe_eco1,bench_latency_cycles,12
ebe_eco1,bench_pixels_per_lane_cycle,1
ebe_eco1,bench_stream_end_ns,5743.86
ebe_eco1,bench_stream_start_ns,1191.9
ebe_eco1,cell_area_um2,6247.66
ebe_eco1,core_area_um2,19894.1
ebe_eco1,die_area_um2,21167.4
ebe_eco1,excepted_endpoints,186
ebe_eco1,exceptions,16
ebe_eco1,hold_slack_ns,0.008555
ebe_eco1,max_delays_ns,8.7407
ebe_eco1,period_ns,0.7407
ebe_eco1,power_mw,65.2608
ebe_eco1,setup_slack_ns,0.02252
ebe_eco1,synth_cells,38047
ebe_eco1,timed_endpoints,31321
ebe_eco1,wire_length_um,340383
ebe_eco2,bench_latency_cycles,12
ebe_eco2,bench_pixels_per_lane_cycle,1
ebe_eco2,bench_stream_end_ns,5743.86
ebe_eco2,bench_stream_start_ns,1191.9
ebe_eco2,cell_area_um2,6341.35
ebe_eco2,core_area_um2,19894.1
ebe_eco2,die_area_um2,21167.4
ebe_eco2,excepted_endpoints,186
ebe_eco2,exceptions,16
ebe_eco2,hold_slack_ns,0.008551
ebe_eco2,max_delays_ns,8.7407
ebe_eco2,period_ns,0.7407
ebe_eco2,power_mw,65.2717
ebe_eco2,setup_slack_ns,0.02252
ebe_eco2,synth_cells,38033
ebe_eco2,timed_endpoints,31325
ebe_eco2,wire_length_um,341289
ebe_fast,bench_latency_cycles,12
ebe_fast,bench_pixels_per_lane_cycle,1
ebe_fast,bench_stream_end_ns,5172.92
ebe_fast,bench_stream_start_ns,1075.54
ebe_fast,cell_area_um2,6267.02
ebe_fast,core_area_um2,19894.1
ebe_fast,die_area_um2,21167.4
ebe_fast,excepted_endpoints,186
ebe_fast,exceptions,16
ebe_fast,hold_slack_ns,0.007781
ebe_fast,max_delays_ns,9.7132
ebe_fast,period_ns,0.6666
ebe_fast,power_mw,68.5737
ebe_fast,setup_slack_ns,0.020116
ebe_fast,synth_cells,38003
ebe_fast,timed_endpoints,31321
ebe_fast,wire_length_um,328776
ebe_fast_eco2,bench_latency_cycles,12
ebe_fast_eco2,bench_pixels_per_lane_cycle,1
ebe_fast_eco2,bench_stream_end_ns,5172.92
ebe_fast_eco2,bench_stream_start_ns,1075.54
ebe_fast_eco2,cell_area_um2,6360.71
ebe_fast_eco2,core_area_um2,19894.1
ebe_fast_eco2,die_area_um2,21167.4
ebe_fast_eco2,excepted_endpoints,186
ebe_fast_eco2,exceptions,16
ebe_fast_eco2,hold_slack_ns,0.00817
ebe_fast_eco2,max_delays_ns,9.7132
ebe_fast_eco2,period_ns,0.6666
ebe_fast_eco2,power_mw,68.5849
ebe_fast_eco2,setup_slack_ns,0.020116
ebe_fast_eco2,synth_cells,38033
ebe_fast_eco2,timed_endpoints,31325
ebe_fast_eco2,wire_length_um,329642
ebe_fast_spare,bench_latency_cycles,12
ebe_fast_spare,bench_pixels_per_lane_cycle,1
ebe_fast_spare,bench_stream_end_ns,5172.92
ebe_fast_spare,bench_stream_start_ns,1075.54
ebe_fast_spare,cell_area_um2,6360.71
ebe_fast_spare,core_area_um2,19894.1
ebe_fast_spare,die_area_um2,21167.4
ebe_fast_spare,excepted_endpoints,186
ebe_fast_spare,exceptions,16
ebe_fast_spare,hold_slack_ns,0.008168
ebe_fast_spare,max_delays_ns,9.7132
ebe_fast_spare,period_ns,0.6666
ebe_fast_spare,power_mw,68.5807
ebe_fast_spare,setup_slack_ns,0.020116
ebe_fast_spare,synth_cells,38003
ebe_fast_spare,timed_endpoints,31321
ebe_fast_spare,wire_length_um,329305
ebe_lowpower,bench_latency_cycles,12
ebe_lowpower,bench_pixels_per_lane_cycle,1
ebe_lowpower,bench_stream_end_ns,5743.86
ebe_lowpower,bench_stream_start_ns,1191.9
ebe_lowpower,cell_area_um2,6265.97
ebe_lowpower,core_area_um2,17831
ebe_lowpower,die_area_um2,19037.5
ebe_lowpower,excepted_endpoints,186
ebe_lowpower,exceptions,16
ebe_lowpower,hold_slack_ns,0.009336
ebe_lowpower,max_delays_ns,8.7407
ebe_lowpower,period_ns,0.7407
ebe_lowpower,power_mw,62.2975
ebe_lowpower,setup_slack_ns,0.019103
ebe_lowpower,synth_cells,36469
ebe_lowpower,timed_endpoints,31415
ebe_lowpower,wire_length_um,327094
ebe_singleport,bench_latency_cycles,12
ebe_singleport,bench_pixels_per_lane_cycle,1
ebe_singleport,bench_stream_end_ns,5743.86
ebe_singleport,bench_stream_start_ns,1191.9
ebe_singleport,cell_area_um2,6334.62
ebe_singleport,core_area_um2,19036.5
ebe_singleport,die_area_um2,20282.4
ebe_singleport,excepted_endpoints,186
ebe_singleport,exceptions,16
ebe_singleport,hold_slack_ns,0.006874
ebe_singleport,max_delays_ns,8.7407
ebe_singleport,period_ns,0.7407
ebe_singleport,setup_slack_ns,0.0104
ebe_singleport,synth_cells,37297
ebe_singleport,timed_endpoints,32363
ebe_singleport,wire_length_um,331367
ebe_spare,bench_latency_cycles,12
ebe_spare,bench_pixels_per_lane_cycle,1
ebe_spare,bench_stream_end_ns,5743.86
ebe_spare,bench_stream_start_ns,1191.9
ebe_spare,cell_area_um2,6341.35
ebe_spare,core_area_um2,19894.1
ebe_spare,die_area_um2,21167.4
ebe_spare,excepted_endpoints,186
ebe_spare,exceptions,16
ebe_spare,hold_slack_ns,0.008551
ebe_spare,max_delays_ns,8.7407
ebe_spare,period_ns,0.7407
ebe_spare,power_mw,65.268
ebe_spare,setup_slack_ns,0.02252
ebe_spare,synth_cells,38047
ebe_spare,timed_endpoints,31321
ebe_spare,wire_length_um,340932
