name,figure,value
mre_slice,bench_ack_delay_mean,4.17
mre_slice,bench_cycles,61620
mre_slice,bench_latency_cycles,6
mre_slice,bench_port_share_max,0.5337
mre_slice,bench_retry_delay_mean,4.97
mre_slice,bench_retry_descriptors_per_cycle,1
mre_slice,bench_retry_share,0.1003
mre_slice,bench_retry_turnaround_cycles,2
mre_slice,bench_slice_decrements_per_cycle,1.73
mre_slice,bench_window_end_ns,50120.5
mre_slice,bench_window_start_ns,46568.5
mre_slice,bench_writes_per_cycle,1
mre_slice,cell_area_um2,4394.98
mre_slice,core_area_um2,12107.5
mre_slice,die_area_um2,12432.2
mre_slice,excepted_endpoints,0
mre_slice,exceptions,2
mre_slice,hold_slack_ns,0.014144
mre_slice,period_ns,0.8888
mre_slice,power_mw,86.5382
mre_slice,setup_slack_ns,0.034426
mre_slice,synth_cells,23256
mre_slice,timed_endpoints,25580
mre_slice,wire_length_um,198665
mre_slice_eco,bench_ack_delay_mean,4.17
mre_slice_eco,bench_cycles,61620
mre_slice_eco,bench_in_ready_after_down_edges,5
mre_slice_eco,bench_latency_cycles,6
mre_slice_eco,bench_port_share_max,0.5337
mre_slice_eco,bench_retry_delay_mean,4.97
mre_slice_eco,bench_retry_descriptors_per_cycle,1
mre_slice_eco,bench_retry_share,0.1003
mre_slice_eco,bench_retry_turnaround_cycles,2
mre_slice_eco,bench_slice_decrements_per_cycle,1.73
mre_slice_eco,bench_window_end_ns,50120.5
mre_slice_eco,bench_window_start_ns,46568.5
mre_slice_eco,bench_writes_per_cycle,1
mre_slice_eco,bench_writes_per_cycle_port_down,1
mre_slice_eco,cell_area_um2,4632.02
mre_slice_eco,core_area_um2,12107.5
mre_slice_eco,die_area_um2,12432.2
mre_slice_eco,excepted_endpoints,0
mre_slice_eco,exceptions,2
mre_slice_eco,hold_slack_ns,0.006295
mre_slice_eco,period_ns,0.8888
mre_slice_eco,power_mw,86.8562
mre_slice_eco,setup_slack_ns,0.018516
mre_slice_eco,synth_cells,24268
mre_slice_eco,timed_endpoints,26192
mre_slice_eco,wire_length_um,219244
mre_slice_power,bench_ack_delay_mean,4.17
mre_slice_power,bench_cycles,61620
mre_slice_power,bench_in_ready_after_down_edges,5
mre_slice_power,bench_latency_cycles,6
mre_slice_power,bench_port_share_max,0.5337
mre_slice_power,bench_retry_delay_mean,4.97
mre_slice_power,bench_retry_descriptors_per_cycle,1
mre_slice_power,bench_retry_share,0.1003
mre_slice_power,bench_retry_turnaround_cycles,2
mre_slice_power,bench_slice_decrements_per_cycle,1.73
mre_slice_power,bench_window_end_ns,50120.5
mre_slice_power,bench_window_start_ns,46568.5
mre_slice_power,bench_writes_per_cycle,1
mre_slice_power,bench_writes_per_cycle_port_down,1
mre_slice_power,cell_area_um2,4633.51
mre_slice_power,core_area_um2,12107.5
mre_slice_power,die_area_um2,12432.2
mre_slice_power,excepted_endpoints,0
mre_slice_power,exceptions,2
mre_slice_power,hold_slack_ns,0.005327
mre_slice_power,period_ns,0.8888
mre_slice_power,power_mw,63.3426
mre_slice_power,setup_slack_ns,0.020622
mre_slice_power,synth_cells,24298
mre_slice_power,timed_endpoints,26208
mre_slice_power,wire_length_um,219360
mre_slice_spare,bench_ack_delay_mean,4.17
mre_slice_spare,bench_cycles,61620
mre_slice_spare,bench_in_ready_after_down_edges,5
mre_slice_spare,bench_latency_cycles,6
mre_slice_spare,bench_port_share_max,0.5337
mre_slice_spare,bench_retry_delay_mean,4.97
mre_slice_spare,bench_retry_descriptors_per_cycle,1
mre_slice_spare,bench_retry_share,0.1003
mre_slice_spare,bench_retry_turnaround_cycles,2
mre_slice_spare,bench_slice_decrements_per_cycle,1.73
mre_slice_spare,bench_window_end_ns,50120.5
mre_slice_spare,bench_window_start_ns,46568.5
mre_slice_spare,bench_writes_per_cycle,1
mre_slice_spare,bench_writes_per_cycle_port_down,1
mre_slice_spare,cell_area_um2,4712.94
mre_slice_spare,core_area_um2,12107.5
mre_slice_spare,die_area_um2,12432.2
mre_slice_spare,excepted_endpoints,0
mre_slice_spare,exceptions,2
mre_slice_spare,hold_slack_ns,0.005948
mre_slice_spare,period_ns,0.8888
mre_slice_spare,power_mw,84.2757
mre_slice_spare,setup_slack_ns,0.020613
mre_slice_spare,synth_cells,24298
mre_slice_spare,timed_endpoints,26208
mre_slice_spare,wire_length_um,219958
mre_top,bench_ack_delay_mean,4.17
mre_top,bench_cycles,61620
mre_top,bench_latency_cycles,6
mre_top,bench_port_share_max,0.5337
mre_top,bench_retry_delay_mean,4.97
mre_top,bench_retry_descriptors_per_cycle,1
mre_top,bench_retry_share,0.1003
mre_top,bench_retry_turnaround_cycles,2
mre_top,bench_slice_decrements_per_cycle,1.73
mre_top,bench_window_end_ns,50120.5
mre_top,bench_window_start_ns,46568.5
mre_top,bench_writes_per_cycle,1
mre_top,cell_area_um2,5218.66
mre_top,core_area_um2,109810
mre_top,die_area_um2,110649
mre_top,excepted_endpoints,344
mre_top,exceptions,18
mre_top,hold_slack_ns,0.009103
mre_top,max_delays_ns,5.7776
mre_top,period_ns,0.8888
mre_top,power_mw,400.349
mre_top,setup_slack_ns,0.006307
mre_top,synth_cells,15544
mre_top,timed_endpoints,37774
mre_top,wire_length_um,234741
mre_top_eco,bench_ack_delay_mean,4.17
mre_top_eco,bench_cycles,61620
mre_top_eco,bench_in_ready_after_down_edges,5
mre_top_eco,bench_latency_cycles,6
mre_top_eco,bench_port_share_max,0.5337
mre_top_eco,bench_retry_delay_mean,4.97
mre_top_eco,bench_retry_descriptors_per_cycle,1
mre_top_eco,bench_retry_share,0.1003
mre_top_eco,bench_retry_turnaround_cycles,2
mre_top_eco,bench_slice_decrements_per_cycle,1.73
mre_top_eco,bench_window_end_ns,50120.5
mre_top_eco,bench_window_start_ns,46568.5
mre_top_eco,bench_writes_per_cycle,1
mre_top_eco,bench_writes_per_cycle_port_down,1
mre_top_eco,cell_area_um2,5218.66
mre_top_eco,core_area_um2,109810
mre_top_eco,die_area_um2,110649
mre_top_eco,excepted_endpoints,344
mre_top_eco,exceptions,18
mre_top_eco,hold_slack_ns,0.009276
mre_top_eco,max_delays_ns,5.7776
mre_top_eco,period_ns,0.8888
mre_top_eco,power_mw,401.621
mre_top_eco,setup_slack_ns,0.006146
mre_top_eco,synth_cells,15544
mre_top_eco,timed_endpoints,37774
mre_top_eco,wire_length_um,234741
mre_top_lockup,bench_ack_delay_mean,4.17
mre_top_lockup,bench_cycles,61620
mre_top_lockup,bench_in_ready_after_down_edges,5
mre_top_lockup,bench_latency_cycles,6
mre_top_lockup,bench_port_share_max,0.5337
mre_top_lockup,bench_retry_delay_mean,4.97
mre_top_lockup,bench_retry_descriptors_per_cycle,1
mre_top_lockup,bench_retry_share,0.1003
mre_top_lockup,bench_retry_turnaround_cycles,2
mre_top_lockup,bench_slice_decrements_per_cycle,1.73
mre_top_lockup,bench_window_end_ns,50120.5
mre_top_lockup,bench_window_start_ns,46568.5
mre_top_lockup,bench_writes_per_cycle,1
mre_top_lockup,bench_writes_per_cycle_port_down,1
mre_top_lockup,cell_area_um2,5504.45
mre_top_lockup,core_area_um2,109810
mre_top_lockup,die_area_um2,110649
mre_top_lockup,excepted_endpoints,226
mre_top_lockup,exceptions,15
mre_top_lockup,hold_slack_ns,0.010182
mre_top_lockup,max_delays_ns,5.7776
mre_top_lockup,period_ns,0.8888
mre_top_lockup,power_mw,386.793
mre_top_lockup,setup_slack_ns,0.005092
mre_top_lockup,synth_cells,15585
mre_top_lockup,timed_endpoints,37794
mre_top_lockup,wire_length_um,236719
mre_top_power,bench_ack_delay_mean,4.17
mre_top_power,bench_cycles,61620
mre_top_power,bench_in_ready_after_down_edges,5
mre_top_power,bench_latency_cycles,6
mre_top_power,bench_port_share_max,0.5337
mre_top_power,bench_retry_delay_mean,4.97
mre_top_power,bench_retry_descriptors_per_cycle,1
mre_top_power,bench_retry_share,0.1003
mre_top_power,bench_retry_turnaround_cycles,2
mre_top_power,bench_slice_decrements_per_cycle,1.73
mre_top_power,bench_window_end_ns,50120.5
mre_top_power,bench_window_start_ns,46568.5
mre_top_power,bench_writes_per_cycle,1
mre_top_power,bench_writes_per_cycle_port_down,1
mre_top_power,cell_area_um2,5226.22
mre_top_power,core_area_um2,109810
mre_top_power,die_area_um2,110649
mre_top_power,excepted_endpoints,344
mre_top_power,exceptions,18
mre_top_power,hold_slack_ns,0.009892
mre_top_power,max_delays_ns,5.7776
mre_top_power,period_ns,0.8888
mre_top_power,power_mw,281.39
mre_top_power,setup_slack_ns,0.006827
mre_top_power,synth_cells,15585
mre_top_power,timed_endpoints,37792
mre_top_power,wire_length_um,235298
mre_top_spare,bench_ack_delay_mean,4.17
mre_top_spare,bench_cycles,61620
mre_top_spare,bench_in_ready_after_down_edges,5
mre_top_spare,bench_latency_cycles,6
mre_top_spare,bench_port_share_max,0.5337
mre_top_spare,bench_retry_delay_mean,4.97
mre_top_spare,bench_retry_descriptors_per_cycle,1
mre_top_spare,bench_retry_share,0.1003
mre_top_spare,bench_retry_turnaround_cycles,2
mre_top_spare,bench_slice_decrements_per_cycle,1.73
mre_top_spare,bench_window_end_ns,50120.5
mre_top_spare,bench_window_start_ns,46568.5
mre_top_spare,bench_writes_per_cycle,1
mre_top_spare,bench_writes_per_cycle_port_down,1
mre_top_spare,cell_area_um2,5504.23
mre_top_spare,core_area_um2,109810
mre_top_spare,die_area_um2,110649
mre_top_spare,excepted_endpoints,344
mre_top_spare,exceptions,18
mre_top_spare,hold_slack_ns,0.010182
mre_top_spare,max_delays_ns,5.7776
mre_top_spare,period_ns,0.8888
mre_top_spare,power_mw,386.793
mre_top_spare,setup_slack_ns,0.005092
mre_top_spare,synth_cells,15585
mre_top_spare,timed_endpoints,37792
mre_top_spare,wire_length_um,236714
