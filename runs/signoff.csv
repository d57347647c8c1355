name,figure,value
purchase_rrt,bench_cycles,12159
purchase_rrt,bench_descriptors_per_cycle,1.8781
purchase_rrt,cell_area_um2,18995.5
purchase_rrt,core_area_um2,52375.3
purchase_rrt,die_area_um2,53918.5
purchase_rrt,excepted_endpoints,580
purchase_rrt,exceptions,10
purchase_rrt,hold_slack_ns,-0.039407
purchase_rrt,max_delays_ns,0.888
purchase_rrt,period_ns,0.888
purchase_rrt,power_mw,277.092
purchase_rrt,setup_slack_ns,-0.06185
purchase_rrt,synth_cells,115552
purchase_rrt,timed_endpoints,93545
purchase_rrt,wire_length_um,980443
