name,figure,value
bbc,bench_frame_cycles,32
bbc,bench_latency_cycles,526
bbc,bench_latency_spread_cycles,0
bbc,cell_area_um2,1.04766e+06
bbc,core_area_um2,2.05535e+06
bbc,die_area_um2,2.12311e+06
bbc,excepted_endpoints,18224
bbc,exceptions,16
bbc,hold_slack_ns,0.079217
bbc,max_delays_ns,7
bbc,period_ns,7.142
bbc,power_mw,85.2842
bbc,setup_slack_ns,0.297929
bbc,synth_cells,43604
bbc,timed_endpoints,58712
bbc,wire_length_um,3.72304e+06
bbc8,bench_frame_cycles,32
bbc8,bench_latency_cycles,526
bbc8,bench_latency_spread_cycles,0
bbc8,cell_area_um2,1.37016e+06
bbc8,core_area_um2,2.70383e+06
bbc8,die_area_um2,2.78148e+06
bbc8,excepted_endpoints,23844
bbc8,exceptions,16
bbc8,hold_slack_ns,0.080736
bbc8,max_delays_ns,7
bbc8,period_ns,7.142
bbc8,power_mw,107.639
bbc8,setup_slack_ns,0.349808
bbc8,synth_cells,56692
bbc8,timed_endpoints,76872
bbc8,wire_length_um,4.8913e+06
