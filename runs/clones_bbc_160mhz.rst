Register copies of bbc_160mhz
=============================

The clone stage of ``bbc_160mhz`` works as at ``bbc`` (runs/clones.rst),
from the grade's own placed timing at 6.25 ns. A lane control register is
copied where its setup slack at Q after the placement's repair is under
0.875 ns, 14% of the period, the share that bbc's 1.0 ns is of 7.142 ns
(flow/bbc_160mhz.tcl). Slack is the placement estimate with ideal clocks,
before the clock tree.

In release 1.4 (run g160-t7 in runs/bbc_160mhz.rst) the stage copied 88
registers with 167 copies, against 67 registers and 127 copies of bbc in
release 1.3. All 167 copies were moved to their nearest reset leaf.

.. list-table::
   :header-rows: 1

   * - registers
     - copies
     - most loads before, after
     - worst Q slack before, after (ns)
     - worst D slack of a copy (ns)
   * - ``u_schedule`` broadcast
     - 60, 109 copies
     - 71, 71
     - 1.777, 1.401
     - 0.855
   * - lane control
     - 28, 58 copies
     - 39, 16
     - 0.504, 0.545
     - 3.901

The broadcast register with 71 loads, ``u_schedule.engi_select``, reaches
one filter group only and got no copy. The worst Q slack of a register and
its copies came out lower than the original's in 52 of the 60 broadcast
rows and 6 of the 28 lane control rows, because the setup repair after
copying sizes the new trees only as far as its target needs; every one
kept at least 0.545 ns at placement, and the routed layout has no failing
endpoint. ``make LEVEL=bbc_160mhz equiv-final`` folds the copies into
their originals (``scripts/fold_copies.py``) before the proof against the
RTL.

The table below is written by the clone stage itself (``clones.rst`` in
``build/g160/layout``) and copied here unchanged. Loads and slack after are
given for the original first, then for each copy.

