name,figure,value
bbc,bench_frame_cycles,32
bbc,bench_latency_cycles,526
bbc,bench_latency_spread_cycles,0
bbc,cell_area_um2,1.05618e+06
bbc,core_area_um2,2.05535e+06
bbc,die_area_um2,2.12311e+06
bbc,excepted_endpoints,18332
bbc,exceptions,16
bbc,hold_slack_ns,0.053571
bbc,max_delays_ns,7
bbc,period_ns,7.142
bbc,power_mw,85.0496
bbc,setup_slack_ns,0.204485
bbc,synth_cells,43700
bbc,timed_endpoints,58944
bbc,wire_length_um,3.67735e+06
bbc8,bench_frame_cycles,32
bbc8,bench_latency_cycles,526
bbc8,bench_latency_spread_cycles,0
bbc8,cell_area_um2,1.38712e+06
bbc8,core_area_um2,2.70383e+06
bbc8,die_area_um2,2.78148e+06
bbc8,excepted_endpoints,23970
bbc8,exceptions,16
bbc8,hold_slack_ns,0.080242
bbc8,max_delays_ns,7
bbc8,period_ns,7.142
bbc8,power_mw,109.443
bbc8,setup_slack_ns,0.264372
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
bbc_160mhz,hold_slack_ns,0.047897
bbc_160mhz,max_delays_ns,6
bbc_160mhz,period_ns,6.25
bbc_160mhz,power_mw,96.3511
bbc_160mhz,setup_slack_ns,0.172419
bbc_160mhz,synth_cells,43700
bbc_160mhz,timed_endpoints,59140
bbc_160mhz,wire_length_um,3.70186e+06
bbc_tall,bench_frame_cycles,32
bbc_tall,bench_latency_cycles,526
bbc_tall,bench_latency_spread_cycles,0
bbc_tall,cell_area_um2,1.05119e+06
bbc_tall,core_area_um2,2.05194e+06
bbc_tall,die_area_um2,2.12311e+06
bbc_tall,excepted_endpoints,18308
bbc_tall,exceptions,16
bbc_tall,hold_slack_ns,0.082857
bbc_tall,max_delays_ns,7
bbc_tall,period_ns,7.142
bbc_tall,power_mw,82.1874
bbc_tall,setup_slack_ns,0.957164
bbc_tall,synth_cells,43700
bbc_tall,timed_endpoints,58872
bbc_tall,wire_length_um,3.21929e+06
