name,figure,value
bbc,bench_frame_cycles,32
bbc,bench_latency_cycles,526
bbc,bench_latency_spread_cycles,0
bbc,cell_area_um2,1.18118e+06
bbc,core_area_um2,2.29376e+06
bbc,die_area_um2,2.3653e+06
bbc,excepted_endpoints,18760
bbc,exceptions,16
bbc,hold_slack_ns,0.051606
bbc,max_delays_ns,7
bbc,period_ns,7.142
bbc,power_mw,117.711
bbc,setup_slack_ns,0.181145
bbc,synth_cells,56264
bbc,timed_endpoints,61314
bbc,wire_length_um,4.00334e+06
bbc8,bench_frame_cycles,32
bbc8,bench_latency_cycles,526
bbc8,bench_latency_spread_cycles,0
bbc8,cell_area_um2,1.54391e+06
bbc8,core_area_um2,3.00795e+06
bbc8,die_area_um2,3.08981e+06
bbc8,excepted_endpoints,24502
bbc8,exceptions,16
bbc8,hold_slack_ns,0.026411
bbc8,max_delays_ns,7
bbc8,period_ns,7.142
bbc8,power_mw,151.198
bbc8,setup_slack_ns,0.397024
bbc8,synth_cells,73478
bbc8,timed_endpoints,80186
bbc8,wire_length_um,5.23845e+06
