name,figure,value
fusilier,bench_cycles,7168
fusilier,bench_decisions,7168
fusilier,bench_workload_end_ns,154511
fusilier,bench_workload_start_ns,96671
fusilier,cell_area_um2,767703
fusilier,core_area_um2,2.3035e+06
fusilier,decisions_per_cycle,1
fusilier,die_area_um2,5.0176e+06
fusilier,excepted_endpoints,619
fusilier,exceptions,16
fusilier,hold_slack_ns,0.126052
fusilier,max_delays_ns,100
fusilier,period_ns,7.5
fusilier,power_mw,66.4571
fusilier,setup_slack_ns,0.535522
fusilier,synth_cells,39823
fusilier,timed_endpoints,37429
fusilier,wire_length_um,3.22255e+06
fusilier-eco,bench_cycles,7168
fusilier-eco,bench_decisions,7168
fusilier-eco,bench_workload_end_ns,154511
fusilier-eco,bench_workload_start_ns,96671
fusilier-eco,cell_area_um2,767703
fusilier-eco,core_area_um2,2.3035e+06
fusilier-eco,decisions_per_cycle,1
fusilier-eco,die_area_um2,5.0176e+06
fusilier-eco,excepted_endpoints,619
fusilier-eco,exceptions,16
fusilier-eco,hold_slack_ns,0.125999
fusilier-eco,max_delays_ns,100
fusilier-eco,period_ns,7.5
fusilier-eco,power_mw,66.4641
fusilier-eco,setup_slack_ns,0.535465
fusilier-eco,synth_cells,40393
fusilier-eco,timed_endpoints,37436
fusilier-eco,wire_length_um,3.22368e+06
