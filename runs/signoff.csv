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
