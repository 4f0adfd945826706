name,figure,value
ldpc_tile,bench_parity_latency_cycles,5
ldpc_tile,bench_shift_from_ns,65.625
ldpc_tile,bench_shift_to_ns,5060.62
ldpc_tile,bench_throughput_gbps,566.46
ldpc_tile,cell_area_um2,4501.98
ldpc_tile,core_area_um2,7282.71
ldpc_tile,die_area_um2,7712.82
ldpc_tile,excepted_endpoints,16
ldpc_tile,exceptions,3
ldpc_tile,hold_slack_ns,0.010023
ldpc_tile,period_ns,0.6779
ldpc_tile,power_mw,29.1453
ldpc_tile,setup_slack_ns,0.029636
ldpc_tile,synth_cells,25137
ldpc_tile,timed_endpoints,26171
ldpc_tile,wire_length_um,216660
ldpc_tile_eco,bench_parity_latency_cycles,5
ldpc_tile_eco,bench_shift_from_ns,65.625
ldpc_tile_eco,bench_shift_to_ns,5060.62
ldpc_tile_eco,bench_throughput_gbps,566.46
ldpc_tile_eco,cell_area_um2,4414.23
ldpc_tile_eco,core_area_um2,7282.71
ldpc_tile_eco,die_area_um2,7712.82
ldpc_tile_eco,excepted_endpoints,16
ldpc_tile_eco,exceptions,3
ldpc_tile_eco,hold_slack_ns,0.008643
ldpc_tile_eco,period_ns,0.6779
ldpc_tile_eco,power_mw,29.0308
ldpc_tile_eco,setup_slack_ns,0.022729
ldpc_tile_eco,synth_cells,25137
ldpc_tile_eco,timed_endpoints,26075
ldpc_tile_eco,wire_length_um,215427
ldpc_top,bench_shift_from_ns,45.5
ldpc_top,bench_shift_to_ns,446.8
ldpc_top,bench_throughput_gbps,4531.6
ldpc_top,bench_workload_from_ns,68.7
ldpc_top,bench_workload_to_ns,1695.6
ldpc_top,cell_area_um2,7794.85
ldpc_top,core_area_um2,99033
ldpc_top,die_area_um2,99128.1
ldpc_top,excepted_endpoints,22142
ldpc_top,exceptions,28
ldpc_top,hold_slack_ns,0.006712
ldpc_top,max_delays_ns,4.4279
ldpc_top,period_ns,0.6779
ldpc_top,power_mw,280.753
ldpc_top,setup_slack_ns,0.01442
ldpc_top,synth_cells,25381
ldpc_top,timed_endpoints,92738
ldpc_top,wire_length_um,500485
ldpc_top_eco,bench_shift_from_ns,45.5
ldpc_top_eco,bench_shift_to_ns,446.8
ldpc_top_eco,bench_throughput_gbps,4531.6
ldpc_top_eco,bench_workload_from_ns,68.7
ldpc_top_eco,bench_workload_to_ns,1695.6
ldpc_top_eco,cell_area_um2,7549.03
ldpc_top_eco,core_area_um2,99033
ldpc_top_eco,die_area_um2,99128.1
ldpc_top_eco,excepted_endpoints,21400
ldpc_top_eco,exceptions,29
ldpc_top_eco,hold_slack_ns,0.006942
ldpc_top_eco,max_delays_ns,4.4279
ldpc_top_eco,period_ns,0.6779
ldpc_top_eco,power_mw,277.39
ldpc_top_eco,setup_slack_ns,0.015466
ldpc_top_eco,synth_cells,25386
ldpc_top_eco,timed_endpoints,91289
ldpc_top_eco,wire_length_um,500322
