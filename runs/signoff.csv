name,figure,value
etr,bench_sets_per_kcycle,1000
etr,bench_workload_from_ns,8522
etr,bench_workload_to_ns,37923
etr,cell_area_um2,499140
etr,core_area_um2,5.88374e+06
etr,die_area_um2,5.98682e+06
etr,excepted_endpoints,1358
etr,exceptions,19
etr,hold_slack_ns,0.118681
etr,max_delays_ns,43.333
etr,period_ns,13.333
etr,power_mw,118.395
etr,setup_slack_ns,1.31777
etr,synth_cells,28834
etr,timed_endpoints,33346
etr,wire_length_um,2.436e+06
etr-compact,bench_sets_per_kcycle,1000
etr-compact,bench_workload_from_ns,8522
etr-compact,bench_workload_to_ns,37923
etr-compact,cell_area_um2,484476
etr-compact,core_area_um2,4.39885e+06
etr-compact,die_area_um2,4.48805e+06
etr-compact,excepted_endpoints,1358
etr-compact,exceptions,19
etr-compact,hold_slack_ns,0.096306
etr-compact,max_delays_ns,43.333
etr-compact,period_ns,13.333
etr-compact,power_mw,121.243
etr-compact,setup_slack_ns,1.14875
etr-compact,synth_cells,28834
etr-compact,timed_endpoints,33346
etr-compact,wire_length_um,2.74795e+06
