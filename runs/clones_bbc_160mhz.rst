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

In release 2.0 the stage listed 92 registers, and the table at the end is
the clone stage's record of release run g160-release-3 (commit 210adbf),
which rebuilt the release layout byte for byte; release 1.4's table stood
here until then.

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
   * - ``g_group[0].u_group.g_mouth[0].comp``
     - 27
     - 0.798
     - 2
     - 11, 4, 8
     - 0.921, 1.287, 0.815
     - 4.601
   * - ``g_group[0].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 0.831
     - 2
     - 12, 11, 13
     - 1.522, 0.964, 1.282
     - 4.831
   * - ``g_group[0].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 0.843
     - 2
     - 12, 11, 13
     - 1.646, 0.946, 1.330
     - 4.694
   * - ``g_group[0].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 36
     - 0.640
     - 2
     - 14, 10, 12
     - 0.692, 1.323, 2.031
     - 4.943
   * - ``g_group[0].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 0.812
     - 2
     - 12, 12, 12
     - 0.825, 1.151, 1.935
     - 4.763
   * - ``g_group[0].u_group.g_mouth[1].u_lane.select_3[1]``
     - 25
     - 0.723
     - 2
     - 12, 6, 7
     - 1.168, 2.967, 3.219
     - 5.179
   * - ``g_group[0].u_group.u_lane2.read_select_2[0]``
     - 36
     - 0.848
     - 2
     - 12, 10, 14
     - 0.822, 2.303, 1.710
     - 4.222
   * - ``g_group[0].u_group.u_lane2.read_select_2[1]``
     - 36
     - 0.723
     - 2
     - 9, 12, 15
     - 2.287, 0.971, 1.493
     - 4.193
   * - ``g_group[0].u_group.u_lane2.read_select_2[2]``
     - 36
     - 0.709
     - 2
     - 12, 9, 15
     - 0.801, 2.345, 1.469
     - 4.103
   * - ``g_group[0].u_group.u_lane2.read_select_2[3]``
     - 36
     - 0.648
     - 2
     - 12, 9, 15
     - 0.771, 2.678, 1.599
     - 3.728
   * - ``g_group[0].u_group.u_lane2.select_3[0]``
     - 25
     - 0.793
     - 2
     - 9, 5, 11
     - 2.131, 2.355, 0.946
     - 5.175
   * - ``g_group[0].u_group.u_lane2.select_3[1]``
     - 25
     - 0.856
     - 2
     - 9, 7, 9
     - 2.152, 2.272, 0.943
     - 5.181
   * - ``g_group[0].u_group.u_lane2.select_3[2]``
     - 25
     - 0.849
     - 2
     - 9, 5, 11
     - 2.123, 2.358, 1.036
     - 5.172
   * - ``g_group[1].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 0.723
     - 2
     - 14, 12, 10
     - 1.413, 0.981, 1.443
     - 4.764
   * - ``g_group[1].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 0.698
     - 2
     - 14, 12, 10
     - 1.252, 0.794, 1.414
     - 4.623
   * - ``g_group[1].u_group.g_mouth[0].u_lane.select_3[0]``
     - 25
     - 0.837
     - 2
     - 13, 8, 4
     - 1.194, 1.650, 2.251
     - 5.162
   * - ``g_group[1].u_group.g_mouth[0].u_lane.select_3[1]``
     - 25
     - 0.820
     - 2
     - 13, 8, 4
     - 1.188, 1.637, 2.184
     - 5.185
   * - ``g_group[1].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 36
     - 0.623
     - 2
     - 12, 6, 18
     - 0.669, 1.287, 1.149
     - 4.395
   * - ``g_group[1].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 0.652
     - 2
     - 13, 6, 17
     - 0.663, 1.223, 1.508
     - 4.290
   * - ``g_group[1].u_group.u_lane2.read_select_2[1]``
     - 36
     - 0.827
     - 2
     - 12, 12, 12
     - 1.452, 1.043, 1.454
     - 3.799
   * - ``g_group[1].u_group.u_lane2.read_select_2[3]``
     - 36
     - 0.854
     - 2
     - 12, 13, 11
     - 1.043, 1.426, 1.563
     - 3.659
   * - ``g_group[2].u_group.g_mouth[0].comp``
     - 37
     - 0.645
     - 3
     - 14, 6, 10, 7
     - 0.649, 1.156, 2.095, 2.068
     - 4.721
   * - ``g_group[2].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 0.800
     - 2
     - 10, 12, 14
     - 1.457, 0.992, 1.815
     - 4.713
   * - ``g_group[2].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 0.834
     - 2
     - 12, 10, 14
     - 1.000, 1.316, 1.865
     - 4.460
   * - ``g_group[2].u_group.g_mouth[0].u_lane.select_3[0]``
     - 25
     - 0.674
     - 2
     - 10, 8, 7
     - 0.876, 1.577, 2.249
     - 5.142
   * - ``g_group[2].u_group.g_mouth[0].u_lane.select_3[1]``
     - 25
     - 0.662
     - 2
     - 10, 8, 7
     - 0.858, 1.562, 2.429
     - 5.131
   * - ``g_group[2].u_group.u_lane2.read_select_2[0]``
     - 36
     - 0.705
     - 2
     - 10, 15, 11
     - 1.556, 1.552, 0.906
     - 4.064
   * - ``g_group[2].u_group.u_lane2.read_select_2[1]``
     - 36
     - 0.835
     - 2
     - 11, 15, 10
     - 0.894, 1.138, 1.203
     - 4.014
   * - ``g_group[2].u_group.u_lane2.read_select_2[2]``
     - 36
     - 0.813
     - 2
     - 13, 14, 9
     - 0.871, 1.432, 2.406
     - 3.672
   * - ``g_group[2].u_group.u_lane2.read_select_2[3]``
     - 36
     - 0.776
     - 2
     - 12, 15, 9
     - 0.842, 1.369, 2.730
     - 3.741
   * - ``u_schedule.clear_count[6]``
     - 12
     - 2.453
     - 0
     - 30
     - 1.908
     - 3.643
   * - ``u_schedule.eng_strobe``
     - 12
     - 3.943
     - 0
     - 12
     - 3.960
     - 2.256
   * - ``u_schedule.lane01_c[0]``
     - 7
     - 4.565
     - 2
     - 3, 2, 2
     - 4.405, 4.769, 4.784
     - 1.650
   * - ``u_schedule.lane01_c[1]``
     - 7
     - 4.488
     - 2
     - 3, 2, 2
     - 4.031, 4.740, 4.763
     - 1.379
   * - ``u_schedule.lane01_coef[10]``
     - 7
     - 4.510
     - 2
     - 3, 2, 2
     - 4.228, 4.611, 4.926
     - 1.704
   * - ``u_schedule.lane01_coef[11]``
     - 4
     - 4.562
     - 1
     - 2, 1
     - 4.396, 5.264
     - 2.227
   * - ``u_schedule.lane01_coef[12]``
     - 7
     - 4.354
     - 2
     - 3, 2, 2
     - 4.561, 4.705, 4.744
     - 1.989
   * - ``u_schedule.lane01_coef[13]``
     - 7
     - 4.368
     - 2
     - 3, 2, 2
     - 4.026, 4.587, 4.783
     - 1.674
   * - ``u_schedule.lane01_coef[1]``
     - 7
     - 4.606
     - 2
     - 3, 2, 2
     - 4.294, 4.673, 4.691
     - 1.931
   * - ``u_schedule.lane01_coef[3]``
     - 7
     - 4.620
     - 2
     - 3, 2, 2
     - 4.423, 4.691, 4.897
     - 2.242
   * - ``u_schedule.lane01_coef[4]``
     - 5
     - 4.657
     - 2
     - 1, 1, 2
     - 4.462, 4.968, 4.873
     - 2.050
   * - ``u_schedule.lane01_coef[5]``
     - 7
     - 4.315
     - 2
     - 3, 2, 2
     - 4.145, 4.685, 4.709
     - 2.059
   * - ``u_schedule.lane01_coef[6]``
     - 7
     - 4.644
     - 2
     - 3, 2, 2
     - 4.129, 4.479, 4.815
     - 2.325
   * - ``u_schedule.lane01_coef[7]``
     - 7
     - 4.620
     - 2
     - 3, 2, 2
     - 4.363, 4.685, 4.710
     - 2.232
   * - ``u_schedule.lane01_coef[8]``
     - 7
     - 4.449
     - 2
     - 3, 2, 2
     - 4.511, 4.654, 4.726
     - 2.023
   * - ``u_schedule.lane01_coef[9]``
     - 3
     - 4.676
     - 1
     - 2, 1
     - 4.333, 5.155
     - 1.730
   * - ``u_schedule.lane01_comp``
     - 7
     - 4.687
     - 2
     - 3, 4, 5
     - 4.228, 4.191, 4.674
     - 2.296
   * - ``u_schedule.lane01_first``
     - 7
     - 4.014
     - 2
     - 3, 2, 2
     - 4.165, 4.592, 4.299
     - 2.342
   * - ``u_schedule.lane01_last``
     - 7
     - 4.536
     - 2
     - 3, 2, 2
     - 4.315, 4.761, 4.756
     - 2.345
   * - ``u_schedule.lane01_op``
     - 7
     - 4.639
     - 2
     - 3, 2, 2
     - 4.216, 4.420, 4.816
     - 1.885
   * - ``u_schedule.lane01_sub``
     - 7
     - 4.511
     - 2
     - 3, 2, 2
     - 4.445, 4.317, 4.764
     - 2.385
   * - ``u_schedule.lane01_x[0]``
     - 7
     - 3.857
     - 2
     - 3, 2, 2
     - 4.235, 4.766, 4.748
     - 2.194
   * - ``u_schedule.lane01_x[1]``
     - 7
     - 4.655
     - 2
     - 3, 2, 2
     - 4.526, 4.809, 4.723
     - 1.787
   * - ``u_schedule.lane01_x[2]``
     - 7
     - 4.533
     - 2
     - 3, 2, 2
     - 4.405, 5.029, 4.740
     - 2.217
   * - ``u_schedule.lane01_y``
     - 7
     - 4.520
     - 2
     - 3, 2, 2
     - 4.382, 5.036, 4.770
     - 1.859
   * - ``u_schedule.lane2_c[0]``
     - 4
     - 4.847
     - 2
     - 2, 1, 1
     - 4.713, 5.149, 5.268
     - 4.169
   * - ``u_schedule.lane2_c[1]``
     - 4
     - 4.806
     - 2
     - 2, 1, 1
     - 4.551, 5.152, 5.279
     - 2.221
   * - ``u_schedule.lane2_coef[11]``
     - 4
     - 4.794
     - 2
     - 2, 1, 1
     - 4.598, 5.097, 5.181
     - 2.634
   * - ``u_schedule.lane2_coef[1]``
     - 4
     - 4.929
     - 2
     - 2, 1, 1
     - 4.658, 5.109, 5.133
     - 2.254
   * - ``u_schedule.lane2_coef[2]``
     - 4
     - 4.807
     - 2
     - 2, 1, 1
     - 4.295, 5.120, 5.172
     - 2.158
   * - ``u_schedule.lane2_coef[3]``
     - 4
     - 4.825
     - 2
     - 2, 1, 1
     - 4.321, 5.135, 5.181
     - 1.983
   * - ``u_schedule.lane2_coef[5]``
     - 4
     - 4.818
     - 2
     - 2, 1, 1
     - 4.404, 5.138, 5.174
     - 1.990
   * - ``u_schedule.lane2_coef[6]``
     - 4
     - 4.845
     - 2
     - 2, 1, 1
     - 4.330, 5.140, 5.112
     - 2.190
   * - ``u_schedule.lane2_coef[8]``
     - 4
     - 4.761
     - 2
     - 2, 1, 1
     - 4.445, 5.109, 5.102
     - 2.097
   * - ``u_schedule.lane2_coef[9]``
     - 4
     - 4.893
     - 2
     - 2, 1, 1
     - 4.622, 5.148, 5.098
     - 2.792
   * - ``u_schedule.lane2_comp[0]``
     - 4
     - 4.655
     - 2
     - 2, 1, 1
     - 4.135, 4.660, 4.997
     - 2.088
   * - ``u_schedule.lane2_comp[1]``
     - 4
     - 4.727
     - 2
     - 2, 1, 1
     - 4.081, 4.788, 4.739
     - 1.930
   * - ``u_schedule.lane2_first``
     - 4
     - 4.750
     - 2
     - 2, 1, 1
     - 4.403, 5.162, 5.130
     - 2.033
   * - ``u_schedule.lane2_last``
     - 4
     - 4.860
     - 2
     - 2, 1, 1
     - 4.756, 5.094, 5.169
     - 2.788
   * - ``u_schedule.lane2_op``
     - 4
     - 4.825
     - 2
     - 2, 1, 1
     - 4.751, 4.860, 5.097
     - 2.287
   * - ``u_schedule.lane2_x[0]``
     - 4
     - 4.834
     - 2
     - 2, 1, 1
     - 4.671, 4.975, 5.150
     - 4.098
   * - ``u_schedule.lane2_x[1]``
     - 4
     - 4.871
     - 2
     - 2, 1, 1
     - 4.576, 5.166, 5.191
     - 2.209
   * - ``u_schedule.lane2_y``
     - 4
     - 4.748
     - 2
     - 2, 1, 1
     - 4.445, 5.146, 5.283
     - 2.509
   * - ``u_schedule.ready``
     - 3
     - 1.391
     - 0
     - 3
     - 0.913
     - 4.783
   * - ``u_schedule.sram_a_address[0]``
     - 3
     - 5.140
     - 2
     - 1, 1, 1
     - 4.749, 4.551, 4.445
     - 1.307
   * - ``u_schedule.sram_a_address[2]``
     - 3
     - 5.187
     - 2
     - 1, 1, 1
     - 4.441, 4.580, 4.615
     - 1.342
   * - ``u_schedule.sram_a_address[3]``
     - 3
     - 5.089
     - 2
     - 1, 1, 1
     - 4.611, 4.438, 4.942
     - 1.250
   * - ``u_schedule.sram_a_address[4]``
     - 3
     - 4.758
     - 2
     - 1, 1, 1
     - 4.792, 4.621, 4.627
     - 1.082
   * - ``u_schedule.sram_a_address[5]``
     - 3
     - 4.669
     - 2
     - 1, 1, 1
     - 4.594, 4.571, 4.612
     - 2.308
   * - ``u_schedule.sram_a_enable``
     - 3
     - 4.176
     - 2
     - 1, 1, 1
     - 4.736, 4.597, 5.102
     - 2.295
   * - ``u_schedule.sram_a_read``
     - 5
     - 4.773
     - 2
     - 3, 1, 1
     - 4.818, 4.606, 4.536
     - 2.139
   * - ``u_schedule.sram_a_write``
     - 3
     - 4.083
     - 2
     - 1, 1, 1
     - 4.697, 4.625, 4.691
     - 2.655
   * - ``u_schedule.sram_b_address[0]``
     - 3
     - 5.049
     - 1
     - 2, 1
     - 4.668, 4.581
     - 1.180
   * - ``u_schedule.sram_b_address[1]``
     - 3
     - 5.046
     - 2
     - 1, 1, 1
     - 4.702, 4.436, 4.642
     - 0.856
   * - ``u_schedule.sram_b_address[2]``
     - 3
     - 5.318
     - 2
     - 1, 1, 1
     - 4.727, 3.955, 4.482
     - 0.989
   * - ``u_schedule.sram_b_address[3]``
     - 3
     - 4.210
     - 2
     - 1, 1, 1
     - 4.670, 4.342, 4.895
     - 1.038
   * - ``u_schedule.sram_b_address[4]``
     - 3
     - 5.344
     - 2
     - 1, 1, 1
     - 4.756, 3.950, 4.521
     - 1.079
   * - ``u_schedule.sram_b_address[5]``
     - 3
     - 4.983
     - 2
     - 1, 1, 1
     - 4.633, 4.547, 4.565
     - 2.312
   * - ``u_schedule.sram_b_data_select[1]``
     - 8
     - 1.401
     - 0
     - 8
     - 1.585
     - 2.891
   * - ``u_schedule.sram_b_enable``
     - 3
     - 4.587
     - 2
     - 1, 1, 1
     - 4.618, 4.232, 4.532
     - 2.788
   * - ``u_schedule.sram_b_read``
     - 5
     - 4.873
     - 2
     - 3, 1, 1
     - 4.592, 4.188, 4.889
     - 2.397
   * - ``u_schedule.sram_b_write``
     - 3
     - 4.062
     - 2
     - 1, 1, 1
     - 4.611, 4.183, 4.622
     - 2.500
