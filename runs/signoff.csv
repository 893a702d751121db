name,figure,value
bsa_port,bench_buffer_samples,2048
bsa_port,bench_cycles,2752
bsa_port,bench_lane_latency_cycles,24
bsa_port,bench_offset_latency_cycles,15
bsa_port,bench_samples_per_cycle,16
bsa_port,cell_area_um2,7025.71
bsa_port,core_area_um2,16622.5
bsa_port,die_area_um2,17214.4
bsa_port,excepted_endpoints,8
bsa_port,exceptions,8
bsa_port,hold_slack_ns,0.00892
bsa_port,max_delays_ns,0.5
bsa_port,period_ns,1
bsa_port,power_mw,75.4209
bsa_port,setup_slack_ns,0.056584
bsa_port,synth_cells,38204
bsa_port,timed_endpoints,41652
bsa_port,wire_length_um,330574
bsa_port_frac,bench_buffer_samples,2048
bsa_port_frac,bench_cycles,2752
bsa_port_frac,bench_lane_latency_cycles,24
bsa_port_frac,bench_offset_latency_cycles,15
bsa_port_frac,bench_samples_per_cycle,16
bsa_port_frac,cell_area_um2,6896.69
bsa_port_frac,core_area_um2,16622.5
bsa_port_frac,die_area_um2,17214.4
bsa_port_frac,excepted_endpoints,8
bsa_port_frac,exceptions,8
bsa_port_frac,hold_slack_ns,0.009163
bsa_port_frac,max_delays_ns,0.5
bsa_port_frac,period_ns,1
bsa_port_frac,power_mw,75.003
bsa_port_frac,setup_slack_ns,0.052456
bsa_port_frac,synth_cells,37604
bsa_port_frac,timed_endpoints,41020
bsa_port_frac,wire_length_um,334569
bsa_top,bench_buffer_samples,2048
bsa_top,bench_feedthrough_cycles,2
bsa_top,bench_lane_latency_cycles,24
bsa_top,bench_lane_latency_spread_cycles,3
bsa_top,bench_offset_latency_cycles,16
bsa_top,bench_samples_per_cycle,16
bsa_top,cell_area_um2,4583.98
bsa_top,core_area_um2,168477
bsa_top,die_area_um2,170263
bsa_top,excepted_endpoints,3648
bsa_top,exceptions,16
bsa_top,hold_slack_ns,0.008247
bsa_top,max_delays_ns,1
bsa_top,period_ns,1
bsa_top,power_mw,626.415
bsa_top,setup_slack_ns,0.012782
bsa_top,synth_cells,13423
bsa_top,timed_endpoints,34672
bsa_top,wire_length_um,1.5108e+06
bsa_top_frac,bench_buffer_samples,2048
bsa_top_frac,bench_feedthrough_cycles,2
bsa_top_frac,bench_lane_latency_cycles,24
bsa_top_frac,bench_lane_latency_spread_cycles,3
bsa_top_frac,bench_offset_latency_cycles,16
bsa_top_frac,bench_samples_per_cycle,16
bsa_top_frac,cell_area_um2,4528.9
bsa_top_frac,core_area_um2,168477
bsa_top_frac,die_area_um2,170263
bsa_top_frac,excepted_endpoints,3640
bsa_top_frac,exceptions,16
bsa_top_frac,hold_slack_ns,0.00814
bsa_top_frac,max_delays_ns,1
bsa_top_frac,period_ns,1
bsa_top_frac,power_mw,622.433
bsa_top_frac,setup_slack_ns,0.083709
bsa_top_frac,synth_cells,13353
bsa_top_frac,timed_endpoints,34662
bsa_top_frac,wire_length_um,1.50209e+06
