name,figure,value
tpg,bench_full_load_end_ns,202967
tpg,bench_full_load_start_ns,146218
tpg,bench_idle_end_ns,267717
tpg,bench_idle_start_ns,242208
tpg,bench_line_rate_late_times,0
tpg,bench_line_rate_limit_mbytes_per_s,826
tpg,bench_line_rate_links_mbytes_per_s,830.9
tpg,bench_line_rate_mbytes_per_s,847
tpg,bench_line_rate_skew_late_times,0
tpg,bench_line_rate_skew_links_mbytes_per_s,568.4
tpg,bench_line_rate_skew_mbytes_per_s,591
tpg,bench_merge_latency_cycles,8
tpg,bench_merge_mbytes_per_s,940.8
tpg,cell_area_um2,616994
tpg,core_area_um2,8.4248e+06
tpg,die_area_um2,8.47654e+06
tpg,excepted_endpoints,324
tpg,exceptions,10
tpg,hold_slack_ns,0.105576
tpg,max_delays_ns,8
tpg,period_ns,8.503
tpg,power_mw,104.465
tpg,setup_slack_ns,0.371565
tpg,synth_cells,21885
tpg,timed_endpoints,25954
tpg,wire_length_um,2.88872e+06
tpg_link,bench_both_ways_inbound_mbytes_per_s,794.5
tpg_link,bench_both_ways_late_times,0
tpg_link,bench_both_ways_links_mbytes_per_s,1587.7
tpg_link,bench_both_ways_outbound_mbytes_per_s,793.1
tpg_link,bench_full_load_end_ns,202967
tpg_link,bench_full_load_start_ns,146218
tpg_link,bench_idle_end_ns,267717
tpg_link,bench_idle_start_ns,242208
tpg_link,bench_line_rate_late_times,0
tpg_link,bench_line_rate_limit_mbytes_per_s,826
tpg_link,bench_line_rate_links_mbytes_per_s,830.9
tpg_link,bench_line_rate_mbytes_per_s,847
tpg_link,bench_merge_latency_cycles,8
tpg_link,bench_merge_mbytes_per_s,940.8
tpg_link,cell_area_um2,566329
tpg_link,core_area_um2,1.70554e+06
tpg_link,die_area_um2,1.72752e+06
tpg_link,excepted_endpoints,8
tpg_link,exceptions,6
tpg_link,hold_slack_ns,0.102124
tpg_link,max_delays_ns,8
tpg_link,period_ns,8.503
tpg_link,power_mw,17.0723
tpg_link,setup_slack_ns,0.125708
tpg_link,synth_cells,15905
tpg_link,timed_endpoints,31502
tpg_link,wire_length_um,3.1001e+06
