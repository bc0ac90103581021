name,figure,value
rsu_tile,bench_cycles,7610
rsu_tile,bench_east_util_permille,1000
rsu_tile,bench_hits_lost,0
rsu_tile,bench_upstream_permille,236
rsu_tile,bench_window_end_ns,63025
rsu_tile,bench_window_start_ns,13025
rsu_tile,cell_area_um2,198572
rsu_tile,core_area_um2,320032
rsu_tile,die_area_um2,334095
rsu_tile,excepted_endpoints,0
rsu_tile,exceptions,2
rsu_tile,hold_slack_ns,0.048639
rsu_tile,period_ns,12.5
rsu_tile,power_mw,16.3868
rsu_tile,setup_slack_ns,0.653657
rsu_tile,synth_cells,10565
rsu_tile,timed_endpoints,15686
rsu_tile,wire_length_um,721695
rsu_top,bench_cycles,7610
rsu_top,bench_east_util_permille,1000
rsu_top,bench_hits_lost,0
rsu_top,bench_upstream_permille,236
rsu_top,bench_window_end_ns,63025
rsu_top,bench_window_start_ns,13025
rsu_top,cell_area_um2,178067
rsu_top,core_area_um2,4.05312e+06
rsu_top,die_area_um2,4.12651e+06
rsu_top,excepted_endpoints,0
rsu_top,exceptions,2
rsu_top,hold_slack_ns,0.030276
rsu_top,period_ns,12.5
rsu_top,power_mw,132.048
rsu_top,setup_slack_ns,0.300052
rsu_top,synth_cells,7249
rsu_top,timed_endpoints,15948
rsu_top,wire_length_um,1.8849e+06
rsu_top_eco,bench_backlog_tile_min_permille,111
rsu_top_eco,bench_backlog_upstream_permille,547
rsu_top_eco,bench_cycles,8074
rsu_top_eco,bench_east_util_permille,1000
rsu_top_eco,bench_hits_lost,0
rsu_top_eco,bench_tile_min_permille,125
rsu_top_eco,bench_upstream_permille,500
rsu_top_eco,bench_window_end_ns,63025
rsu_top_eco,bench_window_start_ns,13025
rsu_top_eco,bench_workload_upstream_permille,500
rsu_top_eco,cell_area_um2,181037
rsu_top_eco,core_area_um2,4.0426e+06
rsu_top_eco,die_area_um2,4.1159e+06
rsu_top_eco,excepted_endpoints,0
rsu_top_eco,exceptions,2
rsu_top_eco,hold_slack_ns,0.030776
rsu_top_eco,period_ns,12.5
rsu_top_eco,power_mw,132.559
rsu_top_eco,setup_slack_ns,0.047194
rsu_top_eco,synth_cells,7430
rsu_top_eco,timed_endpoints,15984
rsu_top_eco,wire_length_um,1.86478e+06
