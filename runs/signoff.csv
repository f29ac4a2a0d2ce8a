name,figure,value
xbar_global,bench_steps_per_cycle,1
xbar_global,bench_workload_end_ns,24259
xbar_global,bench_workload_start_ns,20259
xbar_global,cell_area_um2,3231.72
xbar_global,core_area_um2,24939.9
xbar_global,die_area_um2,25790.9
xbar_global,excepted_endpoints,0
xbar_global,exceptions,2
xbar_global,hold_slack_ns,0.007016
xbar_global,period_ns,1
xbar_global,power_mw,33.09
xbar_global,setup_slack_ns,0.156535
xbar_global,synth_cells,15958
xbar_global,timed_endpoints,17058
xbar_global,wire_length_um,255365
xbar_quadrant,bench_steps_per_cycle,1
xbar_quadrant,bench_workload_end_ns,24259
xbar_quadrant,bench_workload_start_ns,20259
xbar_quadrant,cell_area_um2,2762.12
xbar_quadrant,core_area_um2,23130.6
xbar_quadrant,die_area_um2,23792.5
xbar_quadrant,excepted_endpoints,0
xbar_quadrant,exceptions,2
xbar_quadrant,hold_slack_ns,0.006333
xbar_quadrant,period_ns,1
xbar_quadrant,power_mw,32.5418
xbar_quadrant,setup_slack_ns,0.196534
xbar_quadrant,synth_cells,14052
xbar_quadrant,timed_endpoints,15903
xbar_quadrant,wire_length_um,193411
xbar_top,bench_steps_per_cycle,1
xbar_top,bench_workload_end_ns,24259
xbar_top,bench_workload_start_ns,20259
xbar_top,cell_area_um2,1648.24
xbar_top,core_area_um2,134582
xbar_top,die_area_um2,135378
xbar_top,excepted_endpoints,12
xbar_top,exceptions,9
xbar_top,hold_slack_ns,0.008554
xbar_top,max_delays_ns,3
xbar_top,period_ns,1
xbar_top,power_mw,174.669
xbar_top,setup_slack_ns,0.07906
xbar_top,synth_cells,3952
xbar_top,timed_endpoints,14045
xbar_top,wire_length_um,240340
