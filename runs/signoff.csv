name,figure,value
tpg_link,bench_full_load_end_ns,208970
tpg_link,bench_full_load_start_ns,152221
tpg_link,bench_idle_end_ns,267666
tpg_link,bench_idle_start_ns,242157
tpg_link,bench_line_rate_late_times,27
tpg_link,bench_line_rate_limit_mbytes_per_s,825.9
tpg_link,bench_line_rate_mbytes_per_s,672.1
tpg_link,bench_merge_latency_cycles,8
tpg_link,bench_merge_mbytes_per_s,940.8
tpg_link,cell_area_um2,509318
tpg_link,core_area_um2,1.70554e+06
tpg_link,die_area_um2,1.72752e+06
tpg_link,excepted_endpoints,8
tpg_link,exceptions,6
tpg_link,hold_slack_ns,0.093871
tpg_link,max_delays_ns,8
tpg_link,period_ns,8.503
tpg_link,power_mw,14.161
tpg_link,setup_slack_ns,0.225278
tpg_link,synth_cells,14281
tpg_link,timed_endpoints,29842
tpg_link,wire_length_um,2.54684e+06
