name,figure,value
rx_lane,bench_cycles_per_symbol,36
rx_lane,bench_workload_end_ns,17461
rx_lane,bench_workload_start_ns,12968
rx_lane,cell_area_um2,24885.8
rx_lane,core_area_um2,47925.2
rx_lane,die_area_um2,49432.1
rx_lane,excepted_endpoints,224
rx_lane,exceptions,21
rx_lane,hold_slack_ns,0.003067
rx_lane,max_delays_ns,0.625
rx_lane,period_ns,0.625
rx_lane,power_mw,160.793
rx_lane,setup_slack_ns,0.018101
rx_lane,synth_cells,134160
rx_lane,timed_endpoints,175903
rx_lane,wire_length_um,758733
rx_lane_eco,bench_cycles_per_symbol,36
rx_lane_eco,bench_workload_end_ns,17461
rx_lane_eco,bench_workload_start_ns,12968
rx_lane_eco,cell_area_um2,24395.1
rx_lane_eco,core_area_um2,47925.2
rx_lane_eco,die_area_um2,49432.1
rx_lane_eco,excepted_endpoints,224
rx_lane_eco,exceptions,21
rx_lane_eco,hold_slack_ns,0.001797
rx_lane_eco,max_delays_ns,0.625
rx_lane_eco,period_ns,0.625
rx_lane_eco,power_mw,158.053
rx_lane_eco,setup_slack_ns,0.015252
rx_lane_eco,synth_cells,130491
rx_lane_eco,timed_endpoints,174544
rx_lane_eco,wire_length_um,717381
