name,figure,value
ibadan_cfr,bench_latency_cycles,12
ibadan_cfr,bench_throughput_pct,100
ibadan_cfr,cell_area_um2,6763.57
ibadan_cfr,core_area_um2,17333.6
ibadan_cfr,die_area_um2,17923.4
ibadan_cfr,die_aspect,1.6
ibadan_cfr,excepted_endpoints,164
ibadan_cfr,exceptions,10
ibadan_cfr,hold_slack_ns,0.017662
ibadan_cfr,max_delays_ns,1
ibadan_cfr,period_ns,1.085
ibadan_cfr,power_mw,43.7006
ibadan_cfr,setup_slack_ns,0.018303
ibadan_cfr,synth_cells,47537
ibadan_cfr,timed_endpoints,21893
ibadan_cfr,wire_length_um,259973
ibadan_cfr-metal,bench_latency_cycles,12
ibadan_cfr-metal,bench_throughput_pct,100
ibadan_cfr-metal,cell_area_um2,6763.57
ibadan_cfr-metal,core_area_um2,17333.6
ibadan_cfr-metal,die_area_um2,17923.4
ibadan_cfr-metal,die_aspect,1.6
ibadan_cfr-metal,excepted_endpoints,164
ibadan_cfr-metal,exceptions,10
ibadan_cfr-metal,hold_slack_ns,0.017232
ibadan_cfr-metal,max_delays_ns,1
ibadan_cfr-metal,period_ns,1.085
ibadan_cfr-metal,power_mw,43.6054
ibadan_cfr-metal,setup_slack_ns,0.018309
ibadan_cfr-metal,synth_cells,47829
ibadan_cfr-metal,timed_endpoints,21895
ibadan_cfr-metal,wire_length_um,260526
ibadan_cfr_983,bench_latency_cycles,12
ibadan_cfr_983,bench_throughput_pct,100
ibadan_cfr_983,cell_area_um2,6791.71
ibadan_cfr_983,core_area_um2,17333.6
ibadan_cfr_983,die_area_um2,17923.4
ibadan_cfr_983,die_aspect,1.6
ibadan_cfr_983,excepted_endpoints,164
ibadan_cfr_983,exceptions,10
ibadan_cfr_983,hold_slack_ns,0.007172
ibadan_cfr_983,max_delays_ns,1
ibadan_cfr_983,period_ns,1.0172
ibadan_cfr_983,power_mw,44.8584
ibadan_cfr_983,setup_slack_ns,0.011166
ibadan_cfr_983,synth_cells,47829
ibadan_cfr_983,timed_endpoints,21898
ibadan_cfr_983,wire_length_um,260126
