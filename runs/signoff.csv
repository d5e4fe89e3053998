name,figure,value
pampanga_rsc,bench_idle_latency_cycles,1367
pampanga_rsc,bench_lane_passes,5
pampanga_rsc,bench_same_index_segment_cycles,1308
pampanga_rsc,bench_segment_cycles,1294
pampanga_rsc,cell_area_um2,476572
pampanga_rsc,core_area_um2,5.92687e+06
pampanga_rsc,die_area_um2,6.0629e+06
pampanga_rsc,excepted_endpoints,3140
pampanga_rsc,exceptions,9
pampanga_rsc,hold_slack_ns,0.064673
pampanga_rsc,idle_latency_overhead_cycles,87
pampanga_rsc,max_delays_ns,10
pampanga_rsc,period_ns,13.333
pampanga_rsc,power_mw,116.343
pampanga_rsc,same_index_overhead_cycles,28
pampanga_rsc,segment_overhead_cycles,14
pampanga_rsc,setup_slack_ns,0.328685
pampanga_rsc,synth_cells,34917
pampanga_rsc,timed_endpoints,50001
pampanga_rsc,wire_length_um,1.99214e+06
pampanga_rsc_100,bench_idle_latency_cycles,1368
pampanga_rsc_100,bench_lane_passes,5
pampanga_rsc_100,bench_same_index_segment_cycles,1308
pampanga_rsc_100,bench_segment_cycles,1294
pampanga_rsc_100,cell_area_um2,509794
pampanga_rsc_100,core_area_um2,4.53934e+06
pampanga_rsc_100,die_area_um2,4.64058e+06
pampanga_rsc_100,excepted_endpoints,3160
pampanga_rsc_100,exceptions,9
pampanga_rsc_100,hold_slack_ns,0.106367
pampanga_rsc_100,idle_latency_overhead_cycles,88
pampanga_rsc_100,max_delays_ns,10
pampanga_rsc_100,period_ns,10
pampanga_rsc_100,power_mw,98.554
pampanga_rsc_100,same_index_overhead_cycles,28
pampanga_rsc_100,segment_overhead_cycles,14
pampanga_rsc_100,segment_time_ns,12940
pampanga_rsc_100,setup_slack_ns,0.413624
pampanga_rsc_100,synth_cells,36645
pampanga_rsc_100,timed_endpoints,52867
pampanga_rsc_100,wire_length_um,2.07448e+06
pampanga_rsc_90,bench_idle_latency_cycles,1368
pampanga_rsc_90,bench_lane_passes,5
pampanga_rsc_90,bench_same_index_segment_cycles,1308
pampanga_rsc_90,bench_segment_cycles,1294
pampanga_rsc_90,cell_area_um2,494425
pampanga_rsc_90,core_area_um2,5.92687e+06
pampanga_rsc_90,die_area_um2,6.0629e+06
pampanga_rsc_90,excepted_endpoints,3160
pampanga_rsc_90,exceptions,9
pampanga_rsc_90,hold_slack_ns,0.078092
pampanga_rsc_90,idle_latency_overhead_cycles,88
pampanga_rsc_90,max_delays_ns,10
pampanga_rsc_90,period_ns,11.111
pampanga_rsc_90,power_mw,134.909
pampanga_rsc_90,same_index_overhead_cycles,28
pampanga_rsc_90,segment_overhead_cycles,14
pampanga_rsc_90,segment_time_ns,14377.6
pampanga_rsc_90,setup_slack_ns,0.383312
pampanga_rsc_90,synth_cells,35697
pampanga_rsc_90,timed_endpoints,52696
pampanga_rsc_90,wire_length_um,2.13144e+06
pampanga_rsc_90_eco,bench_idle_latency_cycles,1367
pampanga_rsc_90_eco,bench_lane_passes,5
pampanga_rsc_90_eco,bench_same_index_segment_cycles,1309
pampanga_rsc_90_eco,bench_segment_cycles,1294
pampanga_rsc_90_eco,cell_area_um2,494425
pampanga_rsc_90_eco,core_area_um2,5.92687e+06
pampanga_rsc_90_eco,die_area_um2,6.0629e+06
pampanga_rsc_90_eco,excepted_endpoints,3160
pampanga_rsc_90_eco,exceptions,9
pampanga_rsc_90_eco,hold_slack_ns,0.078092
pampanga_rsc_90_eco,idle_latency_overhead_cycles,87
pampanga_rsc_90_eco,max_delays_ns,10
pampanga_rsc_90_eco,period_ns,11.111
pampanga_rsc_90_eco,power_mw,134.902
pampanga_rsc_90_eco,same_index_overhead_cycles,29
pampanga_rsc_90_eco,segment_overhead_cycles,14
pampanga_rsc_90_eco,segment_time_ns,14377.6
pampanga_rsc_90_eco,setup_slack_ns,0.383312
pampanga_rsc_90_eco,synth_cells,35649
pampanga_rsc_90_eco,timed_endpoints,52696
pampanga_rsc_90_eco,wire_length_um,2.13219e+06
pampanga_rsc_90_lp,bench_idle_latency_cycles,1367
pampanga_rsc_90_lp,bench_lane_passes,5
pampanga_rsc_90_lp,bench_same_index_segment_cycles,1309
pampanga_rsc_90_lp,bench_segment_cycles,1294
pampanga_rsc_90_lp,cell_area_um2,497492
pampanga_rsc_90_lp,core_area_um2,5.92687e+06
pampanga_rsc_90_lp,die_area_um2,6.0629e+06
pampanga_rsc_90_lp,excepted_endpoints,3160
pampanga_rsc_90_lp,exceptions,9
pampanga_rsc_90_lp,hold_slack_ns,0.071391
pampanga_rsc_90_lp,idle_latency_overhead_cycles,87
pampanga_rsc_90_lp,max_delays_ns,10
pampanga_rsc_90_lp,period_ns,11.111
pampanga_rsc_90_lp,power_mw,98.2927
pampanga_rsc_90_lp,same_index_overhead_cycles,29
pampanga_rsc_90_lp,segment_overhead_cycles,14
pampanga_rsc_90_lp,segment_time_ns,14377.6
pampanga_rsc_90_lp,setup_slack_ns,0.241641
pampanga_rsc_90_lp,synth_cells,35896
pampanga_rsc_90_lp,timed_endpoints,52744
pampanga_rsc_90_lp,wire_length_um,2.19575e+06
pampanga_rsc_compact,bench_idle_latency_cycles,1367
pampanga_rsc_compact,bench_lane_passes,5
pampanga_rsc_compact,bench_same_index_segment_cycles,1309
pampanga_rsc_compact,bench_segment_cycles,1294
pampanga_rsc_compact,cell_area_um2,494274
pampanga_rsc_compact,core_area_um2,4.53934e+06
pampanga_rsc_compact,die_area_um2,4.64058e+06
pampanga_rsc_compact,excepted_endpoints,3164
pampanga_rsc_compact,exceptions,9
pampanga_rsc_compact,hold_slack_ns,0.060467
pampanga_rsc_compact,idle_latency_overhead_cycles,87
pampanga_rsc_compact,max_delays_ns,10
pampanga_rsc_compact,period_ns,11.111
pampanga_rsc_compact,power_mw,97.7504
pampanga_rsc_compact,same_index_overhead_cycles,29
pampanga_rsc_compact,segment_overhead_cycles,14
pampanga_rsc_compact,segment_time_ns,14377.6
pampanga_rsc_compact,setup_slack_ns,0.403988
pampanga_rsc_compact,synth_cells,35790
pampanga_rsc_compact,timed_endpoints,52746
pampanga_rsc_compact,wire_length_um,2.03525e+06
pampanga_rsc_eco,bench_idle_latency_cycles,1367
pampanga_rsc_eco,bench_lane_passes,5
pampanga_rsc_eco,bench_same_index_segment_cycles,1308
pampanga_rsc_eco,bench_segment_cycles,1294
pampanga_rsc_eco,cell_area_um2,477020
pampanga_rsc_eco,core_area_um2,5.92687e+06
pampanga_rsc_eco,die_area_um2,6.0629e+06
pampanga_rsc_eco,excepted_endpoints,3140
pampanga_rsc_eco,exceptions,9
pampanga_rsc_eco,hold_slack_ns,0.064989
pampanga_rsc_eco,idle_latency_overhead_cycles,87
pampanga_rsc_eco,max_delays_ns,10
pampanga_rsc_eco,period_ns,13.333
pampanga_rsc_eco,power_mw,116.357
pampanga_rsc_eco,same_index_overhead_cycles,28
pampanga_rsc_eco,segment_overhead_cycles,14
pampanga_rsc_eco,setup_slack_ns,0.328347
pampanga_rsc_eco,synth_cells,34741
pampanga_rsc_eco,timed_endpoints,50001
pampanga_rsc_eco,wire_length_um,1.99959e+06
pampanga_rsc_gated,bench_idle_latency_cycles,1367
pampanga_rsc_gated,bench_lane_passes,5
pampanga_rsc_gated,bench_same_index_segment_cycles,1309
pampanga_rsc_gated,bench_segment_cycles,1294
pampanga_rsc_gated,cell_area_um2,503781
pampanga_rsc_gated,core_area_um2,4.53934e+06
pampanga_rsc_gated,die_area_um2,4.64058e+06
pampanga_rsc_gated,excepted_endpoints,3160
pampanga_rsc_gated,exceptions,9
pampanga_rsc_gated,hold_slack_ns,0.096744
pampanga_rsc_gated,idle_latency_overhead_cycles,87
pampanga_rsc_gated,max_delays_ns,10
pampanga_rsc_gated,period_ns,11.111
pampanga_rsc_gated,power_mw,92.093
pampanga_rsc_gated,same_index_overhead_cycles,29
pampanga_rsc_gated,segment_overhead_cycles,14
pampanga_rsc_gated,segment_time_ns,14377.6
pampanga_rsc_gated,setup_slack_ns,0.462395
pampanga_rsc_gated,synth_cells,36043
pampanga_rsc_gated,timed_endpoints,52867
pampanga_rsc_gated,wire_length_um,2.0612e+06
