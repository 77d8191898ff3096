name,figure,value
cluster,bench_accept_all_cluster_gbps,7.201
cluster,bench_accept_all_engine_gbps,7.201
cluster,bench_cycles,4160
cluster,bench_latency_west_to_east,4
cluster,bench_long_rows_gbps,49.055
cluster,bench_throughput_gbps,57.606
cluster,cell_area_um2,1209.09
cluster,core_area_um2,8735.58
cluster,die_area_um2,123378
cluster,excepted_endpoints,0
cluster,exceptions,2
cluster,hold_slack_ns,0.012869
cluster,period_ns,1.111
cluster,power_mw,173.968
cluster,setup_slack_ns,0.103854
cluster,synth_cells,4895
cluster,timed_endpoints,11532
cluster,wire_length_um,151592
cluster_1g,bench_accept_all_cluster_gbps,8
cluster_1g,bench_accept_all_engine_gbps,8
cluster_1g,bench_cycles,4160
cluster_1g,bench_latency_west_to_east,4
cluster_1g,bench_long_rows_gbps,54.5
cluster_1g,bench_throughput_gbps,64
cluster_1g,cell_area_um2,1200.02
cluster_1g,core_area_um2,8735.58
cluster_1g,die_area_um2,123378
cluster_1g,excepted_endpoints,0
cluster_1g,exceptions,2
cluster_1g,hold_slack_ns,0.012291
cluster_1g,period_ns,1
cluster_1g,power_mw,165.999
cluster_1g,setup_slack_ns,0.052556
cluster_1g,synth_cells,4909
cluster_1g,timed_endpoints,11558
cluster_1g,wire_length_um,152159
cluster_2k,bench_accept_all_cluster_gbps,7.201
cluster_2k,bench_accept_all_engine_gbps,7.201
cluster_2k,bench_cycles,4382
cluster_2k,bench_latency_match_register_to_port,5
cluster_2k,bench_latency_west_to_east,4
cluster_2k,bench_latency_west_to_match_port,16
cluster_2k,bench_long_rows_gbps,49.087
cluster_2k,bench_throughput_gbps,57.606
cluster_2k,cell_area_um2,1216.53
cluster_2k,core_area_um2,8735.58
cluster_2k,die_area_um2,123378
cluster_2k,excepted_endpoints,0
cluster_2k,exceptions,2
cluster_2k,hold_slack_ns,0.011842
cluster_2k,period_ns,1.111
cluster_2k,power_mw,189.591
cluster_2k,setup_slack_ns,0.102388
cluster_2k,synth_cells,4898
cluster_2k,timed_endpoints,11550
cluster_2k,wire_length_um,151824
cluster_eco,bench_accept_all_cluster_gbps,7.201
cluster_eco,bench_accept_all_engine_gbps,7.201
cluster_eco,bench_cycles,4160
cluster_eco,bench_latency_west_to_east,4
cluster_eco,bench_long_rows_gbps,49.055
cluster_eco,bench_throughput_gbps,57.606
cluster_eco,cell_area_um2,1209.09
cluster_eco,core_area_um2,8735.58
cluster_eco,die_area_um2,123378
cluster_eco,excepted_endpoints,0
cluster_eco,exceptions,2
cluster_eco,hold_slack_ns,0.012868
cluster_eco,period_ns,1.111
cluster_eco,power_mw,173.98
cluster_eco,setup_slack_ns,0.103602
cluster_eco,synth_cells,4909
cluster_eco,timed_endpoints,11550
cluster_eco,wire_length_um,151788
engine,bench_accept_all_cluster_gbps,7.201
engine,bench_accept_all_engine_gbps,7.201
engine,bench_cycles,4160
engine,bench_latency_west_to_east,4
engine,bench_long_rows_gbps,49.055
engine,bench_throughput_gbps,57.606
engine,cell_area_um2,3242.02
engine,core_area_um2,12416.6
engine,die_area_um2,13107.7
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.012587
engine,period_ns,1.111
engine,power_mw,21.2055
engine,setup_slack_ns,0.037735
engine,synth_cells,12624
engine,timed_endpoints,25840
engine,wire_length_um,126316
engine_1g,bench_accept_all_cluster_gbps,8
engine_1g,bench_accept_all_engine_gbps,8
engine_1g,bench_cycles,4160
engine_1g,bench_latency_west_to_east,4
engine_1g,bench_long_rows_gbps,54.5
engine_1g,bench_throughput_gbps,64
engine_1g,cell_area_um2,3263.51
engine_1g,core_area_um2,12416.6
engine_1g,die_area_um2,13107.7
engine_1g,excepted_endpoints,0
engine_1g,exceptions,2
engine_1g,hold_slack_ns,0.014563
engine_1g,period_ns,1
engine_1g,power_mw,20.149
engine_1g,setup_slack_ns,0.009092
engine_1g,synth_cells,12670
engine_1g,timed_endpoints,25878
engine_1g,wire_length_um,130293
engine_2k,bench_accept_all_cluster_gbps,7.201
engine_2k,bench_accept_all_engine_gbps,7.201
engine_2k,bench_cycles,4382
engine_2k,bench_latency_match_register_to_port,5
engine_2k,bench_latency_west_to_east,4
engine_2k,bench_latency_west_to_match_port,16
engine_2k,bench_long_rows_gbps,49.087
engine_2k,bench_throughput_gbps,57.606
engine_2k,cell_area_um2,3334.43
engine_2k,core_area_um2,12416.6
engine_2k,die_area_um2,13107.7
engine_2k,excepted_endpoints,0
engine_2k,exceptions,2
engine_2k,hold_slack_ns,0.012899
engine_2k,period_ns,1.111
engine_2k,power_mw,23.1554
engine_2k,setup_slack_ns,0.0328
engine_2k,synth_cells,13174
engine_2k,timed_endpoints,26912
engine_2k,wire_length_um,136390
