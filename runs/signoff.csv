name,figure,value
stb_slice,bench_drain_latency_cycles,6
stb_slice,bench_retire_latency_cycles,6
stb_slice,bench_stores_per_cycle,2
stb_slice,cell_area_um2,5163.71
stb_slice,core_area_um2,10869.2
stb_slice,die_area_um2,11329
stb_slice,excepted_endpoints,0
stb_slice,exceptions,4
stb_slice,hold_slack_ns,0.007402
stb_slice,period_ns,0.833
stb_slice,power_mw,26.7658
stb_slice,setup_slack_ns,0.03638
stb_slice,synth_cells,27368
stb_slice,timed_endpoints,32144
stb_slice,wire_length_um,305646
stb_top,bench_drain_latency_cycles,6
stb_top,bench_retire_latency_cycles,6
stb_top,bench_stores_per_cycle,2
stb_top,cell_area_um2,10238
stb_top,core_area_um2,139911
stb_top,die_area_um2,139911
stb_top,excepted_endpoints,1212
stb_top,exceptions,16
stb_top,hold_slack_ns,0.005722
stb_top,max_delays_ns,7.083
stb_top,period_ns,0.833
stb_top,power_mw,158.62
stb_top,setup_slack_ns,0.014655
stb_top,synth_cells,39621
stb_top,timed_endpoints,68548
stb_top,wire_length_um,3.09176e+06
