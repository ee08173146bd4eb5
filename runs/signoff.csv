name,figure,value
ocm,bench_read_latency_max_cycles,7
ocm,bench_read_latency_min_cycles,7
ocm,bench_throughput_gbps,136.46
ocm,cell_area_um2,4719.01
ocm,core_area_um2,173415
ocm,die_area_um2,173483
ocm,excepted_endpoints,8
ocm,exceptions,7
ocm,hold_slack_ns,0.010607
ocm,max_delays_ns,12.814
ocm,period_ns,0.938
ocm,power_mw,386.029
ocm,read_latency_spread_cycles,0
ocm,setup_slack_ns,0.018421
ocm,synth_cells,20229
ocm,timed_endpoints,28728
ocm,wire_length_um,1.27402e+06
ocm_bank,bench_read_latency_max_cycles,7
ocm_bank,bench_read_latency_min_cycles,7
ocm_bank,bench_throughput_gbps,136.46
ocm_bank,cell_area_um2,2972.09
ocm_bank,core_area_um2,29859.8
ocm_bank,die_area_um2,29859.8
ocm_bank,excepted_endpoints,0
ocm_bank,exceptions,2
ocm_bank,hold_slack_ns,0.014053
ocm_bank,period_ns,0.938
ocm_bank,power_mw,90.3195
ocm_bank,setup_slack_ns,0.030083
ocm_bank,synth_cells,17099
ocm_bank,timed_endpoints,14420
ocm_bank,wire_length_um,407295
