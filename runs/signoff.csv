name,figure,value
nkongsamba,bench_bist_from_ns,305450
nkongsamba,bench_bist_to_ns,348173
nkongsamba,bench_busy_from_ns,129008
nkongsamba,bench_busy_to_ns,270260
nkongsamba,bench_latency_cycles,1086
nkongsamba,bench_pair_cycles,908
nkongsamba,cell_area_um2,1.18314e+06
nkongsamba,core_area_um2,3.5645e+06
nkongsamba,die_area_um2,6.8121e+06
nkongsamba,excepted_endpoints,20986
nkongsamba,exceptions,68
nkongsamba,hold_slack_ns,0.097878
nkongsamba,max_delays_ns,243.333
nkongsamba,multicycles,4
nkongsamba,period_ns,8.333
nkongsamba,power_mw,130.425
nkongsamba,setup_slack_ns,0.081712
nkongsamba,synth_cells,40114
nkongsamba,timed_endpoints,127522
nkongsamba,wire_length_um,3.54704e+06
