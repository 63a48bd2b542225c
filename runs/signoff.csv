name,figure,value
rde_slice,bench_blocks_per_kcycle,2000
rde_slice,bench_e2e_latency_cycles,17
rde_slice,bench_idle_end_ns,2546
rde_slice,bench_idle_start_ns,728
rde_slice,bench_lanes,16
rde_slice,bench_workload_end_ns,2543
rde_slice,bench_workload_start_ns,726
rde_slice,cell_area_um2,2585.44
rde_slice,core_area_um2,13148.3
rde_slice,die_area_um2,13766.4
rde_slice,excepted_endpoints,0
rde_slice,exceptions,2
rde_slice,hold_slack_ns,0.006366
rde_slice,period_ns,0.909
rde_slice,power_mw,53.389
rde_slice,setup_slack_ns,0.000465
rde_slice,synth_cells,17012
rde_slice,timed_endpoints,10449
rde_slice,wire_length_um,145329
rde_top,bench_blocks_per_kcycle,2000
rde_top,bench_e2e_latency_cycles,17
rde_top,bench_idle_end_ns,2546
rde_top,bench_idle_start_ns,728
rde_top,bench_lanes,16
rde_top,bench_workload_end_ns,2543
rde_top,bench_workload_start_ns,726
rde_top,cell_area_um2,3673.91
rde_top,core_area_um2,67114.9
rde_top,die_area_um2,67172.1
rde_top,excepted_endpoints,4
rde_top,exceptions,6
rde_top,hold_slack_ns,0.00904
rde_top,max_delays_ns,0.909
rde_top,period_ns,0.909
rde_top,power_mw,227.427
rde_top,rated_throughput_pm,1000
rde_top,setup_slack_ns,0
rde_top,synth_cells,23838
rde_top,timed_endpoints,18658
rde_top,wire_length_um,192414
