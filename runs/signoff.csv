name,figure,value
twe_cluster,bench_cycles,15388
twe_cluster,bench_evaluations_per_cycle,8
twe_cluster,bench_idle_end_ns,3662
twe_cluster,bench_idle_start_ns,79.6
twe_cluster,bench_two_tiles_end_ns,10196.2
twe_cluster,bench_two_tiles_start_ns,7582.3
twe_cluster,bench_workload_end_ns,10196.2
twe_cluster,bench_workload_start_ns,7582.3
twe_cluster,cell_area_um2,4285.38
twe_cluster,core_area_um2,113114
twe_cluster,die_area_um2,113263
twe_cluster,excepted_endpoints,1180
twe_cluster,exceptions,18
twe_cluster,hold_slack_ns,0.006966
twe_cluster,max_delays_ns,12.776
twe_cluster,period_ns,1.176
twe_cluster,power_mw,125.688
twe_cluster,setup_slack_ns,0.135577
twe_cluster,synth_cells,15640
twe_cluster,throughput_geval_per_s,6.8
twe_cluster,timed_endpoints,35722
twe_cluster,wire_length_um,542088
twe_cluster_900,bench_cycles,15406
twe_cluster_900,bench_evaluations_per_cycle,8
twe_cluster_900,bench_idle_end_ns,3466.8
twe_cluster_900,bench_idle_start_ns,78
twe_cluster_900,bench_two_tiles_end_ns,9644.2
twe_cluster_900,bench_two_tiles_start_ns,7174.1
twe_cluster_900,bench_workload_end_ns,9644.2
twe_cluster_900,bench_workload_start_ns,7174.1
twe_cluster_900,cell_area_um2,4185.38
twe_cluster_900,core_area_um2,113114
twe_cluster_900,die_area_um2,113263
twe_cluster_900,excepted_endpoints,1180
twe_cluster_900,exceptions,18
twe_cluster_900,hold_slack_ns,0.005793
twe_cluster_900,max_delays_ns,12.711
twe_cluster_900,period_ns,1.111
twe_cluster_900,power_mw,132.401
twe_cluster_900,setup_slack_ns,0.081123
twe_cluster_900,synth_cells,15614
twe_cluster_900,throughput_geval_per_s,7.2
twe_cluster_900,timed_endpoints,35722
twe_cluster_900,wire_length_um,537950
twe_cluster_eco1,bench_cycles,15388
twe_cluster_eco1,bench_evaluations_per_cycle,8
twe_cluster_eco1,bench_idle_end_ns,3662
twe_cluster_eco1,bench_idle_start_ns,79.6
twe_cluster_eco1,bench_two_tiles_end_ns,10196.2
twe_cluster_eco1,bench_two_tiles_start_ns,7582.3
twe_cluster_eco1,bench_workload_end_ns,10196.2
twe_cluster_eco1,bench_workload_start_ns,7582.3
twe_cluster_eco1,cell_area_um2,4296.67
twe_cluster_eco1,core_area_um2,113114
twe_cluster_eco1,die_area_um2,113263
twe_cluster_eco1,excepted_endpoints,1180
twe_cluster_eco1,exceptions,18
twe_cluster_eco1,hold_slack_ns,0.006966
twe_cluster_eco1,max_delays_ns,12.776
twe_cluster_eco1,period_ns,1.176
twe_cluster_eco1,power_mw,125.714
twe_cluster_eco1,setup_slack_ns,0.135817
twe_cluster_eco1,synth_cells,15651
twe_cluster_eco1,throughput_geval_per_s,6.8
twe_cluster_eco1,timed_endpoints,35722
twe_cluster_eco1,wire_length_um,546957
twe_tile,bench_cycles,15388
twe_tile,bench_evaluations_per_cycle,8
twe_tile,bench_idle_end_ns,3662
twe_tile,bench_idle_start_ns,79.6
twe_tile,bench_two_tiles_end_ns,10196.2
twe_tile,bench_two_tiles_start_ns,7582.3
twe_tile,bench_workload_end_ns,10196.2
twe_tile,bench_workload_start_ns,7582.3
twe_tile,cell_area_um2,3991.95
twe_tile,core_area_um2,6115.99
twe_tile,die_area_um2,6458.79
twe_tile,excepted_endpoints,0
twe_tile,exceptions,2
twe_tile,hold_slack_ns,0.010161
twe_tile,period_ns,1.176
twe_tile,power_mw,3.99374
twe_tile,setup_slack_ns,0.053451
twe_tile,synth_cells,17306
twe_tile,timed_endpoints,21842
twe_tile,wire_length_um,224820
twe_tile_900,bench_cycles,15406
twe_tile_900,bench_evaluations_per_cycle,8
twe_tile_900,bench_idle_end_ns,3466.8
twe_tile_900,bench_idle_start_ns,78
twe_tile_900,bench_two_tiles_end_ns,9644.2
twe_tile_900,bench_two_tiles_start_ns,7174.1
twe_tile_900,bench_workload_end_ns,9644.2
twe_tile_900,bench_workload_start_ns,7174.1
twe_tile_900,cell_area_um2,4009.63
twe_tile_900,core_area_um2,6115.99
twe_tile_900,die_area_um2,6458.79
twe_tile_900,excepted_endpoints,0
twe_tile_900,exceptions,2
twe_tile_900,hold_slack_ns,0.008229
twe_tile_900,period_ns,1.111
twe_tile_900,power_mw,4.20886
twe_tile_900,setup_slack_ns,0.045542
twe_tile_900,synth_cells,17380
twe_tile_900,timed_endpoints,21842
twe_tile_900,wire_length_um,214686
