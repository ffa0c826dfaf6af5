name,figure,value
tsu_tile,bench_commits,73
tsu_tile,bench_cycles,37434
tsu_tile,bench_latency_cycles,50
tsu_tile,bench_lookups_per_cycle,1
tsu_tile,bench_workload_end_ns,32850
tsu_tile,bench_workload_start_ns,29290
tsu_tile,cell_area_um2,3395.13
tsu_tile,core_area_um2,4674.64
tsu_tile,die_area_um2,4981.29
tsu_tile,excepted_endpoints,6692
tsu_tile,exceptions,8
tsu_tile,hold_slack_ns,0.000871
tsu_tile,max_delays_ns,0.889
tsu_tile,period_ns,0.889
tsu_tile,power_mw,12.7607
tsu_tile,setup_slack_ns,0.009817
tsu_tile,synth_cells,14774
tsu_tile,timed_endpoints,20172
tsu_tile,wire_length_um,178319
tsu_top,bench_commits,73
tsu_top,bench_cycles,37434
tsu_top,bench_latency_cycles,50
tsu_top,bench_lookups_per_cycle,1
tsu_top,bench_workload_end_ns,32850
tsu_top,bench_workload_start_ns,29290
tsu_top,cell_area_um2,3169.44
tsu_top,core_area_um2,111158
tsu_top,die_area_um2,112198
tsu_top,excepted_endpoints,388
tsu_top,exceptions,8
tsu_top,hold_slack_ns,0.008092
tsu_top,max_delays_ns,0.889
tsu_top,period_ns,0.889
tsu_top,power_mw,113.114
tsu_top,setup_slack_ns,0.003542
tsu_top,synth_cells,13470
tsu_top,timed_endpoints,33124
tsu_top,wire_length_um,446331
tsu_top_eco1,bench_commits,73
tsu_top_eco1,bench_cycles,37434
tsu_top_eco1,bench_latency_cycles,50
tsu_top_eco1,bench_lookups_per_cycle,1
tsu_top_eco1,bench_workload_end_ns,32850
tsu_top_eco1,bench_workload_start_ns,29290
tsu_top_eco1,cell_area_um2,3192.58
tsu_top_eco1,core_area_um2,111158
tsu_top_eco1,die_area_um2,112198
tsu_top_eco1,excepted_endpoints,388
tsu_top_eco1,exceptions,8
tsu_top_eco1,hold_slack_ns,0.00908
tsu_top_eco1,max_delays_ns,0.889
tsu_top_eco1,period_ns,0.889
tsu_top_eco1,power_mw,113.199
tsu_top_eco1,setup_slack_ns,0.008409
tsu_top_eco1,synth_cells,13276
tsu_top_eco1,timed_endpoints,33124
tsu_top_eco1,wire_length_um,446999
