name,figure,value
engine,bench_accept_all_cluster_gbps,7.201
engine,bench_accept_all_engine_gbps,7.201
engine,bench_cycles,4160
engine,bench_latency_west_to_east,4
engine,bench_long_rows_gbps,49.055
engine,bench_throughput_gbps,57.606
engine,cell_area_um2,3507.47
engine,core_area_um2,12416.6
engine,die_area_um2,13107.7
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.007568
engine,period_ns,1.111
engine,power_mw,21.2909
engine,setup_slack_ns,0.037564
engine,synth_cells,12624
engine,timed_endpoints,25840
engine,wire_length_um,117840
