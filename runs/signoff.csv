name,figure,value
hed_tile,bench_cycles,6047
hed_tile,bench_throughput_gbps,800
hed_tile,bench_workload_from_ns,2961.42
hed_tile,bench_workload_to_ns,5026.14
hed_tile,cell_area_um2,4800
hed_tile,core_area_um2,7285.33
hed_tile,die_area_um2,7660.33
hed_tile,excepted_endpoints,0
hed_tile,exceptions,2
hed_tile,hold_slack_ns,0.005735
hed_tile,period_ns,0.84
hed_tile,power_mw,5.97791
hed_tile,setup_slack_ns,0.008963
hed_tile,synth_cells,22053
hed_tile,timed_endpoints,27456
hed_tile,wire_length_um,249489
