name,figure,value
ibadan_cfr,bench_latency_cycles,12
ibadan_cfr,bench_throughput_pct,100
ibadan_cfr,cell_area_um2,6611.36
ibadan_cfr,core_area_um2,17333.6
ibadan_cfr,die_area_um2,17923.4
ibadan_cfr,die_aspect,1.6
ibadan_cfr,excepted_endpoints,164
ibadan_cfr,exceptions,11
ibadan_cfr,hold_slack_ns,0.013431
ibadan_cfr,max_delays_ns,1
ibadan_cfr,period_ns,1.085
ibadan_cfr,power_mw,43.6281
ibadan_cfr,setup_slack_ns,0.016147
ibadan_cfr,synth_cells,47301
ibadan_cfr,timed_endpoints,17736
ibadan_cfr,wire_length_um,255984
