name,figure,value
tse_slice,bench_delivery_latency_cycles,13
tse_slice,bench_deskew_range_ns,262
tse_slice,bench_interchange_words_per_kcycle,6550.8
tse_slice,bench_read_latency_cycles,5
tse_slice,bench_reorder_peak_lag_rounds,1
tse_slice,cell_area_um2,1717.03
tse_slice,core_area_um2,6802.44
tse_slice,die_area_um2,7576.93
tse_slice,excepted_endpoints,0
tse_slice,exceptions,4
tse_slice,hold_slack_ns,0.009137
tse_slice,period_ns,1
tse_slice,power_mw,68.397
tse_slice,setup_slack_ns,0.170882
tse_slice,synth_cells,8269
tse_slice,timed_endpoints,11214
tse_slice,wire_length_um,74777
tse_top,bench_delivery_latency_cycles,13
tse_top,bench_deskew_range_ns,262
tse_top,bench_interchange_words_per_kcycle,6550.8
tse_top,bench_read_latency_cycles,5
tse_top,bench_reorder_peak_lag_rounds,1
tse_top,cell_area_um2,28613.7
tse_top,core_area_um2,115825
tse_top,die_area_um2,117303
tse_top,excepted_endpoints,24263
tse_top,exceptions,8
tse_top,hold_slack_ns,0.005897
tse_top,max_delays_ns,11.8
tse_top,period_ns,1
tse_top,power_mw,600.606
tse_top,setup_slack_ns,0.043085
tse_top,synth_cells,128248
tse_top,timed_endpoints,162530
tse_top,wire_length_um,1.71075e+06
