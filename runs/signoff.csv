name,figure,value
pimc_part,bench_cycles_per_sample,8.6466
pimc_part,bench_latency_cycles,189
pimc_part,cell_area_um2,9549.97
pimc_part,cell_power_mw,16.7894
pimc_part,core_area_um2,18393.2
pimc_part,die_area_um2,18972.2
pimc_part,excepted_endpoints,1744
pimc_part,exceptions,8
pimc_part,hold_slack_ns,0.002359
pimc_part,max_delays_ns,0.941
pimc_part,period_ns,0.941
pimc_part,power_mw,30.3119
pimc_part,setup_slack_ns,0.023137
pimc_part,synth_cells,65455
pimc_part,timed_endpoints,30184
pimc_part,total_power_mw,30.3119
pimc_part,wire_length_um,346039
pimc_top,bench_cycles_per_sample,8.6466
pimc_top,bench_latency_cycles,189
pimc_top,cell_area_um2,6035.74
pimc_top,cell_power_mw,18.3811
pimc_top,core_area_um2,119758
pimc_top,die_area_um2,121268
pimc_top,excepted_endpoints,7026
pimc_top,exceptions,12
pimc_top,hold_slack_ns,0.001897
pimc_top,latency_spread_cycles,0
pimc_top,max_delays_ns,0.941
pimc_top,period_ns,0.941
pimc_top,power_mw,198.482
pimc_top,setup_slack_ns,0.007872
pimc_top,synth_cells,35472
pimc_top,timed_endpoints,24766
pimc_top,total_power_mw,198.482
pimc_top,wire_length_um,487844
pimc_top_eco,bench_cycles_per_sample,8.6466
pimc_top_eco,bench_latency_cycles,189
pimc_top_eco,cell_area_um2,5985.72
pimc_top_eco,core_area_um2,119758
pimc_top_eco,die_area_um2,121268
pimc_top_eco,excepted_endpoints,9036
pimc_top_eco,exceptions,12
pimc_top_eco,hold_slack_ns,0.001339
pimc_top_eco,latency_spread_cycles,0
pimc_top_eco,max_delays_ns,0.941
pimc_top_eco,period_ns,0.941
pimc_top_eco,power_mw,197.433
pimc_top_eco,setup_slack_ns,0.009455
pimc_top_eco,synth_cells,35456
pimc_top_eco,timed_endpoints,24691
pimc_top_eco,wire_length_um,495463