.. list-table::
   :header-rows: 1

   * - register
     - loads before
     - Q slack before (ns)
     - copies
     - loads after
     - Q slack after (ns)
     - D slack after (ns)
   * - ``g_group[0].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 0.823
     - 2
     - 11, 12, 13
     - 1.451, 1.003, 1.441
     - 4.770
   * - ``g_group[0].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 0.629
     - 2
     - 10, 12, 14
     - 1.405, 1.035, 1.447
     - 4.703
   * - ``g_group[0].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 36
     - 0.772
     - 2
     - 14, 10, 12
     - 0.772, 1.571, 2.232
     - 4.815
   * - ``g_group[0].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 0.774
     - 2
     - 12, 12, 12
     - 0.954, 1.440, 2.216
     - 4.782
   * - ``g_group[0].u_group.u_lane2.read_select_2[0]``
     - 36
     - 0.743
     - 2
     - 11, 16, 9
     - 1.742, 0.686, 2.128
     - 4.092
   * - ``g_group[0].u_group.u_lane2.read_select_2[1]``
     - 36
     - 0.720
     - 2
     - 15, 12, 9
     - 0.849, 1.666, 1.786
     - 3.969
   * - ``g_group[0].u_group.u_lane2.read_select_2[2]``
     - 36
     - 0.716
     - 2
     - 12, 15, 9
     - 1.683, 0.706, 1.803
     - 3.940
   * - ``g_group[1].u_group.g_mouth[0].comp``
     - 39
     - 0.630
     - 3
     - 14, 4, 14, 8
     - 0.661, 0.716, 0.907, 1.814
     - 4.842
   * - ``g_group[1].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 0.791
     - 2
     - 10, 12, 14
     - 1.539, 0.853, 1.415
     - 4.825
   * - ``g_group[1].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 0.832
     - 2
     - 14, 12, 10
     - 1.371, 0.875, 1.671
     - 4.673
   * - ``g_group[1].u_group.g_mouth[0].u_lane.select_3[0]``
     - 25
     - 0.778
     - 2
     - 11, 7, 7
     - 1.015, 2.313, 2.060
     - 5.115
   * - ``g_group[1].u_group.g_mouth[1].comp``
     - 39
     - 0.559
     - 3
     - 10, 4, 12, 14
     - 0.715, 1.003, 0.545, 1.043
     - 4.887
   * - ``g_group[1].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 36
     - 0.766
     - 2
     - 12, 12, 12
     - 1.507, 0.998, 1.201
     - 4.448
   * - ``g_group[1].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 0.676
     - 2
     - 13, 12, 11
     - 1.382, 0.940, 1.150
     - 4.576
   * - ``g_group[1].u_group.u_lane2.read_select_2[0]``
     - 36
     - 0.703
     - 2
     - 13, 12, 11
     - 0.614, 1.522, 1.262
     - 4.358
   * - ``g_group[1].u_group.u_lane2.read_select_2[1]``
     - 36
     - 0.693
     - 2
     - 14, 11, 11
     - 0.767, 1.398, 1.070
     - 4.218
   * - ``g_group[1].u_group.u_lane2.read_select_2[2]``
     - 36
     - 0.607
     - 2
     - 11, 14, 11
     - 1.650, 0.767, 1.156
     - 4.238
   * - ``g_group[1].u_group.u_lane2.read_select_2[3]``
     - 36
     - 0.504
     - 2
     - 13, 12, 11
     - 1.736, 0.789, 1.189
     - 4.006
   * - ``g_group[2].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 0.718
     - 2
     - 12, 12, 12
     - 2.017, 1.156, 0.767
     - 4.765
   * - ``g_group[2].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 0.788
     - 2
     - 12, 12, 12
     - 1.176, 2.260, 0.892
     - 4.706
   * - ``g_group[2].u_group.g_mouth[0].u_lane.select_3[0]``
     - 25
     - 0.628
     - 2
     - 10, 9, 6
     - 0.778, 2.392, 2.020
     - 5.189
   * - ``g_group[2].u_group.g_mouth[0].u_lane.select_3[1]``
     - 25
     - 0.811
     - 2
     - 10, 9, 6
     - 0.799, 2.432, 2.104
     - 5.149
   * - ``g_group[2].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 36
     - 0.689
     - 2
     - 11, 12, 13
     - 1.301, 0.780, 1.558
     - 4.728
   * - ``g_group[2].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 0.661
     - 2
     - 12, 12, 12
     - 0.800, 1.385, 1.660
     - 4.587
   * - ``g_group[2].u_group.u_lane2.read_select_2[1]``
     - 36
     - 0.716
     - 2
     - 11, 10, 15
     - 0.837, 1.704, 1.595
     - 4.246
   * - ``g_group[2].u_group.u_lane2.read_select_2[2]``
     - 36
     - 0.654
     - 2
     - 12, 9, 15
     - 0.652, 2.282, 1.571
     - 4.285
   * - ``g_group[2].u_group.u_lane2.read_select_2[3]``
     - 36
     - 0.603
     - 2
     - 12, 9, 15
     - 0.642, 2.321, 1.568
     - 3.901
   * - ``g_group[2].u_group.u_lane2.select_3[0]``
     - 25
     - 0.821
     - 2
     - 8, 7, 10
     - 1.363, 2.427, 1.474
     - 5.139
   * - ``u_schedule.engi_select``
     - 71
     - 2.045
     - 0
     - 71
     - 2.371
     - 2.073
   * - ``u_schedule.lane01_c[0]``
     - 7
     - 4.193
     - 2
     - 3, 2, 2
     - 4.169, 4.776, 4.852
     - 1.367
   * - ``u_schedule.lane01_c[1]``
     - 7
     - 4.275
     - 2
     - 3, 2, 2
     - 4.200, 4.760, 4.830
     - 1.394
   * - ``u_schedule.lane01_coef[10]``
     - 7
     - 4.516
     - 2
     - 3, 2, 2
     - 4.420, 4.817, 5.035
     - 1.997
   * - ``u_schedule.lane01_coef[11]``
     - 7
     - 4.505
     - 2
     - 3, 2, 2
     - 4.300, 4.710, 5.006
     - 1.550
   * - ``u_schedule.lane01_coef[12]``
     - 7
     - 4.549
     - 2
     - 3, 2, 2
     - 4.155, 4.705, 4.534
     - 1.639
   * - ``u_schedule.lane01_coef[13]``
     - 7
     - 4.439
     - 2
     - 3, 2, 2
     - 4.451, 4.746, 4.784
     - 1.866
   * - ``u_schedule.lane01_coef[3]``
     - 7
     - 4.580
     - 2
     - 3, 2, 2
     - 4.314, 4.760, 4.823
     - 2.083
   * - ``u_schedule.lane01_coef[4]``
     - 4
     - 4.685
     - 1
     - 2, 2
     - 4.027, 4.686
     - 1.868
   * - ``u_schedule.lane01_coef[5]``
     - 7
     - 4.580
     - 2
     - 3, 2, 2
     - 3.999, 4.554, 4.802
     - 1.781
   * - ``u_schedule.lane01_coef[6]``
     - 7
     - 4.602
     - 2
     - 3, 2, 2
     - 4.526, 4.804, 4.860
     - 2.167
   * - ``u_schedule.lane01_coef[7]``
     - 7
     - 4.537
     - 2
     - 3, 2, 2
     - 4.311, 4.813, 4.800
     - 2.318
   * - ``u_schedule.lane01_coef[8]``
     - 7
     - 4.513
     - 2
     - 3, 2, 2
     - 4.215, 4.821, 4.879
     - 1.322
   * - ``u_schedule.lane01_coef[9]``
     - 7
     - 4.516
     - 2
     - 3, 2, 2
     - 4.117, 4.762, 4.799
     - 1.616
   * - ``u_schedule.lane01_comp``
     - 7
     - 4.449
     - 2
     - 3, 8, 2
     - 4.303, 4.204, 4.735
     - 2.138
   * - ``u_schedule.lane01_first``
     - 7
     - 4.314
     - 2
     - 3, 2, 2
     - 3.924, 4.744, 5.159
     - 1.918
   * - ``u_schedule.lane01_last``
     - 7
     - 4.645
     - 2
     - 3, 2, 2
     - 4.186, 4.827, 5.195
     - 1.684
   * - ``u_schedule.lane01_op``
     - 7
     - 4.157
     - 2
     - 3, 2, 2
     - 4.723, 4.827, 4.794
     - 1.867
   * - ``u_schedule.lane01_sub``
     - 7
     - 4.478
     - 2
     - 3, 2, 2
     - 4.315, 4.633, 4.806
     - 2.161
   * - ``u_schedule.lane01_x[0]``
     - 7
     - 4.552
     - 2
     - 3, 2, 2
     - 4.375, 4.740, 5.039
     - 2.071
   * - ``u_schedule.lane01_x[1]``
     - 7
     - 4.523
     - 2
     - 3, 2, 2
     - 4.285, 4.788, 4.835
     - 1.836
   * - ``u_schedule.lane01_x[2]``
     - 7
     - 4.570
     - 2
     - 3, 2, 2
     - 4.410, 4.530, 5.036
     - 2.186
   * - ``u_schedule.lane01_y``
     - 7
     - 4.322
     - 2
     - 3, 2, 2
     - 4.489, 4.807, 4.858
     - 2.164
   * - ``u_schedule.lane2_c[0]``
     - 4
     - 4.769
     - 2
     - 2, 1, 1
     - 4.844, 5.190, 5.258
     - 4.673
   * - ``u_schedule.lane2_coef[0]``
     - 4
     - 4.809
     - 2
     - 2, 1, 1
     - 4.587, 5.159, 5.341
     - 2.214
   * - ``u_schedule.lane2_coef[10]``
     - 4
     - 4.815
     - 2
     - 2, 1, 1
     - 4.346, 5.159, 5.148
     - 1.813
   * - ``u_schedule.lane2_coef[11]``
     - 4
     - 4.824
     - 2
     - 2, 1, 1
     - 4.613, 5.175, 5.313
     - 2.049
   * - ``u_schedule.lane2_coef[13]``
     - 4
     - 4.792
     - 2
     - 2, 1, 1
     - 4.551, 5.168, 5.342
     - 1.822
   * - ``u_schedule.lane2_coef[1]``
     - 4
     - 4.830
     - 2
     - 2, 1, 1
     - 4.328, 5.166, 5.356
     - 1.769
   * - ``u_schedule.lane2_coef[2]``
     - 4
     - 4.779
     - 2
     - 2, 1, 1
     - 4.603, 5.181, 5.351
     - 2.125
   * - ``u_schedule.lane2_coef[3]``
     - 4
     - 4.815
     - 2
     - 2, 1, 1
     - 4.426, 5.159, 5.263
     - 1.709
   * - ``u_schedule.lane2_coef[4]``
     - 4
     - 4.813
     - 2
     - 2, 1, 1
     - 4.542, 5.184, 5.126
     - 2.044
   * - ``u_schedule.lane2_coef[6]``
     - 4
     - 4.796
     - 2
     - 2, 1, 1
     - 4.362, 5.166, 5.318
     - 1.728
   * - ``u_schedule.lane2_coef[8]``
     - 4
     - 4.744
     - 2
     - 2, 1, 1
     - 4.649, 5.164, 5.165
     - 1.986
   * - ``u_schedule.lane2_coef[9]``
     - 4
     - 4.805
     - 2
     - 2, 1, 1
     - 4.672, 5.166, 5.326
     - 2.126
   * - ``u_schedule.lane2_comp[0]``
     - 4
     - 4.652
     - 2
     - 2, 1, 1
     - 4.201, 4.762, 5.118
     - 2.003
   * - ``u_schedule.lane2_comp[1]``
     - 4
     - 4.545
     - 2
     - 2, 1, 1
     - 4.424, 5.060, 5.297
     - 1.839
   * - ``u_schedule.lane2_last``
     - 4
     - 4.914
     - 2
     - 2, 1, 1
     - 4.659, 5.289, 5.228
     - 2.001
   * - ``u_schedule.lane2_op``
     - 4
     - 4.785
     - 2
     - 2, 1, 1
     - 4.270, 5.161, 5.283
     - 1.827
   * - ``u_schedule.lane2_x[0]``
     - 4
     - 4.881
     - 2
     - 2, 1, 1
     - 4.691, 5.149, 5.336
     - 4.642
   * - ``u_schedule.lane2_x[1]``
     - 4
     - 4.769
     - 2
     - 2, 1, 1
     - 4.569, 5.094, 5.244
     - 1.818
   * - ``u_schedule.lane2_y``
     - 4
     - 4.801
     - 2
     - 2, 1, 1
     - 4.714, 5.143, 5.127
     - 2.292
   * - ``u_schedule.sram_a_address[0]``
     - 3
     - 5.097
     - 2
     - 1, 1, 1
     - 4.796, 4.117, 4.776
     - 1.353
   * - ``u_schedule.sram_a_address[1]``
     - 3
     - 4.832
     - 1
     - 2, 1
     - 4.743, 4.999
     - 1.241
   * - ``u_schedule.sram_a_address[2]``
     - 3
     - 5.295
     - 2
     - 1, 1, 1
     - 4.727, 4.231, 4.418
     - 0.949
   * - ``u_schedule.sram_a_address[3]``
     - 3
     - 5.038
     - 1
     - 2, 1
     - 4.760, 4.920
     - 1.070
   * - ``u_schedule.sram_a_address[4]``
     - 3
     - 5.061
     - 2
     - 1, 1, 1
     - 4.785, 4.313, 4.624
     - 0.890
   * - ``u_schedule.sram_a_address[5]``
     - 3
     - 4.643
     - 2
     - 1, 1, 1
     - 4.528, 4.407, 4.557
     - 1.831
   * - ``u_schedule.sram_a_data_select[1]``
     - 8
     - 1.777
     - 0
     - 8
     - 1.401
     - 2.579
   * - ``u_schedule.sram_a_enable``
     - 3
     - 4.571
     - 2
     - 1, 1, 1
     - 4.623, 4.387, 4.875
     - 1.862
   * - ``u_schedule.sram_a_read``
     - 5
     - 4.283
     - 2
     - 3, 1, 1
     - 4.570, 4.251, 4.667
     - 2.060
   * - ``u_schedule.sram_a_write``
     - 3
     - 4.603
     - 2
     - 1, 1, 1
     - 4.402, 4.133, 4.904
     - 1.759
   * - ``u_schedule.sram_b_address[0]``
     - 3
     - 5.033
     - 1
     - 2, 1
     - 4.588, 4.761
     - 1.181
   * - ``u_schedule.sram_b_address[2]``
     - 3
     - 4.982
     - 1
     - 2, 1
     - 4.790, 4.547
     - 0.855
   * - ``u_schedule.sram_b_address[3]``
     - 3
     - 4.775
     - 2
     - 1, 1, 1
     - 4.768, 4.232, 5.167
     - 1.023
   * - ``u_schedule.sram_b_address[5]``
     - 3
     - 4.322
     - 2
     - 1, 1, 1
     - 4.522, 4.550, 4.631
     - 1.829
   * - ``u_schedule.sram_b_data_select[0]``
     - 8
     - 2.149
     - 0
     - 8
     - 2.152
     - 2.364
   * - ``u_schedule.sram_b_enable``
     - 3
     - 4.454
     - 2
     - 1, 1, 1
     - 4.807, 4.261, 4.748
     - 2.055
   * - ``u_schedule.sram_b_read``
     - 5
     - 4.809
     - 2
     - 3, 1, 1
     - 4.661, 4.611, 4.547
     - 1.968
   * - ``u_schedule.sram_b_write``
     - 3
     - 4.456
     - 2
     - 1, 1, 1
     - 4.597, 4.677, 4.794
     - 2.026
