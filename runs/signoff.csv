name,figure,value
bbc,bench_frame_cycles,32
bbc,bench_latency_cycles,526
bbc,bench_latency_spread_cycles,0
bbc,cell_area_um2,1.05818e+06
bbc,core_area_um2,2.05535e+06
bbc,die_area_um2,2.12311e+06
bbc,excepted_endpoints,18318
bbc,exceptions,16
bbc,hold_slack_ns,0.090643
bbc,max_delays_ns,7
bbc,period_ns,7.142
bbc,power_mw,84.4794
bbc,setup_slack_ns,0.52782
bbc,synth_cells,43604
bbc,timed_endpoints,58898
bbc,wire_length_um,3.78424e+06
bbc8,bench_frame_cycles,32
bbc8,bench_latency_cycles,526
bbc8,bench_latency_spread_cycles,0
bbc8,cell_area_um2,1.38535e+06
bbc8,core_area_um2,2.70383e+06
bbc8,die_area_um2,2.78148e+06
bbc8,excepted_endpoints,23974
bbc8,exceptions,16
bbc8,hold_slack_ns,0.098108
bbc8,max_delays_ns,7
bbc8,period_ns,7.142
bbc8,power_mw,107.896
bbc8,setup_slack_ns,0.58763
bbc8,synth_cells,56692
bbc8,timed_endpoints,77206
bbc8,wire_length_um,4.97944e+06
bbc_160mhz,bench_frame_cycles,32
bbc_160mhz,bench_latency_cycles,526
bbc_160mhz,bench_latency_spread_cycles,0
bbc_160mhz,cell_area_um2,1.10377e+06
bbc_160mhz,core_area_um2,2.05535e+06
bbc_160mhz,die_area_um2,2.12311e+06
bbc_160mhz,excepted_endpoints,18310
bbc_160mhz,exceptions,16
bbc_160mhz,hold_slack_ns,0.108464
bbc_160mhz,max_delays_ns,6
bbc_160mhz,period_ns,6.25
bbc_160mhz,power_mw,95.8145
bbc_160mhz,setup_slack_ns,0.353737
bbc_160mhz,synth_cells,43604
bbc_160mhz,timed_endpoints,59050
bbc_160mhz,wire_length_um,3.75239e+06
bbc_eco1,bench_frame_cycles,32
bbc_eco1,bench_latency_cycles,526
bbc_eco1,bench_latency_spread_cycles,0
bbc_eco1,cell_area_um2,1.05818e+06
bbc_eco1,core_area_um2,2.05535e+06
bbc_eco1,die_area_um2,2.12311e+06
bbc_eco1,excepted_endpoints,18316
bbc_eco1,exceptions,16
bbc_eco1,hold_slack_ns,0.090643
bbc_eco1,max_delays_ns,7
bbc_eco1,period_ns,7.142
bbc_eco1,power_mw,84.4995
bbc_eco1,setup_slack_ns,0.527821
bbc_eco1,synth_cells,43700
bbc_eco1,timed_endpoints,58910
bbc_eco1,wire_length_um,3.80287e+06
