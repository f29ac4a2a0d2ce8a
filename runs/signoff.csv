name,figure,value
xbar_global,bench_steps_per_cycle,1
xbar_global,bench_workload_end_ns,24259
xbar_global,bench_workload_start_ns,20259
xbar_global,cell_area_um2,3593.28
xbar_global,core_area_um2,24939.9
xbar_global,die_area_um2,25790.9
xbar_global,excepted_endpoints,0
xbar_global,exceptions,1
xbar_global,hold_slack_ns,0.008248
xbar_global,period_ns,1
xbar_global,power_mw,34.0084
xbar_global,setup_slack_ns,0.124873
xbar_global,synth_cells,16070
xbar_global,timed_endpoints,19420
xbar_global,wire_length_um,259802
xbar_global_1200,bench_steps_per_cycle,1
xbar_global_1200,bench_workload_end_ns,24259
xbar_global_1200,bench_workload_start_ns,20259
xbar_global_1200,cell_area_um2,3724.42
xbar_global_1200,core_area_um2,24939.9
xbar_global_1200,die_area_um2,25790.9
xbar_global_1200,excepted_endpoints,0
xbar_global_1200,exceptions,1
xbar_global_1200,hold_slack_ns,0.006254
xbar_global_1200,period_ns,0.833
xbar_global_1200,power_mw,41.4443
xbar_global_1200,setup_slack_ns,0.029193
xbar_global_1200,synth_cells,16172
xbar_global_1200,timed_endpoints,19420
xbar_global_1200,wire_length_um,266524
xbar_global_b0,bench_steps_per_cycle,1
xbar_global_b0,bench_workload_end_ns,24259
xbar_global_b0,bench_workload_start_ns,20259
xbar_global_b0,cell_area_um2,3593.34
xbar_global_b0,core_area_um2,24939.9
xbar_global_b0,die_area_um2,25790.9
xbar_global_b0,excepted_endpoints,0
xbar_global_b0,exceptions,1
xbar_global_b0,hold_slack_ns,0.006257
xbar_global_b0,period_ns,1
xbar_global_b0,power_mw,34.0086
xbar_global_b0,setup_slack_ns,0.124873
xbar_global_b0,synth_cells,16070
xbar_global_b0,timed_endpoints,19420
xbar_global_b0,wire_length_um,259802
xbar_global_wide,bench_steps_per_cycle,1
xbar_global_wide,bench_workload_end_ns,24259
xbar_global_wide,bench_workload_start_ns,20259
xbar_global_wide,cell_area_um2,3675.55
xbar_global_wide,core_area_um2,24939.9
xbar_global_wide,die_area_um2,25790.9
xbar_global_wide,excepted_endpoints,0
xbar_global_wide,exceptions,1
xbar_global_wide,hold_slack_ns,0.008372
xbar_global_wide,period_ns,1
xbar_global_wide,power_mw,26.4902
xbar_global_wide,setup_slack_ns,0.063772
xbar_global_wide,synth_cells,16962
xbar_global_wide,timed_endpoints,19339
xbar_global_wide,wire_length_um,291041
xbar_quadrant,bench_steps_per_cycle,1
xbar_quadrant,bench_workload_end_ns,24259
xbar_quadrant,bench_workload_start_ns,20259
xbar_quadrant,cell_area_um2,3059.13
xbar_quadrant,core_area_um2,23130.6
xbar_quadrant,die_area_um2,23792.5
xbar_quadrant,excepted_endpoints,0
xbar_quadrant,exceptions,1
xbar_quadrant,hold_slack_ns,0.009494
xbar_quadrant,period_ns,1
xbar_quadrant,power_mw,33.7133
xbar_quadrant,setup_slack_ns,0.156022
xbar_quadrant,synth_cells,13592
xbar_quadrant,timed_endpoints,18104
xbar_quadrant,wire_length_um,206266
xbar_quadrant_1200,bench_steps_per_cycle,1
xbar_quadrant_1200,bench_workload_end_ns,24259
xbar_quadrant_1200,bench_workload_start_ns,20259
xbar_quadrant_1200,cell_area_um2,2980.44
xbar_quadrant_1200,core_area_um2,23130.6
xbar_quadrant_1200,die_area_um2,23792.5
xbar_quadrant_1200,excepted_endpoints,0
xbar_quadrant_1200,exceptions,1
xbar_quadrant_1200,hold_slack_ns,0.007289
xbar_quadrant_1200,period_ns,0.833
xbar_quadrant_1200,power_mw,39.8788
xbar_quadrant_1200,setup_slack_ns,0.046017
xbar_quadrant_1200,synth_cells,13608
xbar_quadrant_1200,timed_endpoints,18104
xbar_quadrant_1200,wire_length_um,205455
xbar_quadrant_b0,bench_steps_per_cycle,1
xbar_quadrant_b0,bench_workload_end_ns,24259
xbar_quadrant_b0,bench_workload_start_ns,20259
xbar_quadrant_b0,cell_area_um2,3059.13
xbar_quadrant_b0,core_area_um2,23130.6
xbar_quadrant_b0,die_area_um2,23792.5
xbar_quadrant_b0,excepted_endpoints,0
xbar_quadrant_b0,exceptions,1
xbar_quadrant_b0,hold_slack_ns,0.007324
xbar_quadrant_b0,period_ns,1
xbar_quadrant_b0,power_mw,33.7132
xbar_quadrant_b0,setup_slack_ns,0.146444
xbar_quadrant_b0,synth_cells,13592
xbar_quadrant_b0,timed_endpoints,18104
xbar_quadrant_b0,wire_length_um,206266
xbar_quadrant_wide,bench_steps_per_cycle,1
xbar_quadrant_wide,bench_workload_end_ns,24259
xbar_quadrant_wide,bench_workload_start_ns,20259
xbar_quadrant_wide,cell_area_um2,3219.86
xbar_quadrant_wide,core_area_um2,23130.6
xbar_quadrant_wide,die_area_um2,23792.5
xbar_quadrant_wide,excepted_endpoints,0
xbar_quadrant_wide,exceptions,1
xbar_quadrant_wide,hold_slack_ns,0.007059
xbar_quadrant_wide,period_ns,1
xbar_quadrant_wide,power_mw,25.7861
xbar_quadrant_wide,setup_slack_ns,0.131451
xbar_quadrant_wide,synth_cells,15011
xbar_quadrant_wide,timed_endpoints,18023
xbar_quadrant_wide,wire_length_um,218234
xbar_top,bench_steps_per_cycle,1
xbar_top,bench_workload_end_ns,24259
xbar_top,bench_workload_start_ns,20259
xbar_top,cell_area_um2,1918.63
xbar_top,core_area_um2,134582
xbar_top,die_area_um2,135378
xbar_top,excepted_endpoints,24
xbar_top,exceptions,7
xbar_top,hold_slack_ns,0.010314
xbar_top,max_delays_ns,3
xbar_top,period_ns,1
xbar_top,power_mw,181.051
xbar_top,setup_slack_ns,0.055847
xbar_top,synth_cells,3922
xbar_top,timed_endpoints,15571
xbar_top,wire_length_um,246960
xbar_top_1200,bench_steps_per_cycle,1
xbar_top_1200,bench_workload_end_ns,24259
xbar_top_1200,bench_workload_start_ns,20259
xbar_top_1200,cell_area_um2,1889.92
xbar_top_1200,core_area_um2,134582
xbar_top_1200,die_area_um2,135378
xbar_top_1200,excepted_endpoints,24
xbar_top_1200,exceptions,8
xbar_top_1200,hold_slack_ns,0.003805
xbar_top_1200,max_delays_ns,2.499
xbar_top_1200,period_ns,0.833
xbar_top_1200,power_mw,215.443
xbar_top_1200,setup_slack_ns,0.046823
xbar_top_1200,synth_cells,3904
xbar_top_1200,timed_endpoints,15571
xbar_top_1200,wire_length_um,251162
xbar_top_b0,bench_steps_per_cycle,1
xbar_top_b0,bench_workload_end_ns,24259
xbar_top_b0,bench_workload_start_ns,20259
xbar_top_b0,cell_area_um2,1918.63
xbar_top_b0,core_area_um2,134582
xbar_top_b0,die_area_um2,135378
xbar_top_b0,excepted_endpoints,24
xbar_top_b0,exceptions,7
xbar_top_b0,hold_slack_ns,0.006314
xbar_top_b0,max_delays_ns,3
xbar_top_b0,period_ns,1
xbar_top_b0,power_mw,181.051
xbar_top_b0,setup_slack_ns,0.055847
xbar_top_b0,synth_cells,3922
xbar_top_b0,timed_endpoints,15571
xbar_top_b0,wire_length_um,246960
xbar_top_wide,bench_steps_per_cycle,1
xbar_top_wide,bench_workload_end_ns,24259
xbar_top_wide,bench_workload_start_ns,20259
xbar_top_wide,cell_area_um2,1941.84
xbar_top_wide,core_area_um2,134582
xbar_top_wide,die_area_um2,135378
xbar_top_wide,excepted_endpoints,24
xbar_top_wide,exceptions,7
xbar_top_wide,hold_slack_ns,0.009268
xbar_top_wide,max_delays_ns,3
xbar_top_wide,period_ns,1
xbar_top_wide,power_mw,141.93
xbar_top_wide,setup_slack_ns,0.097123
xbar_top_wide,synth_cells,3922
xbar_top_wide,timed_endpoints,15571
xbar_top_wide,wire_length_um,251025
