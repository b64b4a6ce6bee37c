name,figure,value
digenite_dop,bench_cycles_per_bin,1154
digenite_dop,bench_traffic_end_ns,852532
digenite_dop,bench_traffic_start_ns,551852
digenite_dop,cell_area_um2,754241
digenite_dop,core_area_um2,2.6434e+06
digenite_dop,die_area_um2,2.69946e+06
digenite_dop,excepted_endpoints,2686
digenite_dop,exceptions,21
digenite_dop,hold_slack_ns,0.055875
digenite_dop,max_delays_ns,67.8
digenite_dop,period_ns,7.8
digenite_dop,power_mw,30.4193
digenite_dop,setup_slack_ns,0.971323
digenite_dop,synth_cells,44038
digenite_dop,timed_endpoints,25490
digenite_dop,wire_length_um,2.90033e+06
