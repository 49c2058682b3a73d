name,figure,value
dsel_lane,bench_gpixel_per_s,43.202
dsel_lane,bench_latency_cycles,144
dsel_lane,cell_area_um2,4649.42
dsel_lane,core_area_um2,10475.6
dsel_lane,die_area_um2,10475.6
dsel_lane,excepted_endpoints,0
dsel_lane,exceptions,2
dsel_lane,hold_slack_ns,0.012688
dsel_lane,period_ns,0.7407
dsel_lane,power_mw,107.868
dsel_lane,setup_slack_ns,0.028437
dsel_lane,synth_cells,24815
dsel_lane,timed_endpoints,23454
dsel_lane,wire_length_um,212629
dsel_xbar,bench_gpixel_per_s,43.202
dsel_xbar,bench_latency_cycles,144
dsel_xbar,cell_area_um2,4910.44
dsel_xbar,core_area_um2,15126.2
dsel_xbar,die_area_um2,15126.2
dsel_xbar,excepted_endpoints,0
dsel_xbar,exceptions,2
dsel_xbar,hold_slack_ns,0.009986
dsel_xbar,period_ns,0.7407
dsel_xbar,power_mw,116.197
dsel_xbar,setup_slack_ns,0.025194
dsel_xbar,synth_cells,20010
dsel_xbar,timed_endpoints,32196
dsel_xbar,wire_length_um,324769
tarifa_dsel,bench_gpixel_per_s,43.202
tarifa_dsel,bench_latency_cycles,144
tarifa_dsel,cell_area_um2,2260.82
tarifa_dsel,core_area_um2,86275.8
tarifa_dsel,die_area_um2,86365.4
tarifa_dsel,excepted_endpoints,350
tarifa_dsel,exceptions,9
tarifa_dsel,hold_slack_ns,0.008394
tarifa_dsel,max_delays_ns,29.4814
tarifa_dsel,period_ns,0.7407
tarifa_dsel,power_mw,132.523
tarifa_dsel,setup_slack_ns,0.019137
tarifa_dsel,synth_cells,6517
tarifa_dsel,timed_endpoints,15966
tarifa_dsel,wire_length_um,267601
