name,figure,value
fusilier,bench_cycles,7168
fusilier,bench_decisions,7168
fusilier,bench_workload_end_ns,150431
fusilier,bench_workload_start_ns,96671
fusilier,cell_area_um2,805940
fusilier,core_area_um2,2.6209e+06
fusilier,decisions_per_cycle,1
fusilier,die_area_um2,5.4756e+06
fusilier,excepted_endpoints,619
fusilier,exceptions,16
fusilier,hold_slack_ns,0.106925
fusilier,max_delays_ns,100
fusilier,period_ns,7.5
fusilier,power_mw,78.311
fusilier,setup_slack_ns,0.350983
fusilier,synth_cells,48477
fusilier,timed_endpoints,36156
fusilier,wire_length_um,3.60505e+06
