Register copies of bbc8
=======================

The clone stage of ``bbc8`` works as at six channels (runs/clones.rst),
from the eight-channel level's own placed timing.

In release 1.2 (run r12-bbc8-8 in runs/bbc8_r12.rst) the stage copied 68
registers with 193 copies, against 137 registers and 337 copies in release
1.1: 67 broadcast registers of ``u_schedule`` with 191 copies, one for each
filter group that a register reaches, and one lane control register,
``g_group[0].u_group.g_mouth[0].comp``, whose 28 loads had 0.870 ns of
slack at Q, with 2 copies. All 193 copies were moved to their nearest reset
leaf. Slack is the placement estimate with ideal clocks, before the clock
tree.

.. list-table::
   :header-rows: 1

   * - registers
     - copies
     - most loads before, after
     - worst Q slack before, after (ns)
     - worst D slack of a copy (ns)
   * - ``u_schedule`` broadcast
     - 67, 191 copies
     - 18, 18
     - 1.513, 1.440
     - 1.294
   * - lane control
     - 1, 2 copies
     - 28, 10
     - 0.870, 1.107
     - 5.786

The worst Q slack of a register and its copies came out lower than the
original's in 48 of the 68 rows, because the setup repair after copying
sizes the new trees only as far as its target needs. Every register and
copy kept at least 1.107 ns, and the copies' D wires at least 1.294 ns.
``make LEVEL=bbc8 equiv-final`` folds the copies into their originals
(``scripts/fold_copies.py``) before the proof against the RTL.

In release 1.3 the stage listed 78 registers: 67 broadcast registers of
``u_schedule``, 65 of them with 190 copies, and 11 lane control registers
with 2 copies each, 212 copies in all. Release 1.4.1's release run
``bbc8-release-6`` rebuilt that layout byte for byte, and the table at the
end is its clone stage's record (until release 1.4.1 this file held release
1.2's table).

