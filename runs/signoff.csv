name,figure,value
ann_engine,bench_busy_end_ns,9160
ann_engine,bench_busy_start_ns,3788
ann_engine,bench_idle_end_ns,17691.3
ann_engine,bench_idle_start_ns,14091.3
ann_engine,bench_neighbor_interval_cycles,1.997
ann_engine,bench_rerank_interval_cycles,16
ann_engine,bench_visited_fraction,0.19
ann_engine,cell_area_um2,10362.6
ann_engine,core_area_um2,27739.9
ann_engine,die_area_um2,29227.1
ann_engine,excepted_endpoints,1830
ann_engine,exceptions,23
ann_engine,hold_slack_ns,0.00952
ann_engine,max_delays_ns,1
ann_engine,period_ns,1
ann_engine,power_mw,50.6001
ann_engine,setup_slack_ns,0.011522
ann_engine,synth_cells,58462
ann_engine,timed_endpoints,132428
ann_engine,wire_length_um,453252
ann_engine_1066,bench_busy_end_ns,8871.6
ann_engine_1066,bench_busy_start_ns,3749.2
ann_engine_1066,bench_idle_end_ns,17311.3
ann_engine_1066,bench_idle_start_ns,13711.3
ann_engine_1066,bench_neighbor_interval_cycles,1.998
ann_engine_1066,bench_rerank_interval_cycles,15.958
ann_engine_1066,bench_visited_fraction,0.19
ann_engine_1066,cell_area_um2,10398
ann_engine_1066,core_area_um2,27739.9
ann_engine_1066,die_area_um2,29227.1
ann_engine_1066,excepted_endpoints,1836
ann_engine_1066,exceptions,23
ann_engine_1066,hold_slack_ns,0.009483
ann_engine_1066,max_delays_ns,1
ann_engine_1066,period_ns,0.9375
ann_engine_1066,power_mw,53.9267
ann_engine_1066,setup_slack_ns,0.017571
ann_engine_1066,synth_cells,58367
ann_engine_1066,timed_endpoints,132466
ann_engine_1066,wire_length_um,450952
ann_engine_1066_lp,bench_busy_end_ns,8871.6
ann_engine_1066_lp,bench_busy_start_ns,3749.2
ann_engine_1066_lp,bench_idle_end_ns,17311.3
ann_engine_1066_lp,bench_idle_start_ns,13711.3
ann_engine_1066_lp,bench_neighbor_interval_cycles,1.998
ann_engine_1066_lp,bench_rerank_interval_cycles,15.958
ann_engine_1066_lp,bench_visited_fraction,0.19
ann_engine_1066_lp,cell_area_um2,9542.96
ann_engine_1066_lp,core_area_um2,27739.9
ann_engine_1066_lp,die_area_um2,29227.1
ann_engine_1066_lp,excepted_endpoints,1846
ann_engine_1066_lp,exceptions,23
ann_engine_1066_lp,hold_slack_ns,0.010003
ann_engine_1066_lp,max_delays_ns,1
ann_engine_1066_lp,period_ns,0.9375
ann_engine_1066_lp,power_mw,39.1624
ann_engine_1066_lp,setup_slack_ns,0.013853
ann_engine_1066_lp,synth_cells,44737
ann_engine_1066_lp,timed_endpoints,131099
ann_engine_1066_lp,wire_length_um,384716
ann_engine_eco,bench_busy_end_ns,9160
ann_engine_eco,bench_busy_start_ns,3788
ann_engine_eco,bench_idle_end_ns,17691.3
ann_engine_eco,bench_idle_start_ns,14091.3
ann_engine_eco,bench_neighbor_interval_cycles,1.997
ann_engine_eco,bench_rerank_interval_cycles,16
ann_engine_eco,bench_visited_fraction,0.19
ann_engine_eco,cell_area_um2,10366.1
ann_engine_eco,core_area_um2,27739.9
ann_engine_eco,die_area_um2,29227.1
ann_engine_eco,excepted_endpoints,1836
ann_engine_eco,exceptions,23
ann_engine_eco,hold_slack_ns,0.00952
ann_engine_eco,max_delays_ns,1
ann_engine_eco,period_ns,1
ann_engine_eco,power_mw,50.6128
ann_engine_eco,setup_slack_ns,0.011523
ann_engine_eco,synth_cells,58151
ann_engine_eco,timed_endpoints,132466
ann_engine_eco,wire_length_um,453826
