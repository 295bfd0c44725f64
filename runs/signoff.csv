name,figure,value
nkongsamba,bench_bist_from_ns,305450
nkongsamba,bench_bist_to_ns,348173
nkongsamba,bench_busy_from_ns,129008
nkongsamba,bench_busy_to_ns,270260
nkongsamba,bench_latency_cycles,1086
nkongsamba,bench_pair_cycles,908
nkongsamba,cell_area_um2,1.16683e+06
nkongsamba,core_area_um2,3.5645e+06
nkongsamba,die_area_um2,6.8121e+06
nkongsamba,excepted_endpoints,21570
nkongsamba,exceptions,68
nkongsamba,hold_slack_ns,0.04306
nkongsamba,max_delays_ns,243.333
nkongsamba,multicycles,4
nkongsamba,period_ns,8.333
nkongsamba,power_mw,107.262
nkongsamba,setup_slack_ns,0.118895
nkongsamba,synth_cells,42174
nkongsamba,timed_endpoints,131645
nkongsamba,wire_length_um,3.70592e+06
