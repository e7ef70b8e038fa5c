name,figure,value
fusilier,bench_cycles,7168
fusilier,bench_decisions,7168
fusilier,bench_workload_end_ns,154496
fusilier,bench_workload_start_ns,96656
fusilier,cell_area_um2,781114
fusilier,core_area_um2,2.3035e+06
fusilier,decisions_per_cycle,1
fusilier,die_area_um2,5.0176e+06
fusilier,excepted_endpoints,1242
fusilier,exceptions,16
fusilier,hold_slack_ns,0.134812
fusilier,max_delays_ns,156.664
fusilier,period_ns,7.5
fusilier,power_mw,66.9019
fusilier,setup_slack_ns,0.345135
fusilier,synth_cells,40709
fusilier,timed_endpoints,53538
fusilier,wire_length_um,3.24833e+06
fusilier128,bench_cycles,7168
fusilier128,bench_decisions,7168
fusilier128,bench_workload_end_ns,158186
fusilier128,bench_workload_start_ns,100346
fusilier128,cell_area_um2,796435
fusilier128,core_area_um2,2.3035e+06
fusilier128,decisions_per_cycle,1
fusilier128,die_area_um2,5.0176e+06
fusilier128,excepted_endpoints,1242
fusilier128,exceptions,16
fusilier128,hold_slack_ns,0.092182
fusilier128,max_delays_ns,156.664
fusilier128,period_ns,7.5
fusilier128,power_mw,66.7773
fusilier128,setup_slack_ns,0.303592
fusilier128,synth_cells,42892
fusilier128,timed_endpoints,54650
fusilier128,wire_length_um,3.25883e+06
