name,figure,value
bbc,bench_frame_cycles,32
bbc,bench_latency_cycles,526
bbc,bench_latency_spread_cycles,0
bbc,cell_area_um2,1.05886e+06
bbc,core_area_um2,2.05535e+06
bbc,die_area_um2,2.12311e+06
bbc,excepted_endpoints,18332
bbc,exceptions,16
bbc,hold_slack_ns,0.096671
bbc,max_delays_ns,7
bbc,period_ns,7.142
bbc,power_mw,84.2773
bbc,setup_slack_ns,0.559348
bbc,synth_cells,43700
bbc,timed_endpoints,58944
bbc,wire_length_um,3.67655e+06
bbc8,bench_frame_cycles,32
bbc8,bench_latency_cycles,526
bbc8,bench_latency_spread_cycles,0
bbc8,cell_area_um2,1.38712e+06
bbc8,core_area_um2,2.70383e+06
bbc8,die_area_um2,2.78148e+06
bbc8,excepted_endpoints,23970
bbc8,exceptions,16
bbc8,hold_slack_ns,0.084879
bbc8,max_delays_ns,7
bbc8,period_ns,7.142
bbc8,power_mw,108.401
bbc8,setup_slack_ns,0.436448
bbc8,synth_cells,56851
bbc8,timed_endpoints,77158
bbc8,wire_length_um,4.86108e+06
bbc_160mhz,bench_frame_cycles,32
bbc_160mhz,bench_latency_cycles,526
bbc_160mhz,bench_latency_spread_cycles,0
bbc_160mhz,cell_area_um2,1.10122e+06
bbc_160mhz,core_area_um2,2.05535e+06
bbc_160mhz,die_area_um2,2.12311e+06
bbc_160mhz,excepted_endpoints,18344
bbc_160mhz,exceptions,16
bbc_160mhz,hold_slack_ns,0.074616
bbc_160mhz,max_delays_ns,6
bbc_160mhz,period_ns,6.25
bbc_160mhz,power_mw,95.36
bbc_160mhz,setup_slack_ns,0.327198
bbc_160mhz,synth_cells,43700
bbc_160mhz,timed_endpoints,59140
bbc_160mhz,wire_length_um,3.70186e+06
