name,figure,value
stb_slice,bench_drain_latency_cycles,6
stb_slice,bench_retire_latency_cycles,6
stb_slice,bench_stores_per_cycle,2
stb_slice,cell_area_um2,5239.31
stb_slice,core_area_um2,10869.2
stb_slice,die_area_um2,11329
stb_slice,excepted_endpoints,0
stb_slice,exceptions,4
stb_slice,hold_slack_ns,0.005397
stb_slice,period_ns,0.833
stb_slice,power_mw,27.676
stb_slice,setup_slack_ns,0.027675
stb_slice,synth_cells,27345
stb_slice,timed_endpoints,32144
stb_slice,wire_length_um,308199
stb_top,bench_drain_latency_cycles,6
stb_top,bench_retire_latency_cycles,6
stb_top,bench_stores_per_cycle,2
stb_top,cell_area_um2,10666.5
stb_top,core_area_um2,139911
stb_top,die_area_um2,139911
stb_top,excepted_endpoints,1210
stb_top,exceptions,16
stb_top,hold_slack_ns,0.002855
stb_top,max_delays_ns,7.083
stb_top,period_ns,0.833
stb_top,power_mw,164.915
stb_top,setup_slack_ns,0.008536
stb_top,synth_cells,39532
stb_top,timed_endpoints,68551
stb_top,wire_length_um,3.05214e+06
