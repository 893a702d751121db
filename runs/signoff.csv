name,figure,value
bsa_port,bench_buffer_samples,2048
bsa_port,bench_cycles,2752
bsa_port,bench_lane_latency_cycles,24
bsa_port,bench_offset_latency_cycles,15
bsa_port,bench_samples_per_cycle,16
bsa_port,cell_area_um2,7272.23
bsa_port,core_area_um2,16622.5
bsa_port,die_area_um2,17214.4
bsa_port,excepted_endpoints,8
bsa_port,exceptions,8
bsa_port,hold_slack_ns,0.009542
bsa_port,max_delays_ns,0.5
bsa_port,period_ns,1
bsa_port,power_mw,99.4479
bsa_port,setup_slack_ns,0.032821
bsa_port,synth_cells,37649
bsa_port,timed_endpoints,40972
bsa_port,wire_length_um,332650
