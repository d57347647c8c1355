name,figure,value
purchase_rrt,bench_cycles,12159
purchase_rrt,bench_descriptors_per_cycle,1.8781
purchase_rrt,cell_area_um2,22284.7
purchase_rrt,core_area_um2,52375.3
purchase_rrt,die_area_um2,53918.5
purchase_rrt,excepted_endpoints,580
purchase_rrt,exceptions,10
purchase_rrt,hold_slack_ns,0.001912
purchase_rrt,max_delays_ns,0.888
purchase_rrt,period_ns,0.888
purchase_rrt,power_mw,282.934
purchase_rrt,setup_slack_ns,0.002369
purchase_rrt,synth_cells,138052
purchase_rrt,timed_endpoints,103389
purchase_rrt,wire_length_um,1.10958e+06
purchase_rrt_eco,bench_cycles,12159
purchase_rrt_eco,bench_descriptors_per_cycle,1.8781
purchase_rrt_eco,cell_area_um2,22290.5
purchase_rrt_eco,core_area_um2,52375.3
purchase_rrt_eco,die_area_um2,53918.5
purchase_rrt_eco,eco_utilization_pct,55.4316
purchase_rrt_eco,excepted_endpoints,596
purchase_rrt_eco,exceptions,10
purchase_rrt_eco,hold_slack_ns,0.001424
purchase_rrt_eco,max_delays_ns,0.888
purchase_rrt_eco,period_ns,0.888
purchase_rrt_eco,power_mw,282.977
purchase_rrt_eco,setup_slack_ns,0.002524
purchase_rrt_eco,synth_cells,137254
purchase_rrt_eco,timed_endpoints,103429
purchase_rrt_eco,wire_length_um,1.11232e+06
