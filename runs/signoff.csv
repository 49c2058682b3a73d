name,figure,value
dsel_lane,bench_gpixel_per_s,43.202
dsel_lane,bench_latency_cycles,144
dsel_lane,cell_area_um2,4657.74
dsel_lane,core_area_um2,10475.6
dsel_lane,die_area_um2,10475.6
dsel_lane,excepted_endpoints,0
dsel_lane,exceptions,2
dsel_lane,hold_slack_ns,0.012688
dsel_lane,period_ns,0.7407
dsel_lane,power_mw,107.858
dsel_lane,setup_slack_ns,0.028382
dsel_lane,synth_cells,24815
dsel_lane,timed_endpoints,23454
dsel_lane,wire_length_um,212804
dsel_lane_eco,bench_gpixel_per_s,43.202
dsel_lane_eco,bench_latency_cycles,144
dsel_lane_eco,cell_area_um2,4700.94
dsel_lane_eco,core_area_um2,10475.6
dsel_lane_eco,die_area_um2,10475.6
dsel_lane_eco,eco_net_growth,162
dsel_lane_eco,excepted_endpoints,0
dsel_lane_eco,exceptions,2
dsel_lane_eco,hold_slack_ns,0.012688
dsel_lane_eco,period_ns,0.7407
dsel_lane_eco,power_mw,107.982
dsel_lane_eco,setup_slack_ns,0.014857
dsel_lane_eco,synth_cells,24507
dsel_lane_eco,timed_endpoints,23454
dsel_lane_eco,wire_length_um,216472
dsel_lane_spare,bench_gpixel_per_s,43.202
dsel_lane_spare,bench_latency_cycles,144
dsel_lane_spare,cell_area_um2,4764.73
dsel_lane_spare,core_area_um2,10475.6
dsel_lane_spare,die_area_um2,10475.6
dsel_lane_spare,excepted_endpoints,0
dsel_lane_spare,exceptions,2
dsel_lane_spare,hold_slack_ns,0.012685
dsel_lane_spare,period_ns,0.7407
dsel_lane_spare,power_mw,107.984
dsel_lane_spare,setup_slack_ns,0.014826
dsel_lane_spare,synth_cells,24507
dsel_lane_spare,timed_endpoints,23454
dsel_lane_spare,wire_length_um,216951
dsel_xbar,bench_gpixel_per_s,43.202
dsel_xbar,bench_latency_cycles,144
dsel_xbar,cell_area_um2,4907.77
dsel_xbar,core_area_um2,15126.2
dsel_xbar,die_area_um2,15126.2
dsel_xbar,excepted_endpoints,0
dsel_xbar,exceptions,2
dsel_xbar,hold_slack_ns,0.013327
dsel_xbar,period_ns,0.7407
dsel_xbar,power_mw,116.176
dsel_xbar,setup_slack_ns,0.025378
dsel_xbar,synth_cells,20010
dsel_xbar,timed_endpoints,32196
dsel_xbar,wire_length_um,324924
dsel_xbar_b,bench_gpixel_per_s,43.202
dsel_xbar_b,bench_latency_cycles,144
dsel_xbar_b,cell_area_um2,4930.52
dsel_xbar_b,core_area_um2,14015.2
dsel_xbar_b,die_area_um2,14015.2
dsel_xbar_b,excepted_endpoints,0
dsel_xbar_b,exceptions,2
dsel_xbar_b,hold_slack_ns,0.013546
dsel_xbar_b,period_ns,0.7407
dsel_xbar_b,power_mw,115.974
dsel_xbar_b,setup_slack_ns,0.023108
dsel_xbar_b,synth_cells,20010
dsel_xbar_b,timed_endpoints,32196
dsel_xbar_b,wire_length_um,311320
dsel_xbar_b_spare,bench_gpixel_per_s,43.202
dsel_xbar_b_spare,bench_latency_cycles,144
dsel_xbar_b_spare,cell_area_um2,4991.75
dsel_xbar_b_spare,core_area_um2,14015.2
dsel_xbar_b_spare,die_area_um2,14015.2
dsel_xbar_b_spare,excepted_endpoints,0
dsel_xbar_b_spare,exceptions,2
dsel_xbar_b_spare,hold_slack_ns,0.013547
dsel_xbar_b_spare,period_ns,0.7407
dsel_xbar_b_spare,power_mw,115.976
dsel_xbar_b_spare,setup_slack_ns,0.025799
dsel_xbar_b_spare,synth_cells,20010
dsel_xbar_b_spare,timed_endpoints,32196
dsel_xbar_b_spare,wire_length_um,311853
dsel_xbar_spare,bench_gpixel_per_s,43.202
dsel_xbar_spare,bench_latency_cycles,144
dsel_xbar_spare,cell_area_um2,4966.46
dsel_xbar_spare,core_area_um2,15126.2
dsel_xbar_spare,die_area_um2,15126.2
dsel_xbar_spare,excepted_endpoints,0
dsel_xbar_spare,exceptions,2
dsel_xbar_spare,hold_slack_ns,0.013327
dsel_xbar_spare,period_ns,0.7407
dsel_xbar_spare,power_mw,116.177
dsel_xbar_spare,setup_slack_ns,0.022964
dsel_xbar_spare,synth_cells,20010
dsel_xbar_spare,timed_endpoints,32196
dsel_xbar_spare,wire_length_um,325292
tarifa_dsel,bench_gpixel_per_s,43.202
tarifa_dsel,bench_latency_cycles,144
tarifa_dsel,cell_area_um2,2239.71
tarifa_dsel,core_area_um2,86275.8
tarifa_dsel,die_area_um2,86365.4
tarifa_dsel,excepted_endpoints,350
tarifa_dsel,exceptions,9
tarifa_dsel,hold_slack_ns,0.018114
tarifa_dsel,max_delays_ns,29.4814
tarifa_dsel,period_ns,0.7407
tarifa_dsel,power_mw,564.081
tarifa_dsel,setup_slack_ns,0.005864
tarifa_dsel,synth_cells,6517
tarifa_dsel,timed_endpoints,15966
tarifa_dsel,wire_length_um,268519
tarifa_dsel_b,bench_gpixel_per_s,43.202
tarifa_dsel_b,bench_latency_cycles,144
tarifa_dsel_b,cell_area_um2,2265.54
tarifa_dsel_b,core_area_um2,84333.8
tarifa_dsel_b,die_area_um2,84421.4
tarifa_dsel_b,excepted_endpoints,350
tarifa_dsel_b,exceptions,9
tarifa_dsel_b,hold_slack_ns,0.016079
tarifa_dsel_b,max_delays_ns,29.4814
tarifa_dsel_b,period_ns,0.7407
tarifa_dsel_b,power_mw,563.936
tarifa_dsel_b,setup_slack_ns,0.010368
tarifa_dsel_b,synth_cells,6517
tarifa_dsel_b,timed_endpoints,15966
tarifa_dsel_b,wire_length_um,266739
tarifa_dsel_b_eco,bench_gpixel_per_s,43.202
tarifa_dsel_b_eco,bench_latency_cycles,144
tarifa_dsel_b_eco,cell_area_um2,2265.54
tarifa_dsel_b_eco,core_area_um2,84333.8
tarifa_dsel_b_eco,die_area_um2,84421.4
tarifa_dsel_b_eco,excepted_endpoints,350
tarifa_dsel_b_eco,exceptions,9
tarifa_dsel_b_eco,hold_slack_ns,0.016079
tarifa_dsel_b_eco,max_delays_ns,29.4814
tarifa_dsel_b_eco,period_ns,0.7407
tarifa_dsel_b_eco,power_mw,564.196
tarifa_dsel_b_eco,setup_slack_ns,0.010368
tarifa_dsel_b_eco,synth_cells,6517
tarifa_dsel_b_eco,timed_endpoints,15966
tarifa_dsel_b_eco,wire_length_um,266739
tarifa_dsel_b_spare,bench_gpixel_per_s,43.202
tarifa_dsel_b_spare,bench_latency_cycles,144
tarifa_dsel_b_spare,cell_area_um2,2352.29
tarifa_dsel_b_spare,core_area_um2,84333.8
tarifa_dsel_b_spare,die_area_um2,84421.4
tarifa_dsel_b_spare,excepted_endpoints,350
tarifa_dsel_b_spare,exceptions,9
tarifa_dsel_b_spare,hold_slack_ns,0.016081
tarifa_dsel_b_spare,max_delays_ns,29.4814
tarifa_dsel_b_spare,period_ns,0.7407
tarifa_dsel_b_spare,power_mw,564.209
tarifa_dsel_b_spare,setup_slack_ns,0.010631
tarifa_dsel_b_spare,synth_cells,6517
tarifa_dsel_b_spare,timed_endpoints,15966
tarifa_dsel_b_spare,wire_length_um,267426
tarifa_dsel_b_stream,bench_gpixel_per_s,43.202
tarifa_dsel_b_stream,bench_latency_cycles,144
tarifa_dsel_b_stream,cell_area_um2,2352.29
tarifa_dsel_b_stream,core_area_um2,84333.8
tarifa_dsel_b_stream,die_area_um2,84421.4
tarifa_dsel_b_stream,excepted_endpoints,350
tarifa_dsel_b_stream,exceptions,9
tarifa_dsel_b_stream,hold_slack_ns,0.015987
tarifa_dsel_b_stream,max_delays_ns,29.4814
tarifa_dsel_b_stream,period_ns,0.7407
tarifa_dsel_b_stream,power_mw,564.209
tarifa_dsel_b_stream,setup_slack_ns,0.010649
tarifa_dsel_b_stream,synth_cells,6539
tarifa_dsel_b_stream,timed_endpoints,15966
tarifa_dsel_b_stream,wire_length_um,267563
tarifa_dsel_eco,bench_gpixel_per_s,43.202
tarifa_dsel_eco,bench_latency_cycles,144
tarifa_dsel_eco,cell_area_um2,2239.71
tarifa_dsel_eco,core_area_um2,86275.8
tarifa_dsel_eco,die_area_um2,86365.4
tarifa_dsel_eco,excepted_endpoints,350
tarifa_dsel_eco,exceptions,9
tarifa_dsel_eco,hold_slack_ns,0.018114
tarifa_dsel_eco,max_delays_ns,29.4814
tarifa_dsel_eco,period_ns,0.7407
tarifa_dsel_eco,power_mw,564.044
tarifa_dsel_eco,setup_slack_ns,0.005864
tarifa_dsel_eco,synth_cells,6517
tarifa_dsel_eco,timed_endpoints,15966
tarifa_dsel_eco,wire_length_um,268519
tarifa_dsel_spare,bench_gpixel_per_s,43.202
tarifa_dsel_spare,bench_latency_cycles,144
tarifa_dsel_spare,cell_area_um2,2336.66
tarifa_dsel_spare,core_area_um2,86275.8
tarifa_dsel_spare,die_area_um2,86365.4
tarifa_dsel_spare,excepted_endpoints,350
tarifa_dsel_spare,exceptions,9
tarifa_dsel_spare,hold_slack_ns,0.01791
tarifa_dsel_spare,max_delays_ns,29.4814
tarifa_dsel_spare,period_ns,0.7407
tarifa_dsel_spare,power_mw,564.054
tarifa_dsel_spare,setup_slack_ns,0.005738
tarifa_dsel_spare,synth_cells,6517
tarifa_dsel_spare,timed_endpoints,15966
tarifa_dsel_spare,wire_length_um,269231
tarifa_dsel_stream,bench_gpixel_per_s,43.202
tarifa_dsel_stream,bench_latency_cycles,144
tarifa_dsel_stream,cell_area_um2,2336.66
tarifa_dsel_stream,core_area_um2,86275.8
tarifa_dsel_stream,die_area_um2,86365.4
tarifa_dsel_stream,excepted_endpoints,350
tarifa_dsel_stream,exceptions,9
tarifa_dsel_stream,hold_slack_ns,0.018113
tarifa_dsel_stream,max_delays_ns,29.4814
tarifa_dsel_stream,period_ns,0.7407
tarifa_dsel_stream,power_mw,564.055
tarifa_dsel_stream,setup_slack_ns,0.006141
tarifa_dsel_stream,synth_cells,6539
tarifa_dsel_stream,timed_endpoints,15966
tarifa_dsel_stream,wire_length_um,269316
