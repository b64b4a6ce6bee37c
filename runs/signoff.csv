name,figure,value
digenite_dop,bench_cycles_per_bin,1154
digenite_dop,bench_samples_per_cycle,1
digenite_dop,bench_traffic_end_ns,852532
digenite_dop,bench_traffic_start_ns,551852
digenite_dop,cell_area_um2,751996
digenite_dop,core_area_um2,2.6434e+06
digenite_dop,die_area_um2,2.69946e+06
digenite_dop,excepted_endpoints,2682
digenite_dop,exceptions,21
digenite_dop,hold_slack_ns,0.053524
digenite_dop,max_delays_ns,67.8
digenite_dop,period_ns,7.8
digenite_dop,power_mw,30.819
digenite_dop,setup_slack_ns,0.643499
digenite_dop,synth_cells,43566
digenite_dop,timed_endpoints,25078
digenite_dop,wire_length_um,2.74028e+06
digenite_dop_eco,bench_cycles_per_bin,1154
digenite_dop_eco,bench_samples_per_cycle,1
digenite_dop_eco,bench_traffic_end_ns,852532
digenite_dop_eco,bench_traffic_start_ns,551852
digenite_dop_eco,cell_area_um2,752918
digenite_dop_eco,changed_instances_pct,0.197706
digenite_dop_eco,core_area_um2,2.6434e+06
digenite_dop_eco,die_area_um2,2.69946e+06
digenite_dop_eco,excepted_endpoints,2682
digenite_dop_eco,exceptions,21
digenite_dop_eco,hold_slack_ns,0.106802
digenite_dop_eco,max_delays_ns,67.5
digenite_dop_eco,period_ns,7.5
digenite_dop_eco,power_mw,31.6275
digenite_dop_eco,setup_slack_ns,0.343499
digenite_dop_eco,synth_cells,43566
digenite_dop_eco,timed_endpoints,25078
digenite_dop_eco,wire_length_um,2.74094e+06
