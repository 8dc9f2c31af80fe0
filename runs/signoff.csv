name,figure,value
hed_tile,bench_cycles,9670
hed_tile,bench_workload_from_ns,59.22
hed_tile,bench_workload_to_ns,8085.42
hed_tile,cell_area_um2,4665.03
hed_tile,core_area_um2,7285.33
hed_tile,die_area_um2,7660.33
hed_tile,excepted_endpoints,0
hed_tile,exceptions,2
hed_tile,hold_slack_ns,0.004387
hed_tile,period_ns,0.84
hed_tile,power_mw,9.12897
hed_tile,setup_slack_ns,0.018245
hed_tile,synth_cells,22053
hed_tile,timed_endpoints,27456
hed_tile,wire_length_um,246114
hed_tile_lp,bench_cycles,9670
hed_tile_lp,bench_workload_from_ns,59.22
hed_tile_lp,bench_workload_to_ns,8085.42
hed_tile_lp,cell_area_um2,4664.32
hed_tile_lp,core_area_um2,7285.33
hed_tile_lp,die_area_um2,7660.33
hed_tile_lp,excepted_endpoints,0
hed_tile_lp,exceptions,2
hed_tile_lp,hold_slack_ns,0.006254
hed_tile_lp,period_ns,0.84
hed_tile_lp,power_mw,7.60008
hed_tile_lp,setup_slack_ns,0.011588
hed_tile_lp,synth_cells,22053
hed_tile_lp,timed_endpoints,27456
hed_tile_lp,wire_length_um,251607
hed_top,bench_cycles,6047
hed_top,bench_throughput_gbps,800
hed_top,bench_workload_from_ns,2961.42
hed_top,bench_workload_to_ns,5026.14
hed_top,cell_area_um2,3668.15
hed_top,core_area_um2,138069
hed_top,die_area_um2,138069
hed_top,excepted_endpoints,2983
hed_top,exceptions,9
hed_top,hold_slack_ns,0.001721
hed_top,max_delays_ns,0.84
hed_top,period_ns,0.84
hed_top,power_mw,125.088
hed_top,setup_slack_ns,0.002456
hed_top,synth_cells,8677
hed_top,timed_endpoints,23781
hed_top,wire_length_um,1.56827e+06
hed_top_errcount,bench_cycles,6053
hed_top_errcount,bench_throughput_gbps,800
hed_top_errcount,bench_workload_from_ns,2961.42
hed_top_errcount,bench_workload_to_ns,5026.14
hed_top_errcount,cell_area_um2,3732.58
hed_top_errcount,core_area_um2,138069
hed_top_errcount,die_area_um2,138069
hed_top_errcount,excepted_endpoints,3020
hed_top_errcount,exceptions,9
hed_top_errcount,hold_slack_ns,0.002508
hed_top_errcount,max_delays_ns,0.84
hed_top_errcount,period_ns,0.84
hed_top_errcount,power_mw,125.518
hed_top_errcount,setup_slack_ns,0.004297
hed_top_errcount,synth_cells,8885
hed_top_errcount,timed_endpoints,23889
hed_top_errcount,wire_length_um,1.5888e+06
hed_top_lp,bench_cycles,6053
hed_top_lp,bench_throughput_gbps,800
hed_top_lp,bench_workload_from_ns,2961.42
hed_top_lp,bench_workload_to_ns,5026.14
hed_top_lp,cell_area_um2,3860.01
hed_top_lp,core_area_um2,138069
hed_top_lp,die_area_um2,138069
hed_top_lp,excepted_endpoints,3023
hed_top_lp,exceptions,9
hed_top_lp,hold_slack_ns,0.00445
hed_top_lp,max_delays_ns,0.84
hed_top_lp,own_power_mw,38.0624
hed_top_lp,period_ns,0.84
hed_top_lp,power_mw,112.222
hed_top_lp,setup_slack_ns,0.011383
hed_top_lp,synth_cells,8902
hed_top_lp,timed_endpoints,23903
hed_top_lp,wire_length_um,1.60759e+06
