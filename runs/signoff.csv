name,figure,value
dfe_array,bench_latency_cycles,6
dfe_array,bench_symbols_per_cycle,800
dfe_array,cell_area_um2,1899.91
dfe_array,core_area_um2,173411
dfe_array,die_area_um2,173455
dfe_array,excepted_endpoints,258
dfe_array,exceptions,26
dfe_array,hold_slack_ns,0.002226
dfe_array,max_delays_ns,31.1165
dfe_array,period_ns,0.941
dfe_array,power_mw,310.036
dfe_array,setup_slack_ns,0.08184
dfe_array,synth_cells,5384
dfe_array,timed_endpoints,24116
dfe_array,wire_length_um,178549
dfe_array8,bench_latency_cycles,6
dfe_array8,bench_symbols_per_cycle,400
dfe_array8,cell_area_um2,1123.87
dfe_array8,core_area_um2,88366.6
dfe_array8,die_area_um2,88410.9
dfe_array8,excepted_endpoints,258
dfe_array8,exceptions,26
dfe_array8,hold_slack_ns,0.00543
dfe_array8,max_delays_ns,30.7743
dfe_array8,period_ns,0.941
dfe_array8,power_mw,155.226
dfe_array8,setup_slack_ns,0.043046
dfe_array8,synth_cells,3278
dfe_array8,timed_endpoints,12596
dfe_array8,wire_length_um,108748
dfe_lane,bench_latency_cycles,6
dfe_lane,bench_symbols_per_cycle,50
dfe_lane,cell_area_um2,3706.34
dfe_lane,core_area_um2,7256.47
dfe_lane,die_area_um2,7652.58
dfe_lane,excepted_endpoints,0
dfe_lane,exceptions,2
dfe_lane,hold_slack_ns,0.002605
dfe_lane,period_ns,0.941
dfe_lane,power_mw,18.8951
dfe_lane,setup_slack_ns,0.03966
dfe_lane,synth_cells,22443
dfe_lane,tile_aspect,1.99825
dfe_lane,timed_endpoints,15158
dfe_lane,wire_length_um,156174
