name,figure,value
ocm,bench_read_latency_max_cycles,7
ocm,bench_read_latency_min_cycles,7
ocm,bench_throughput_gbps,136.46
ocm,cell_area_um2,4708.38
ocm,core_area_um2,173415
ocm,die_area_um2,173483
ocm,excepted_endpoints,12
ocm,exceptions,7
ocm,hold_slack_ns,0.012828
ocm,max_delays_ns,12.814
ocm,period_ns,0.938
ocm,power_mw,384.767
ocm,read_latency_spread_cycles,0
ocm,setup_slack_ns,0.013736
ocm,synth_cells,19899
ocm,timed_endpoints,28664
ocm,wire_length_um,1.26823e+06
ocm_bank,bench_read_latency_max_cycles,7
ocm_bank,bench_read_latency_min_cycles,7
ocm_bank,bench_throughput_gbps,136.46
ocm_bank,cell_area_um2,2878.98
ocm_bank,core_area_um2,29859.8
ocm_bank,die_area_um2,29859.8
ocm_bank,excepted_endpoints,0
ocm_bank,exceptions,2
ocm_bank,hold_slack_ns,0.014746
ocm_bank,period_ns,0.938
ocm_bank,power_mw,90.0835
ocm_bank,setup_slack_ns,0.03116
ocm_bank,synth_cells,16945
ocm_bank,timed_endpoints,14524
ocm_bank,wire_length_um,399256
