name,figure,value
purchase_rrt,bench_cycles,12159
purchase_rrt,bench_descriptors_per_cycle,1.8781
purchase_rrt,cell_area_um2,22152.1
purchase_rrt,core_area_um2,52375.3
purchase_rrt,die_area_um2,53918.5
purchase_rrt,excepted_endpoints,580
purchase_rrt,exceptions,10
purchase_rrt,hold_slack_ns,0.002913
purchase_rrt,max_delays_ns,0.888
purchase_rrt,period_ns,0.888
purchase_rrt,power_mw,282.693
purchase_rrt,setup_slack_ns,0.001027
purchase_rrt,synth_cells,137291
purchase_rrt,timed_endpoints,103389
purchase_rrt,wire_length_um,1.10063e+06
purchase_rrt_eco,bench_cycles,12159
purchase_rrt_eco,bench_descriptors_per_cycle,1.8781
purchase_rrt_eco,cell_area_um2,22157.9
purchase_rrt_eco,core_area_um2,52375.3
purchase_rrt_eco,die_area_um2,53918.5
purchase_rrt_eco,eco_utilization_pct,55.1784
purchase_rrt_eco,excepted_endpoints,596
purchase_rrt_eco,exceptions,10
purchase_rrt_eco,hold_slack_ns,0.003176
purchase_rrt_eco,max_delays_ns,0.888
purchase_rrt_eco,period_ns,0.888
purchase_rrt_eco,power_mw,282.732
purchase_rrt_eco,setup_slack_ns,0.001022
purchase_rrt_eco,synth_cells,137307
purchase_rrt_eco,timed_endpoints,103429
purchase_rrt_eco,wire_length_um,1.10316e+06
