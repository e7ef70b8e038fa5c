name,figure,value
fusilier,bench_cycles,7168
fusilier,bench_decisions,7168
fusilier,bench_workload_end_ns,154496
fusilier,bench_workload_start_ns,96656
fusilier,cell_area_um2,794765
fusilier,core_area_um2,2.3035e+06
fusilier,decisions_per_cycle,1
fusilier,die_area_um2,5.0176e+06
fusilier,excepted_endpoints,1238
fusilier,exceptions,16
fusilier,hold_slack_ns,0.110827
fusilier,max_delays_ns,156.664
fusilier,period_ns,7.5
fusilier,power_mw,66.7078
fusilier,setup_slack_ns,0.227907
fusilier,synth_cells,40709
fusilier,timed_endpoints,53536
fusilier,wire_length_um,3.21071e+06
fusilier128,bench_cycles,7168
fusilier128,bench_decisions,7168
fusilier128,bench_workload_end_ns,158186
fusilier128,bench_workload_start_ns,100346
fusilier128,cell_area_um2,812249
fusilier128,core_area_um2,2.3035e+06
fusilier128,decisions_per_cycle,1
fusilier128,die_area_um2,5.0176e+06
fusilier128,excepted_endpoints,1238
fusilier128,exceptions,16
fusilier128,hold_slack_ns,0.1106
fusilier128,max_delays_ns,156.664
fusilier128,period_ns,7.5
fusilier128,power_mw,67.2014
fusilier128,setup_slack_ns,0.025318
fusilier128,synth_cells,42892
fusilier128,timed_endpoints,54648
fusilier128,wire_length_um,3.23458e+06
