name,figure,value
cme,bench_idle_end_ns,3058
cme,bench_idle_start_ns,1058
cme,bench_tree_records_per_kcycle,1001
cme,bench_workload_end_ns,11693
cme,bench_workload_start_ns,20
cme,cell_area_um2,19596.2
cme,core_area_um2,73031.3
cme,die_area_um2,73031.3
cme,excepted_endpoints,8
cme,exceptions,6
cme,hold_slack_ns,0.012677
cme,max_delays_ns,0.5
cme,period_ns,1
cme,power_mw,102.273
cme,setup_slack_ns,0.045965
cme,synth_cells,89285
cme,timed_endpoints,123706
cme,wire_length_um,1.24632e+06
