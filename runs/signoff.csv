name,figure,value
fib_bank,bench_age_hit_offset_frames,0
fib_bank,bench_burst_absorbed,40
fib_bank,bench_burst_absorbed_one_group,40
fib_bank,bench_burst_absorbed_spread,40
fib_bank,bench_cycles,8824
fib_bank,bench_full_end_ns,35735.1
fib_bank,bench_full_start_ns,27891.5
fib_bank,bench_idle_end_ns,46533.8
fib_bank,bench_idle_start_ns,35866.1
fib_bank,bench_launch_to_result,120
fib_bank,bench_learn_visible,27
fib_bank,bench_lq_peak,32
fib_bank,bench_v4_cycles_per_lookup,3
fib_bank,bench_v6_cycles_per_lookup,6
fib_bank,bench_wb_peak,3
fib_bank,bench_wb_peak_age_sweep,3
fib_bank,cell_area_um2,2802.45
fib_bank,core_area_um2,15743.6
fib_bank,die_area_um2,16350.3
fib_bank,excepted_endpoints,0
fib_bank,exceptions,2
fib_bank,hold_slack_ns,0.001672
fib_bank,period_ns,0.8889
fib_bank,power_mw,29.9834
fib_bank,setup_slack_ns,0.061594
fib_bank,synth_cells,16063
fib_bank,timed_endpoints,16430
fib_bank,wire_length_um,219145
fib_engine,bench_age_hit_offset_frames,0
fib_engine,bench_burst_absorbed,40
fib_engine,bench_burst_absorbed_one_group,40
fib_engine,bench_burst_absorbed_spread,40
fib_engine,bench_cycles,8824
fib_engine,bench_full_end_ns,35735.1
fib_engine,bench_full_start_ns,27891.5
fib_engine,bench_idle_end_ns,46533.8
fib_engine,bench_idle_start_ns,35866.1
fib_engine,bench_launch_to_result,120
fib_engine,bench_learn_visible,27
fib_engine,bench_lq_peak,32
fib_engine,bench_v4_cycles_per_lookup,3
fib_engine,bench_v6_cycles_per_lookup,6
fib_engine,bench_wb_peak,3
fib_engine,bench_wb_peak_age_sweep,3
fib_engine,cell_area_um2,5750.41
fib_engine,core_area_um2,9813.51
fib_engine,die_area_um2,10250.9
fib_engine,excepted_endpoints,0
fib_engine,exceptions,2
fib_engine,hold_slack_ns,0.004001
fib_engine,period_ns,0.8889
fib_engine,power_mw,9.98493
fib_engine,setup_slack_ns,0.009779
fib_engine,synth_cells,33085
fib_engine,timed_endpoints,33934
fib_engine,wire_length_um,290482
fib_slice,bench_age_hit_offset_frames,0
fib_slice,bench_burst_absorbed,40
fib_slice,bench_burst_absorbed_one_group,40
fib_slice,bench_burst_absorbed_spread,40
fib_slice,bench_cycles,8824
fib_slice,bench_full_end_ns,35735.1
fib_slice,bench_full_start_ns,27891.5
fib_slice,bench_idle_end_ns,46533.8
fib_slice,bench_idle_start_ns,35866.1
fib_slice,bench_launch_to_result,120
fib_slice,bench_learn_visible,27
fib_slice,bench_lq_peak,32
fib_slice,bench_v4_cycles_per_lookup,3
fib_slice,bench_v6_cycles_per_lookup,6
fib_slice,bench_wb_peak,3
fib_slice,bench_wb_peak_age_sweep,3
fib_slice,cell_area_um2,4241.88
fib_slice,core_area_um2,121293
fib_slice,die_area_um2,122844
fib_slice,excepted_endpoints,352
fib_slice,exceptions,18
fib_slice,hold_slack_ns,0.005661
fib_slice,max_delays_ns,10.8889
fib_slice,period_ns,0.8889
fib_slice,power_mw,166.877
fib_slice,setup_slack_ns,0.019818
fib_slice,synth_cells,23194
fib_slice,timed_endpoints,23856
fib_slice,wire_length_um,390635
