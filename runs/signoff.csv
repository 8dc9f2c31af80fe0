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
