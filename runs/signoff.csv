name,figure,value
cme,bench_idle_end_ns,3058
cme,bench_idle_start_ns,1058
cme,bench_tree_records_per_kcycle,1001
cme,bench_workload_end_ns,11693
cme,bench_workload_start_ns,20
cme,cell_area_um2,19372.8
cme,core_area_um2,73031.3
cme,die_area_um2,73031.3
cme,excepted_endpoints,8
cme,exceptions,5
cme,hold_slack_ns,0.012855
cme,max_delays_ns,0.5
cme,period_ns,1
cme,power_mw,101.531
cme,setup_slack_ns,0.019707
cme,synth_cells,90099
cme,timed_endpoints,152719
cme,wire_length_um,1.24745e+06
cme_eco,bench_idle_end_ns,3058
cme_eco,bench_idle_start_ns,1058
cme_eco,bench_tree_records_per_kcycle,1001
cme_eco,bench_workload_end_ns,11693
cme_eco,bench_workload_start_ns,20
cme_eco,cell_area_um2,19596.2
cme_eco,core_area_um2,73031.3
cme_eco,die_area_um2,73031.3
cme_eco,excepted_endpoints,8
cme_eco,exceptions,6
cme_eco,hold_slack_ns,0.010836
cme_eco,max_delays_ns,0.5
cme_eco,period_ns,1
cme_eco,power_mw,102.292
cme_eco,setup_slack_ns,0.046582
cme_eco,synth_cells,89285
cme_eco,timed_endpoints,123706
cme_eco,wire_length_um,1.24634e+06
cme_scan,bench_idle_end_ns,3058
cme_scan,bench_idle_start_ns,1058
cme_scan,bench_tree_records_per_kcycle,1001
cme_scan,bench_workload_end_ns,11693
cme_scan,bench_workload_start_ns,20
cme_scan,cell_area_um2,19596.2
cme_scan,core_area_um2,73031.3
cme_scan,die_area_um2,73031.3
cme_scan,excepted_endpoints,8
cme_scan,exceptions,5
cme_scan,hold_slack_ns,0.010836
cme_scan,max_delays_ns,0.5
cme_scan,period_ns,1
cme_scan,power_mw,102.292
cme_scan,setup_slack_ns,0.046582
cme_scan,synth_cells,89285
cme_scan,timed_endpoints,152719
cme_scan,wire_length_um,1.24633e+06
