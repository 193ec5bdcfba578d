name,figure,value
dfe_lane,bench_latency_cycles,6
dfe_lane,bench_symbols_per_cycle,50
dfe_lane,cell_area_um2,3740.75
dfe_lane,core_area_um2,7256.47
dfe_lane,die_area_um2,7652.58
dfe_lane,excepted_endpoints,0
dfe_lane,exceptions,2
dfe_lane,hold_slack_ns,0.008468
dfe_lane,period_ns,0.941
dfe_lane,power_mw,19.0365
dfe_lane,setup_slack_ns,0.040869
dfe_lane,synth_cells,22443
dfe_lane,timed_endpoints,15158
dfe_lane,wire_length_um,156275
