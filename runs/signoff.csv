name,figure,value
rsu_slice,bench_record_latency_max,10
rsu_slice,bench_sort_cycles,5537
rsu_slice,bench_sort_records,4096
rsu_slice,cell_area_um2,1869.9
rsu_slice,core_area_um2,4546.16
rsu_slice,die_area_um2,4698.03
rsu_slice,excepted_endpoints,0
rsu_slice,exceptions,1
rsu_slice,hold_slack_ns,0.012156
rsu_slice,period_ns,0.943
rsu_slice,power_mw,8.2363
rsu_slice,setup_slack_ns,0.026077
rsu_slice,synth_cells,11493
rsu_slice,timed_endpoints,7580
rsu_slice,wire_length_um,87886.5
rsu_slice_fast,bench_record_latency_max,10
rsu_slice_fast,bench_sort_cycles,5537
rsu_slice_fast,bench_sort_records,4096
rsu_slice_fast,cell_area_um2,1945.95
rsu_slice_fast,core_area_um2,4546.16
rsu_slice_fast,die_area_um2,4698.03
rsu_slice_fast,excepted_endpoints,0
rsu_slice_fast,exceptions,1
rsu_slice_fast,hold_slack_ns,0.00945
rsu_slice_fast,period_ns,0.893
rsu_slice_fast,power_mw,8.71748
rsu_slice_fast,setup_slack_ns,0.018278
rsu_slice_fast,synth_cells,11493
rsu_slice_fast,timed_endpoints,7580
rsu_slice_fast,wire_length_um,89056.7
rsu_top,bench_record_latency_max,10
rsu_top,bench_sort_cycles,5537
rsu_top,bench_sort_records,4096
rsu_top,cell_area_um2,2165.13
rsu_top,core_area_um2,32702.1
rsu_top,die_area_um2,33510.2
rsu_top,excepted_endpoints,644
rsu_top,exceptions,7
rsu_top,hold_slack_ns,0.011581
rsu_top,max_delays_ns,10.943
rsu_top,period_ns,0.943
rsu_top,power_mw,49.3974
rsu_top,setup_slack_ns,0.028688
rsu_top,sort_cycles_over_bound,-83
rsu_top,synth_cells,7847
rsu_top,timed_endpoints,13410
rsu_top,wire_length_um,170746
rsu_top_b,bench_hole_cycles,255
rsu_top_b,bench_record_latency_max,11
rsu_top_b,bench_sort_cycles,5468
rsu_top_b,bench_sort_cycles_raw,5723
rsu_top_b,bench_sort_records,4096
rsu_top_b,cell_area_um2,2165.13
rsu_top_b,core_area_um2,32702.1
rsu_top_b,die_area_um2,33510.2
rsu_top_b,excepted_endpoints,648
rsu_top_b,exceptions,7
rsu_top_b,hold_slack_ns,0.011586
rsu_top_b,max_delays_ns,10.943
rsu_top_b,period_ns,0.943
rsu_top_b,power_mw,49.2995
rsu_top_b,setup_slack_ns,0.022675
rsu_top_b,sort_cycles_over_bound,-152
rsu_top_b,synth_cells,7953
rsu_top_b,timed_endpoints,13442
rsu_top_b,wire_length_um,172368
rsu_top_fast,bench_record_latency_max,10
rsu_top_fast,bench_sort_cycles,5537
rsu_top_fast,bench_sort_records,4096
rsu_top_fast,cell_area_um2,2228.12
rsu_top_fast,core_area_um2,32702.1
rsu_top_fast,die_area_um2,33510.2
rsu_top_fast,excepted_endpoints,644
rsu_top_fast,exceptions,7
rsu_top_fast,hold_slack_ns,0.011286
rsu_top_fast,max_delays_ns,10.893
rsu_top_fast,period_ns,0.893
rsu_top_fast,power_mw,52.5531
rsu_top_fast,setup_slack_ns,0.042564
rsu_top_fast,sort_cycles_over_bound,-83
rsu_top_fast,synth_cells,7954
rsu_top_fast,timed_endpoints,13410
rsu_top_fast,wire_length_um,180792
