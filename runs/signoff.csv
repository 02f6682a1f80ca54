name,figure,value
rsc_part,bench_class_update_cycles,5
rsc_part,bench_demand_latency_cycles,3
rsc_part,bench_demand_rate,0.9144
rsc_part,bench_flood_refresh_delay_slots,11
rsc_part,bench_workload_end_ns,59223.1
rsc_part,bench_workload_start_ns,53660.3
rsc_part,cell_area_um2,4539.98
rsc_part,core_area_um2,11651.1
rsc_part,die_area_um2,11885.4
rsc_part,excepted_endpoints,0
rsc_part,exceptions,4
rsc_part,hold_slack_ns,0.001149
rsc_part,period_ns,1.111
rsc_part,power_mw,27.6607
rsc_part,setup_slack_ns,0.013576
rsc_part,synth_cells,28878
rsc_part,timed_endpoints,25262
rsc_part,wire_length_um,286782
rsc_top,bench_class_update_cycles,5
rsc_top,bench_demand_latency_cycles,3
rsc_top,bench_demand_rate,0.9144
rsc_top,bench_flood_refresh_delay_slots,11
rsc_top,bench_workload_end_ns,59223.1
rsc_top,bench_workload_start_ns,53660.3
rsc_top,cell_area_um2,2534.32
rsc_top,core_area_um2,120178
rsc_top,die_area_um2,121324
rsc_top,excepted_endpoints,190
rsc_top,exceptions,8
rsc_top,hold_slack_ns,0.005839
rsc_top,max_delays_ns,1.111
rsc_top,period_ns,1.111
rsc_top,power_mw,227
rsc_top,setup_slack_ns,0.066737
rsc_top,synth_cells,7952
rsc_top,timed_endpoints,35086
rsc_top,wire_length_um,359064
