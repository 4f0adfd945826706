name,figure,value
ldpc_tile,bench_parity_latency_cycles,5
ldpc_tile,bench_throughput_gbps,566.46
ldpc_tile,cell_area_um2,4427.33
ldpc_tile,core_area_um2,7282.71
ldpc_tile,die_area_um2,7712.82
ldpc_tile,excepted_endpoints,16
ldpc_tile,exceptions,3
ldpc_tile,hold_slack_ns,0.005517
ldpc_tile,period_ns,0.6779
ldpc_tile,power_mw,29.0552
ldpc_tile,setup_slack_ns,0.010162
ldpc_tile,synth_cells,25058
ldpc_tile,timed_endpoints,26075
ldpc_tile,wire_length_um,214679
