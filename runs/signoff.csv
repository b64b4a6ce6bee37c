name,figure,value
digenite_dop,bench_cycles_per_bin,1154
digenite_dop,bench_samples_per_cycle,1
digenite_dop,bench_traffic_end_ns,852532
digenite_dop,bench_traffic_start_ns,551852
digenite_dop,cell_area_um2,775799
digenite_dop,core_area_um2,2.6434e+06
digenite_dop,die_area_um2,2.69946e+06
digenite_dop,excepted_endpoints,2682
digenite_dop,exceptions,21
digenite_dop,hold_slack_ns,0.073117
digenite_dop,max_delays_ns,67.8
digenite_dop,period_ns,7.8
digenite_dop,power_mw,32.905
digenite_dop,setup_slack_ns,0.92363
digenite_dop,synth_cells,43242
digenite_dop,timed_endpoints,25002
digenite_dop,wire_length_um,2.75845e+06
digenite_dop_compact,bench_cycles_per_bin,1154
digenite_dop_compact,bench_samples_per_cycle,1
digenite_dop_compact,bench_traffic_end_ns,841012
digenite_dop_compact,bench_traffic_start_ns,551852
digenite_dop_compact,cell_area_um2,736162
digenite_dop_compact,core_area_um2,1.94915e+06
digenite_dop_compact,die_area_um2,1.99734e+06
digenite_dop_compact,excepted_endpoints,2694
digenite_dop_compact,exceptions,21
digenite_dop_compact,hold_slack_ns,0.077501
digenite_dop_compact,max_delays_ns,67.5
digenite_dop_compact,period_ns,7.5
digenite_dop_compact,power_mw,59.7976
digenite_dop_compact,setup_slack_ns,0.534443
digenite_dop_compact,synth_cells,36987
digenite_dop_compact,timed_endpoints,25740
digenite_dop_compact,wire_length_um,2.59335e+06
digenite_dop_compact_m1,bench_cycles_per_bin,1154
digenite_dop_compact_m1,bench_samples_per_cycle,1
digenite_dop_compact_m1,bench_traffic_end_ns,841012
digenite_dop_compact_m1,bench_traffic_start_ns,551852
digenite_dop_compact_m1,cell_area_um2,736162
digenite_dop_compact_m1,core_area_um2,1.94915e+06
digenite_dop_compact_m1,die_area_um2,1.99734e+06
digenite_dop_compact_m1,excepted_endpoints,2696
digenite_dop_compact_m1,exceptions,21
digenite_dop_compact_m1,hold_slack_ns,0.077407
digenite_dop_compact_m1,max_delays_ns,67.5
digenite_dop_compact_m1,period_ns,7.5
digenite_dop_compact_m1,power_mw,59.8421
digenite_dop_compact_m1,setup_slack_ns,0.533064
digenite_dop_compact_m1,synth_cells,37021
digenite_dop_compact_m1,timed_endpoints,25750
digenite_dop_compact_m1,wire_length_um,2.60206e+06
digenite_dop_eco,bench_cycles_per_bin,1154
digenite_dop_eco,bench_samples_per_cycle,1
digenite_dop_eco,bench_traffic_end_ns,852532
digenite_dop_eco,bench_traffic_start_ns,551852
digenite_dop_eco,cell_area_um2,775872
digenite_dop_eco,changed_instances_pct,0.0154542
digenite_dop_eco,core_area_um2,2.6434e+06
digenite_dop_eco,die_area_um2,2.69946e+06
digenite_dop_eco,excepted_endpoints,2682
digenite_dop_eco,exceptions,21
digenite_dop_eco,hold_slack_ns,0.101657
digenite_dop_eco,max_delays_ns,67.5
digenite_dop_eco,period_ns,7.5
digenite_dop_eco,power_mw,33.7904
digenite_dop_eco,setup_slack_ns,0.62363
digenite_dop_eco,synth_cells,43242
digenite_dop_eco,timed_endpoints,25002
digenite_dop_eco,wire_length_um,2.75847e+06
digenite_dop_eco_m1,bench_cycles_per_bin,1154
digenite_dop_eco_m1,bench_samples_per_cycle,1
digenite_dop_eco_m1,bench_traffic_end_ns,852532
digenite_dop_eco_m1,bench_traffic_start_ns,551852
digenite_dop_eco_m1,cell_area_um2,775872
digenite_dop_eco_m1,core_area_um2,2.6434e+06
digenite_dop_eco_m1,die_area_um2,2.69946e+06
digenite_dop_eco_m1,excepted_endpoints,2684
digenite_dop_eco_m1,exceptions,21
digenite_dop_eco_m1,hold_slack_ns,0.100409
digenite_dop_eco_m1,max_delays_ns,67.5
digenite_dop_eco_m1,period_ns,7.5
digenite_dop_eco_m1,power_mw,33.7918
digenite_dop_eco_m1,setup_slack_ns,0.62362
digenite_dop_eco_m1,synth_cells,43264
digenite_dop_eco_m1,timed_endpoints,25008
digenite_dop_eco_m1,wire_length_um,2.76315e+06
digenite_dop_fast,bench_cycles_per_bin,1154
digenite_dop_fast,bench_samples_per_cycle,1
digenite_dop_fast,bench_traffic_end_ns,766612
digenite_dop_fast,bench_traffic_start_ns,509492
digenite_dop_fast,cell_area_um2,755939
digenite_dop_fast,core_area_um2,2.6434e+06
digenite_dop_fast,die_area_um2,2.69946e+06
digenite_dop_fast,excepted_endpoints,2694
digenite_dop_fast,exceptions,21
digenite_dop_fast,hold_slack_ns,0.075468
digenite_dop_fast,max_delays_ns,66.667
digenite_dop_fast,period_ns,6.667
digenite_dop_fast,power_mw,67.3795
digenite_dop_fast,setup_slack_ns,0.168239
digenite_dop_fast,synth_cells,37865
digenite_dop_fast,timed_endpoints,25740
digenite_dop_fast,wire_length_um,2.72409e+06
digenite_dop_lp,bench_cycles_per_bin,1154
digenite_dop_lp,bench_samples_per_cycle,1
digenite_dop_lp,bench_traffic_end_ns,841012
digenite_dop_lp,bench_traffic_start_ns,551852
digenite_dop_lp,cell_area_um2,751490
digenite_dop_lp,core_area_um2,2.6434e+06
digenite_dop_lp,die_area_um2,2.69946e+06
digenite_dop_lp,excepted_endpoints,2694
digenite_dop_lp,exceptions,21
digenite_dop_lp,hold_slack_ns,0.117016
digenite_dop_lp,max_delays_ns,67.5
digenite_dop_lp,period_ns,7.5
digenite_dop_lp,power_mw,59.8372
digenite_dop_lp,setup_slack_ns,0.573802
digenite_dop_lp,synth_cells,36987
digenite_dop_lp,timed_endpoints,25740
digenite_dop_lp,wire_length_um,2.73408e+06
digenite_dop_m1,bench_cycles_per_bin,1154
digenite_dop_m1,bench_samples_per_cycle,1
digenite_dop_m1,bench_traffic_end_ns,852532
digenite_dop_m1,bench_traffic_start_ns,551852
digenite_dop_m1,cell_area_um2,775799
digenite_dop_m1,core_area_um2,2.6434e+06
digenite_dop_m1,die_area_um2,2.69946e+06
digenite_dop_m1,excepted_endpoints,2684
digenite_dop_m1,exceptions,21
digenite_dop_m1,hold_slack_ns,0.073159
digenite_dop_m1,max_delays_ns,67.8
digenite_dop_m1,period_ns,7.8
digenite_dop_m1,power_mw,32.9063
digenite_dop_m1,setup_slack_ns,0.92362
digenite_dop_m1,synth_cells,43264
digenite_dop_m1,timed_endpoints,25008
digenite_dop_m1,wire_length_um,2.76313e+06
