name,figure,value
etr,bench_sets_per_kcycle,1000
etr,bench_workload_from_ns,8522
etr,bench_workload_to_ns,37923
etr,cell_area_um2,527154
etr,core_area_um2,5.88374e+06
etr,die_area_um2,5.98682e+06
etr,excepted_endpoints,1541
etr,exceptions,19
etr,hold_slack_ns,0.087443
etr,max_delays_ns,43.333
etr,period_ns,13.333
etr,power_mw,119.364
etr,setup_slack_ns,0.090775
etr,synth_cells,31586
etr,timed_endpoints,32547
etr,wire_length_um,2.55648e+06
etr-compact,bench_sets_per_kcycle,1000
etr-compact,bench_workload_from_ns,8522
etr-compact,bench_workload_to_ns,37923
etr-compact,cell_area_um2,539804
etr-compact,core_area_um2,4.39885e+06
etr-compact,die_area_um2,4.48805e+06
etr-compact,excepted_endpoints,1541
etr-compact,exceptions,19
etr-compact,hold_slack_ns,0.09729
etr-compact,max_delays_ns,43.333
etr-compact,period_ns,13.333
etr-compact,power_mw,119.944
etr-compact,setup_slack_ns,0.621942
etr-compact,synth_cells,31586
etr-compact,timed_endpoints,32547
etr-compact,wire_length_um,2.75161e+06
etr-eco1,bench_sets_per_kcycle,1000
etr-eco1,bench_workload_from_ns,8522
etr-eco1,bench_workload_to_ns,37923
etr-eco1,cell_area_um2,505310
etr-eco1,core_area_um2,5.88374e+06
etr-eco1,die_area_um2,5.98682e+06
etr-eco1,excepted_endpoints,1360
etr-eco1,exceptions,19
etr-eco1,hold_slack_ns,0.151859
etr-eco1,max_delays_ns,43.333
etr-eco1,period_ns,13.333
etr-eco1,power_mw,118.266
etr-eco1,setup_slack_ns,1.7101
etr-eco1,synth_cells,28562
etr-eco1,timed_endpoints,33358
etr-eco1,wire_length_um,2.45122e+06
etr-eco1-compact,bench_sets_per_kcycle,1000
etr-eco1-compact,bench_workload_from_ns,8522
etr-eco1-compact,bench_workload_to_ns,37923
etr-eco1-compact,cell_area_um2,514502
etr-eco1-compact,core_area_um2,4.39885e+06
etr-eco1-compact,die_area_um2,4.48805e+06
etr-eco1-compact,excepted_endpoints,1358
etr-eco1-compact,exceptions,19
etr-eco1-compact,hold_slack_ns,0.11136
etr-eco1-compact,max_delays_ns,43.333
etr-eco1-compact,period_ns,13.333
etr-eco1-compact,power_mw,119.848
etr-eco1-compact,setup_slack_ns,0.747135
etr-eco1-compact,synth_cells,28562
etr-eco1-compact,timed_endpoints,33357
etr-eco1-compact,wire_length_um,2.62647e+06
etr-eco2,bench_sets_per_kcycle,1000
etr-eco2,bench_workload_from_ns,8522
etr-eco2,bench_workload_to_ns,37923
etr-eco2,cell_area_um2,505340
etr-eco2,core_area_um2,5.88374e+06
etr-eco2,die_area_um2,5.98682e+06
etr-eco2,excepted_endpoints,1360
etr-eco2,exceptions,19
etr-eco2,hold_slack_ns,0.151859
etr-eco2,max_delays_ns,43.333
etr-eco2,period_ns,13.333
etr-eco2,power_mw,118.283
etr-eco2,setup_slack_ns,1.7101
etr-eco2,synth_cells,28562
etr-eco2,timed_endpoints,33358
etr-eco2,wire_length_um,2.45125e+06
etr-eco2-compact,bench_sets_per_kcycle,1000
etr-eco2-compact,bench_workload_from_ns,8522
etr-eco2-compact,bench_workload_to_ns,37923
etr-eco2-compact,cell_area_um2,514540
etr-eco2-compact,core_area_um2,4.39885e+06
etr-eco2-compact,die_area_um2,4.48805e+06
etr-eco2-compact,excepted_endpoints,1358
etr-eco2-compact,exceptions,19
etr-eco2-compact,hold_slack_ns,0.11136
etr-eco2-compact,max_delays_ns,43.333
etr-eco2-compact,period_ns,13.333
etr-eco2-compact,power_mw,119.869
etr-eco2-compact,setup_slack_ns,0.747057
etr-eco2-compact,synth_cells,28562
etr-eco2-compact,timed_endpoints,33357
etr-eco2-compact,wire_length_um,2.62652e+06
etr-lp,bench_sets_per_kcycle,1000
etr-lp,bench_workload_from_ns,8522
etr-lp,bench_workload_to_ns,37923
etr-lp,cell_area_um2,531102
etr-lp,core_area_um2,5.88374e+06
etr-lp,die_area_um2,5.98682e+06
etr-lp,excepted_endpoints,1541
etr-lp,exceptions,19
etr-lp,hold_slack_ns,0.115305
etr-lp,max_delays_ns,43.333
etr-lp,period_ns,13.333
etr-lp,power_mw,93.0912
etr-lp,setup_slack_ns,0.686122
etr-lp,synth_cells,31560
etr-lp,timed_endpoints,32579
etr-lp,wire_length_um,2.58704e+06
etr90,bench_sets_per_kcycle,1000
etr90,bench_workload_from_ns,7124
etr90,bench_workload_to_ns,31626
etr90,cell_area_um2,524300
etr90,core_area_um2,5.88374e+06
etr90,die_area_um2,5.98682e+06
etr90,excepted_endpoints,1541
etr90,exceptions,19
etr90,hold_slack_ns,0.101613
etr90,max_delays_ns,41.111
etr90,period_ns,11.111
etr90,power_mw,142.128
etr90,setup_slack_ns,0.511728
etr90,synth_cells,32580
etr90,timed_endpoints,32547
etr90,wire_length_um,2.53471e+06
