name,figure,value
fusilier,bench_cycles,7168
fusilier,bench_decisions,7168
fusilier,bench_workload_end_ns,154511
fusilier,bench_workload_start_ns,96671
fusilier,cell_area_um2,776023
fusilier,core_area_um2,2.3035e+06
fusilier,decisions_per_cycle,1
fusilier,die_area_um2,5.0176e+06
fusilier,excepted_endpoints,1246
fusilier,exceptions,16
fusilier,hold_slack_ns,0.087026
fusilier,max_delays_ns,146.664
fusilier,period_ns,7.5
fusilier,power_mw,66.3793
fusilier,setup_slack_ns,0.314643
fusilier,synth_cells,40701
fusilier,timed_endpoints,53478
fusilier,wire_length_um,3.34534e+06
