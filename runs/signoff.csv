name,figure,value
ibadan_cfr,bench_latency_cycles,12
ibadan_cfr,bench_throughput_pct,100
ibadan_cfr,cell_area_um2,6621.23
ibadan_cfr,core_area_um2,17514
ibadan_cfr,die_area_um2,18106.7
ibadan_cfr,die_aspect,1.6
ibadan_cfr,excepted_endpoints,164
ibadan_cfr,exceptions,11
ibadan_cfr,hold_slack_ns,-0.01141
ibadan_cfr,max_delays_ns,1
ibadan_cfr,period_ns,1.085
ibadan_cfr,power_mw,64.1394
ibadan_cfr,setup_slack_ns,0.022805
ibadan_cfr,synth_cells,47730
ibadan_cfr,timed_endpoints,17716
ibadan_cfr,wire_length_um,253947