The table below is written by the clone stage itself (``clones.rst`` in
``build/bbc8/layout``) and copied here unchanged. Loads and slack after are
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
     - 0.983
     - 2
     - 12, 12, 12
     - 2.428, 1.535, 2.948
     - 5.123
   * - ``g_group[0].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 0.991
     - 2
     - 12, 12, 12
     - 2.324, 1.534, 2.849
     - 4.988
   * - ``g_group[0].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 36
     - 0.955
     - 2
     - 10, 14, 12
     - 2.010, 1.205, 1.099
     - 5.089
   * - ``g_group[0].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 0.888
     - 2
     - 19, 5, 12
     - 1.426, 1.550, 1.094
     - 4.871
   * - ``g_group[1].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 0.843
     - 2
     - 14, 12, 10
     - 2.343, 1.601, 2.203
     - 5.146
   * - ``g_group[1].u_group.u_lane2.read_select_2[0]``
     - 36
     - 0.909
     - 2
     - 12, 12, 12
     - 2.315, 1.564, 3.512
     - 4.562
   * - ``g_group[2].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 0.941
     - 2
     - 12, 14, 10
     - 1.458, 2.748, 2.583
     - 5.527
   * - ``g_group[3].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 27
     - 0.959
     - 2
     - 10, 5, 12
     - 1.467, 2.223, 1.740
     - 4.316
   * - ``g_group[3].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 0.904
     - 2
     - 12, 12, 12
     - 3.186, 1.957, 1.713
     - 4.980
   * - ``g_group[3].u_group.u_lane2.select_3[0]``
     - 25
     - 0.992
     - 2
     - 7, 8, 10
     - 2.153, 3.153, 1.636
     - 5.907
   * - ``g_group[3].u_group.u_lane2.select_3[3]``
     - 25
     - 0.907
     - 2
     - 10, 8, 7
     - 1.756, 3.140, 1.797
     - 5.868
   * - ``u_schedule.clear_count[6]``
     - 18
     - 2.419
     - 0
     - 18
     - 1.611
     - 4.376
   * - ``u_schedule.lane01_c[0]``
     - 9
     - 5.302
     - 3
     - 3, 2, 2, 2
     - 4.572, 5.506, 5.323, 5.385
     - 2.543
   * - ``u_schedule.lane01_c[1]``
     - 9
     - 5.277
     - 3
     - 3, 2, 2, 2
     - 4.339, 5.514, 4.998, 5.293
     - 2.648
   * - ``u_schedule.lane01_coef[10]``
     - 5
     - 3.693
     - 2
     - 3, 1, 1
     - 4.787, 5.470, 5.522
     - 2.642
   * - ``u_schedule.lane01_coef[11]``
     - 5
     - 3.458
     - 2
     - 3, 1, 1
     - 4.190, 5.403, 5.154
     - 1.577
   * - ``u_schedule.lane01_coef[12]``
     - 9
     - 3.857
     - 3
     - 3, 2, 2, 2
     - 4.892, 5.283, 5.484, 5.371
     - 2.748
   * - ``u_schedule.lane01_coef[13]``
     - 9
     - 3.799
     - 3
     - 3, 2, 2, 2
     - 5.194, 5.289, 5.488, 5.395
     - 2.755
   * - ``u_schedule.lane01_coef[1]``
     - 5
     - 3.360
     - 2
     - 3, 1, 1
     - 4.472, 5.631, 5.390
     - 2.400
   * - ``u_schedule.lane01_coef[2]``
     - 5
     - 3.132
     - 2
     - 3, 1, 1
     - 4.491, 5.450, 5.158
     - 2.274
   * - ``u_schedule.lane01_coef[3]``
     - 9
     - 4.619
     - 3
     - 3, 2, 2, 2
     - 5.195, 5.233, 5.348, 5.313
     - 2.910
   * - ``u_schedule.lane01_coef[4]``
     - 5
     - 3.200
     - 2
     - 3, 1, 1
     - 4.505, 5.457, 5.348
     - 2.259
   * - ``u_schedule.lane01_coef[5]``
     - 9
     - 3.771
     - 3
     - 3, 2, 2, 2
     - 5.099, 5.246, 5.363, 5.320
     - 2.462
   * - ``u_schedule.lane01_coef[6]``
     - 9
     - 4.351
     - 3
     - 3, 2, 2, 2
     - 4.798, 5.249, 5.391, 5.385
     - 2.893
   * - ``u_schedule.lane01_coef[7]``
     - 9
     - 2.929
     - 3
     - 3, 2, 2, 2
     - 5.096, 5.375, 4.876, 5.276
     - 2.734
   * - ``u_schedule.lane01_coef[8]``
     - 9
     - 3.406
     - 3
     - 3, 2, 2, 2
     - 4.770, 5.280, 5.399, 5.409
     - 2.294
   * - ``u_schedule.lane01_coef[9]``
     - 9
     - 4.547
     - 3
     - 3, 2, 2, 2
     - 5.183, 5.270, 5.403, 5.374
     - 2.720
   * - ``u_schedule.lane01_comp``
     - 9
     - 5.193
     - 3
     - 3, 2, 2, 2
     - 3.927, 5.390, 5.053, 5.215
     - 2.149
   * - ``u_schedule.lane01_first``
     - 9
     - 5.113
     - 3
     - 3, 2, 2, 2
     - 4.247, 5.269, 5.376, 5.497
     - 3.025
   * - ``u_schedule.lane01_last``
     - 9
     - 4.283
     - 3
     - 3, 2, 2, 2
     - 4.657, 5.131, 5.293, 5.499
     - 3.057
   * - ``u_schedule.lane01_sub``
     - 9
     - 4.941
     - 3
     - 3, 2, 2, 2
     - 4.201, 5.438, 5.539, 5.568
     - 2.657
   * - ``u_schedule.lane01_x[0]``
     - 9
     - 5.187
     - 3
     - 3, 2, 2, 2
     - 4.291, 5.311, 4.975, 5.321
     - 2.422
   * - ``u_schedule.lane01_x[1]``
     - 9
     - 4.664
     - 3
     - 3, 2, 2, 2
     - 4.355, 5.027, 5.609, 5.648
     - 2.775
   * - ``u_schedule.lane01_x[2]``
     - 9
     - 5.276
     - 3
     - 3, 2, 2, 2
     - 4.568, 5.608, 5.576, 5.325
     - 2.559
   * - ``u_schedule.lane01_y``
     - 9
     - 4.597
     - 3
     - 3, 2, 2, 2
     - 4.757, 4.967, 5.552, 5.742
     - 2.685
   * - ``u_schedule.lane2_c[0]``
     - 5
     - 5.326
     - 3
     - 2, 1, 1, 1
     - 4.871, 5.517, 6.188, 5.867
     - 4.871
   * - ``u_schedule.lane2_c[1]``
     - 5
     - 5.287
     - 3
     - 2, 1, 1, 1
     - 3.945, 5.528, 6.210, 5.943
     - 1.442
   * - ``u_schedule.lane2_coef[0]``
     - 5
     - 4.604
     - 3
     - 2, 1, 1, 1
     - 4.201, 5.513, 5.965, 5.666
     - 2.627
   * - ``u_schedule.lane2_coef[10]``
     - 5
     - 5.193
     - 3
     - 2, 1, 1, 1
     - 5.042, 5.633, 6.017, 5.847
     - 2.215
   * - ``u_schedule.lane2_coef[11]``
     - 5
     - 4.830
     - 3
     - 2, 1, 1, 1
     - 4.623, 5.540, 6.006, 5.497
     - 3.053
   * - ``u_schedule.lane2_coef[12]``
     - 5
     - 5.205
     - 3
     - 2, 1, 1, 1
     - 5.104, 5.722, 5.907, 5.771
     - 2.205
   * - ``u_schedule.lane2_coef[13]``
     - 5
     - 5.329
     - 3
     - 2, 1, 1, 1
     - 4.099, 5.728, 6.048, 5.493
     - 1.469
   * - ``u_schedule.lane2_coef[1]``
     - 5
     - 5.241
     - 3
     - 2, 1, 1, 1
     - 4.671, 5.613, 6.079, 5.767
     - 1.860
   * - ``u_schedule.lane2_coef[2]``
     - 5
     - 5.172
     - 3
     - 2, 1, 1, 1
     - 4.983, 5.594, 6.030, 5.757
     - 2.173
   * - ``u_schedule.lane2_coef[3]``
     - 5
     - 4.599
     - 3
     - 2, 1, 1, 1
     - 4.335, 5.563, 5.972, 5.712
     - 2.954
   * - ``u_schedule.lane2_coef[4]``
     - 5
     - 4.733
     - 3
     - 2, 1, 1, 1
     - 4.566, 5.618, 5.951, 5.327
     - 2.247
   * - ``u_schedule.lane2_coef[5]``
     - 5
     - 5.497
     - 3
     - 2, 1, 1, 1
     - 4.468, 5.566, 5.962, 5.740
     - 1.712
   * - ``u_schedule.lane2_coef[6]``
     - 5
     - 4.728
     - 3
     - 2, 1, 1, 1
     - 4.396, 5.647, 5.918, 5.355
     - 2.858
   * - ``u_schedule.lane2_coef[7]``
     - 5
     - 4.765
     - 3
     - 2, 1, 1, 1
     - 4.272, 5.595, 6.045, 5.707
     - 2.184
   * - ``u_schedule.lane2_coef[8]``
     - 5
     - 5.495
     - 3
     - 2, 1, 1, 1
     - 4.796, 5.614, 5.975, 5.804
     - 2.371
   * - ``u_schedule.lane2_coef[9]``
     - 5
     - 4.833
     - 3
     - 2, 1, 1, 1
     - 4.416, 5.595, 6.018, 5.786
     - 2.902
   * - ``u_schedule.lane2_comp[0]``
     - 5
     - 4.544
     - 3
     - 2, 1, 1, 1
     - 4.212, 5.764, 5.537, 5.683
     - 2.835
   * - ``u_schedule.lane2_comp[1]``
     - 5
     - 4.800
     - 3
     - 2, 1, 1, 1
     - 4.246, 5.775, 5.437, 5.668
     - 2.921
   * - ``u_schedule.lane2_first``
     - 5
     - 5.447
     - 3
     - 2, 1, 1, 1
     - 4.888, 5.345, 6.132, 5.778
     - 1.981
   * - ``u_schedule.lane2_last``
     - 5
     - 5.279
     - 3
     - 2, 1, 1, 1
     - 4.621, 5.670, 6.225, 6.003
     - 2.756
   * - ``u_schedule.lane2_op``
     - 5
     - 5.458
     - 3
     - 2, 1, 1, 1
     - 4.787, 6.103, 5.326, 5.723
     - 3.103
   * - ``u_schedule.lane2_x[0]``
     - 5
     - 5.189
     - 3
     - 2, 1, 1, 1
     - 4.743, 5.620, 5.998, 5.786
     - 4.743
   * - ``u_schedule.lane2_x[1]``
     - 5
     - 5.201
     - 3
     - 2, 1, 1, 1
     - 4.511, 5.944, 5.691, 5.870
     - 1.743
   * - ``u_schedule.lane2_y``
     - 5
     - 5.408
     - 3
     - 2, 1, 1, 1
     - 4.878, 5.733, 6.207, 6.029
     - 1.998
   * - ``u_schedule.sram_a_address[0]``
     - 4
     - 5.042
     - 3
     - 1, 1, 1, 1
     - 5.311, 5.405, 4.678, 5.225
     - 1.795
   * - ``u_schedule.sram_a_address[1]``
     - 4
     - 4.867
     - 3
     - 1, 1, 1, 1
     - 5.327, 5.410, 4.646, 5.225
     - 1.770
   * - ``u_schedule.sram_a_address[2]``
     - 4
     - 4.577
     - 3
     - 1, 1, 1, 1
     - 5.415, 4.707, 5.175, 5.276
     - 1.663
   * - ``u_schedule.sram_a_address[3]``
     - 4
     - 5.824
     - 3
     - 1, 1, 1, 1
     - 5.018, 5.173, 5.378, 5.380
     - 1.518
   * - ``u_schedule.sram_a_address[4]``
     - 4
     - 4.982
     - 3
     - 1, 1, 1, 1
     - 5.277, 5.191, 4.693, 5.352
     - 1.508
   * - ``u_schedule.sram_a_address[5]``
     - 4
     - 5.283
     - 3
     - 1, 1, 1, 1
     - 4.814, 5.164, 5.404, 5.309
     - 2.372
   * - ``u_schedule.sram_a_data_select[1]``
     - 9
     - 1.529
     - 0
     - 9
     - 1.758
     - 3.283
   * - ``u_schedule.sram_a_enable``
     - 4
     - 4.938
     - 3
     - 1, 1, 1, 1
     - 5.314, 5.410, 4.727, 5.410
     - 2.269
   * - ``u_schedule.sram_a_read``
     - 6
     - 3.809
     - 3
     - 3, 1, 1, 1
     - 5.057, 5.188, 5.426, 5.430
     - 2.727
   * - ``u_schedule.sram_a_write``
     - 4
     - 3.744
     - 3
     - 1, 1, 1, 1
     - 5.183, 5.207, 5.424, 5.436
     - 2.734
   * - ``u_schedule.sram_b_address[0]``
     - 4
     - 5.927
     - 3
     - 1, 1, 1, 1
     - 5.250, 5.193, 5.386, 5.442
     - 1.709
   * - ``u_schedule.sram_b_address[1]``
     - 4
     - 5.343
     - 3
     - 1, 1, 1, 1
     - 5.206, 5.171, 5.426, 5.482
     - 1.584
   * - ``u_schedule.sram_b_address[2]``
     - 4
     - 5.933
     - 3
     - 1, 1, 1, 1
     - 5.401, 5.402, 4.630, 5.382
     - 1.426
   * - ``u_schedule.sram_b_address[3]``
     - 4
     - 5.295
     - 3
     - 1, 1, 1, 1
     - 4.961, 5.169, 5.393, 5.380
     - 1.382
   * - ``u_schedule.sram_b_address[4]``
     - 4
     - 5.942
     - 3
     - 1, 1, 1, 1
     - 5.286, 5.414, 5.042, 5.142
     - 1.468
   * - ``u_schedule.sram_b_address[5]``
     - 4
     - 5.235
     - 3
     - 1, 1, 1, 1
     - 5.530, 5.391, 4.670, 5.277
     - 2.366
   * - ``u_schedule.sram_b_enable``
     - 4
     - 4.907
     - 3
     - 1, 1, 1, 1
     - 5.487, 5.426, 5.158, 5.251
     - 3.022
   * - ``u_schedule.sram_b_read``
     - 6
     - 5.094
     - 3
     - 3, 1, 1, 1
     - 5.404, 5.446, 5.171, 5.368
     - 2.435
   * - ``u_schedule.sram_b_write``
     - 4
     - 4.936
     - 3
     - 1, 1, 1, 1
     - 5.251, 5.195, 5.404, 5.446
     - 2.093
