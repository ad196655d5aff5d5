name,figure,value
mre_slice,bench_cycles,11508
mre_slice,bench_latency_cycles,6
mre_slice,bench_retry_descriptors_per_cycle,1
mre_slice,bench_slice_decrements_per_cycle,1.48
mre_slice,bench_window_end_ns,5480.7
mre_slice,bench_window_start_ns,1928.7
mre_slice,bench_writes_per_cycle,0.4783
mre_slice,cell_area_um2,5012.43
mre_slice,core_area_um2,13019.9
mre_slice,die_area_um2,13347.9
mre_slice,excepted_endpoints,0
mre_slice,exceptions,2
mre_slice,hold_slack_ns,0.016033
mre_slice,period_ns,0.8888
mre_slice,power_mw,89.3876
mre_slice,setup_slack_ns,0.032864
mre_slice,synth_cells,27261
mre_slice,timed_endpoints,26760
mre_slice,wire_length_um,253817
mre_top,bench_cycles,11508
mre_top,bench_latency_cycles,6
mre_top,bench_retry_descriptors_per_cycle,1
mre_top,bench_slice_decrements_per_cycle,1.48
mre_top,bench_window_end_ns,5480.7
mre_top,bench_window_start_ns,1928.7
mre_top,bench_writes_per_cycle,0.4783
mre_top,cell_area_um2,3273.27
mre_top,core_area_um2,111902
mre_top,die_area_um2,112743
mre_top,excepted_endpoints,344
mre_top,exceptions,18
mre_top,hold_slack_ns,0.003986
mre_top,max_delays_ns,5.7776
mre_top,period_ns,0.8888
mre_top,power_mw,414.665
mre_top,setup_slack_ns,0.023252
mre_top,synth_cells,16239
mre_top,timed_endpoints,21726
mre_top,wire_length_um,214966
