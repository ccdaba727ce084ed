name,figure,value
rsu_slice,bench_record_latency_max,10
rsu_slice,bench_sort_cycles,5537
rsu_slice,bench_sort_records,4096
rsu_slice,cell_area_um2,1881.67
rsu_slice,core_area_um2,4498.8
rsu_slice,die_area_um2,4650.09
rsu_slice,excepted_endpoints,0
rsu_slice,exceptions,1
rsu_slice,hold_slack_ns,0.006994
rsu_slice,period_ns,0.943
rsu_slice,power_mw,7.80183
rsu_slice,setup_slack_ns,0.022781
rsu_slice,synth_cells,11387
rsu_slice,timed_endpoints,7596
rsu_slice,wire_length_um,86364
rsu_slice_fast,bench_record_latency_max,10
rsu_slice_fast,bench_sort_cycles,5537
rsu_slice_fast,bench_sort_records,4096
rsu_slice_fast,cell_area_um2,1968.39
rsu_slice_fast,core_area_um2,4498.8
rsu_slice_fast,die_area_um2,4650.09
rsu_slice_fast,excepted_endpoints,0
rsu_slice_fast,exceptions,1
rsu_slice_fast,hold_slack_ns,0.011685
rsu_slice_fast,period_ns,0.893
rsu_slice_fast,power_mw,8.21456
rsu_slice_fast,setup_slack_ns,0.022187
rsu_slice_fast,synth_cells,11387
rsu_slice_fast,timed_endpoints,7596
rsu_slice_fast,wire_length_um,87435
rsu_top,bench_record_latency_max,10
rsu_top,bench_sort_cycles,5537
rsu_top,bench_sort_records,4096
rsu_top,cell_area_um2,2338.06
rsu_top,core_area_um2,32702.1
rsu_top,die_area_um2,33510.2
rsu_top,excepted_endpoints,648
rsu_top,exceptions,7
rsu_top,hold_slack_ns,0.010477
rsu_top,max_delays_ns,10.943
rsu_top,period_ns,0.943
rsu_top,power_mw,46.5747
rsu_top,setup_slack_ns,0.019283
rsu_top,sort_cycles_over_bound,-83
rsu_top,synth_cells,8178
rsu_top,timed_endpoints,13460
rsu_top,wire_length_um,198118
rsu_top_b,bench_hole_cycles,255
rsu_top_b,bench_record_latency_max,11
rsu_top_b,bench_sort_cycles,5468
rsu_top_b,bench_sort_cycles_raw,5723
rsu_top_b,bench_sort_records,4096
rsu_top_b,cell_area_um2,2338.06
rsu_top_b,core_area_um2,32702.1
rsu_top_b,die_area_um2,33510.2
rsu_top_b,excepted_endpoints,652
rsu_top_b,exceptions,7
rsu_top_b,hold_slack_ns,0.011307
rsu_top_b,max_delays_ns,10.943
rsu_top_b,period_ns,0.943
rsu_top_b,power_mw,46.4745
rsu_top_b,setup_slack_ns,0.004136
rsu_top_b,sort_cycles_over_bound,-152
rsu_top_b,synth_cells,8181
rsu_top_b,timed_endpoints,13492
rsu_top_b,wire_length_um,199477
rsu_top_b_fast,bench_hole_cycles,255
rsu_top_b_fast,bench_record_latency_max,11
rsu_top_b_fast,bench_sort_cycles,5468
rsu_top_b_fast,bench_sort_cycles_raw,5723
rsu_top_b_fast,bench_sort_records,4096
rsu_top_b_fast,cell_area_um2,2269.17
rsu_top_b_fast,core_area_um2,32702.1
rsu_top_b_fast,die_area_um2,33510.2
rsu_top_b_fast,excepted_endpoints,652
rsu_top_b_fast,exceptions,7
rsu_top_b_fast,hold_slack_ns,0.011566
rsu_top_b_fast,max_delays_ns,10.893
rsu_top_b_fast,period_ns,0.893
rsu_top_b_fast,power_mw,48.796
rsu_top_b_fast,setup_slack_ns,-0.009249
rsu_top_b_fast,sort_cycles_over_bound,-152
rsu_top_b_fast,synth_cells,8203
rsu_top_b_fast,timed_endpoints,13492
rsu_top_b_fast,wire_length_um,181689
rsu_top_fast,bench_record_latency_max,10
rsu_top_fast,bench_sort_cycles,5537
rsu_top_fast,bench_sort_records,4096
rsu_top_fast,cell_area_um2,2269.17
rsu_top_fast,core_area_um2,32702.1
rsu_top_fast,die_area_um2,33510.2
rsu_top_fast,excepted_endpoints,648
rsu_top_fast,exceptions,7
rsu_top_fast,hold_slack_ns,0.011446
rsu_top_fast,max_delays_ns,10.893
rsu_top_fast,period_ns,0.893
rsu_top_fast,power_mw,48.9008
rsu_top_fast,setup_slack_ns,0.013634
rsu_top_fast,sort_cycles_over_bound,-83
rsu_top_fast,synth_cells,8217
rsu_top_fast,timed_endpoints,13460
rsu_top_fast,wire_length_um,180356
rsu_top_hole,bench_hole_cycles,255
rsu_top_hole,bench_record_latency_max,11
rsu_top_hole,bench_sort_cycles,5468
rsu_top_hole,bench_sort_cycles_raw,5723
rsu_top_hole,bench_sort_records,4096
rsu_top_hole,cell_area_um2,2338.06
rsu_top_hole,core_area_um2,32702.1
rsu_top_hole,die_area_um2,33510.2
rsu_top_hole,excepted_endpoints,648
rsu_top_hole,exceptions,7
rsu_top_hole,hold_slack_ns,0.010522
rsu_top_hole,max_delays_ns,10.943
rsu_top_hole,period_ns,0.943
rsu_top_hole,power_mw,46.4545
rsu_top_hole,setup_slack_ns,0.007319
rsu_top_hole,sort_cycles_over_bound,-152
rsu_top_hole,synth_cells,8191
rsu_top_hole,timed_endpoints,13484
rsu_top_hole,wire_length_um,198465
rsu_top_keys,bench_record_latency_max,10
rsu_top_keys,bench_sort_cycles,5537
rsu_top_keys,bench_sort_records,4096
rsu_top_keys,cell_area_um2,2338.06
rsu_top_keys,core_area_um2,32702.1
rsu_top_keys,die_area_um2,33510.2
rsu_top_keys,excepted_endpoints,652
rsu_top_keys,exceptions,7
rsu_top_keys,hold_slack_ns,0.011677
rsu_top_keys,max_delays_ns,10.943
rsu_top_keys,period_ns,0.943
rsu_top_keys,power_mw,46.5953
rsu_top_keys,setup_slack_ns,0.019344
rsu_top_keys,sort_cycles_over_bound,-83
rsu_top_keys,synth_cells,8197
rsu_top_keys,timed_endpoints,13468
rsu_top_keys,wire_length_um,199120
