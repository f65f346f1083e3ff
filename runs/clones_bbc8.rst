Register copies of bbc8
=======================

The clone stage of ``bbc8`` works as at six channels (runs/clones.rst),
from the eight-channel level's own placed timing, with one difference: a
copy's reset pin joins the leaf of the planned reset tree nearest to the
copy rather than its original's leaf (plan, section Reset tree).

In the final run (bbc8-5 in runs/bbc8.rst) the stage copied 137 registers
with 337 copies, and 258 copies were moved to their nearest reset leaf.
Slack is the placement estimate with ideal clocks, before the clock tree.

.. list-table::
   :header-rows: 1

   * - registers
     - copies
     - most loads before, after
     - worst Q slack before, after (ns)
     - worst D slack of a copy (ns)
   * - ``u_schedule`` broadcast
     - 71, 213 copies
     - 274, 24
     - 1.720, 1.316
     - 1.077
   * - lane control
     - 66, 132 copies
     - 36, 17
     - 0.928, 0.914
     - 4.249

The largest load count fell from 274 (``u_schedule.centre_shift``, now with
22 copies) to 24. As at six channels, no copied register was near the
critical paths, and the worst Q slack of a register and its copies came out
lower than the original's in 89 of the 137 rows, because the setup repair
after copying sizes the new trees only as far as its target needs. Every
register and copy kept at least 0.914 ns, and the copies' D wires at least
1.077 ns. ``make LEVEL=bbc8 equiv-final`` folds the copies into their
originals (``scripts/fold_copies.py``) before the proof against the RTL.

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
     - 1.437
     - 2
     - 16, 12, 8
     - 2.549, 1.368, 3.351
     - 5.114
   * - ``g_group[0].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 1.426
     - 2
     - 16, 12, 8
     - 2.667, 1.391, 3.282
     - 4.872
   * - ``g_group[0].u_group.g_mouth[0].u_lane.select_3[0]``
     - 25
     - 1.658
     - 2
     - 10, 5, 10
     - 1.495, 3.313, 2.130
     - 5.979
   * - ``g_group[0].u_group.g_mouth[0].u_lane.select_3[1]``
     - 25
     - 1.649
     - 2
     - 11, 5, 9
     - 1.522, 3.293, 2.399
     - 6.041
   * - ``g_group[0].u_group.g_mouth[1].comp``
     - 36
     - 0.928
     - 2
     - 15, 15, 6
     - 0.914, 1.187, 1.555
     - 5.326
   * - ``g_group[0].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 36
     - 1.387
     - 2
     - 12, 11, 13
     - 1.670, 3.089, 2.630
     - 5.350
   * - ``g_group[0].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 1.558
     - 2
     - 12, 10, 14
     - 1.401, 3.128, 2.825
     - 5.382
   * - ``g_group[0].u_group.g_mouth[1].u_lane.select_3[0]``
     - 25
     - 1.625
     - 2
     - 8, 8, 9
     - 2.813, 2.259, 1.191
     - 5.907
   * - ``g_group[0].u_group.g_mouth[1].u_lane.select_3[1]``
     - 25
     - 1.654
     - 2
     - 8, 8, 9
     - 2.788, 2.427, 1.286
     - 5.951
   * - ``g_group[0].u_group.u_lane2.read_select_2[0]``
     - 36
     - 1.449
     - 2
     - 10, 14, 12
     - 1.471, 2.179, 2.092
     - 4.489
   * - ``g_group[0].u_group.u_lane2.read_select_2[1]``
     - 36
     - 1.412
     - 2
     - 13, 11, 12
     - 2.466, 1.462, 2.107
     - 4.253
   * - ``g_group[0].u_group.u_lane2.read_select_2[2]``
     - 36
     - 1.396
     - 2
     - 13, 11, 12
     - 2.001, 1.380, 2.018
     - 4.279
   * - ``g_group[0].u_group.u_lane2.read_select_2[3]``
     - 36
     - 1.537
     - 2
     - 13, 10, 13
     - 2.244, 1.512, 2.248
     - 4.573
   * - ``g_group[0].u_group.u_lane2.select_3[0]``
     - 25
     - 1.984
     - 2
     - 8, 10, 7
     - 2.872, 1.660, 2.465
     - 5.900
   * - ``g_group[0].u_group.u_lane2.select_3[1]``
     - 25
     - 1.744
     - 2
     - 10, 8, 7
     - 1.759, 3.107, 2.629
     - 5.909
   * - ``g_group[0].u_group.u_lane2.select_3[2]``
     - 26
     - 1.789
     - 2
     - 8, 7, 11
     - 2.477, 3.238, 1.481
     - 5.980
   * - ``g_group[0].u_group.u_lane2.select_3[3]``
     - 25
     - 2.019
     - 2
     - 11, 7, 7
     - 1.560, 3.200, 2.432
     - 5.992
   * - ``g_group[1].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 1.824
     - 2
     - 14, 12, 10
     - 2.641, 1.801, 2.975
     - 5.146
   * - ``g_group[1].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 1.785
     - 2
     - 14, 12, 10
     - 2.664, 1.775, 3.323
     - 5.071
   * - ``g_group[1].u_group.g_mouth[0].u_lane.select_3[0]``
     - 25
     - 1.472
     - 2
     - 9, 9, 7
     - 1.676, 2.429, 1.419
     - 5.978
   * - ``g_group[1].u_group.g_mouth[0].u_lane.select_3[1]``
     - 25
     - 1.503
     - 2
     - 9, 9, 7
     - 1.660, 2.408, 1.357
     - 5.970
   * - ``g_group[1].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 36
     - 1.371
     - 2
     - 13, 12, 11
     - 2.563, 1.610, 2.518
     - 5.404
   * - ``g_group[1].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 1.364
     - 2
     - 13, 12, 11
     - 2.512, 1.622, 2.511
     - 5.292
   * - ``g_group[1].u_group.g_mouth[1].u_lane.select_3[0]``
     - 25
     - 1.100
     - 2
     - 9, 7, 9
     - 1.084, 2.400, 1.283
     - 6.024
   * - ``g_group[1].u_group.g_mouth[1].u_lane.select_3[1]``
     - 25
     - 1.180
     - 2
     - 9, 7, 9
     - 1.085, 2.463, 1.219
     - 5.988
   * - ``g_group[1].u_group.u_lane2.read_select_2[0]``
     - 36
     - 1.487
     - 2
     - 13, 12, 11
     - 2.412, 2.076, 2.787
     - 4.469
   * - ``g_group[1].u_group.u_lane2.read_select_2[1]``
     - 36
     - 1.437
     - 2
     - 14, 12, 10
     - 2.341, 2.078, 3.013
     - 4.249
   * - ``g_group[1].u_group.u_lane2.read_select_2[2]``
     - 36
     - 1.793
     - 2
     - 14, 12, 10
     - 2.107, 1.967, 3.209
     - 4.258
   * - ``g_group[1].u_group.u_lane2.read_select_2[3]``
     - 36
     - 1.783
     - 2
     - 14, 12, 10
     - 2.337, 1.934, 3.315
     - 4.490
   * - ``g_group[1].u_group.u_lane2.select_3[0]``
     - 25
     - 1.871
     - 2
     - 8, 9, 8
     - 1.848, 2.686, 2.384
     - 5.774
   * - ``g_group[1].u_group.u_lane2.select_3[1]``
     - 25
     - 1.815
     - 2
     - 8, 9, 8
     - 1.805, 2.941, 2.466
     - 5.901
   * - ``g_group[1].u_group.u_lane2.select_3[2]``
     - 25
     - 1.681
     - 2
     - 7, 9, 9
     - 1.606, 2.790, 2.424
     - 5.755
   * - ``g_group[1].u_group.u_lane2.select_3[3]``
     - 25
     - 1.647
     - 2
     - 7, 9, 9
     - 1.565, 2.933, 2.338
     - 5.913
   * - ``g_group[2].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 1.682
     - 2
     - 12, 12, 12
     - 3.187, 2.566, 1.871
     - 5.388
   * - ``g_group[2].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 1.712
     - 2
     - 12, 12, 12
     - 3.179, 2.537, 1.867
     - 5.329
   * - ``g_group[2].u_group.g_mouth[0].u_lane.select_3[0]``
     - 25
     - 1.468
     - 2
     - 8, 9, 8
     - 1.568, 1.833, 2.604
     - 6.071
   * - ``g_group[2].u_group.g_mouth[0].u_lane.select_3[1]``
     - 25
     - 1.507
     - 2
     - 8, 9, 8
     - 1.546, 1.623, 2.559
     - 6.047
   * - ``g_group[2].u_group.g_mouth[1].comp``
     - 33
     - 1.070
     - 2
     - 11, 10, 12
     - 1.047, 1.005, 1.877
     - 5.222
   * - ``g_group[2].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 36
     - 1.475
     - 2
     - 14, 12, 10
     - 3.032, 1.700, 2.648
     - 4.844
   * - ``g_group[2].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 1.583
     - 2
     - 14, 12, 10
     - 3.064, 1.663, 2.661
     - 4.876
   * - ``g_group[2].u_group.g_mouth[1].u_lane.select_3[0]``
     - 25
     - 1.736
     - 2
     - 6, 12, 7
     - 2.736, 1.127, 1.903
     - 6.021
   * - ``g_group[2].u_group.g_mouth[1].u_lane.select_3[1]``
     - 25
     - 1.721
     - 2
     - 6, 12, 7
     - 2.856, 1.068, 1.910
     - 6.032
   * - ``g_group[2].u_group.u_lane2.read_select_2[0]``
     - 36
     - 1.524
     - 2
     - 15, 9, 12
     - 2.393, 1.599, 2.405
     - 4.536
   * - ``g_group[2].u_group.u_lane2.read_select_2[1]``
     - 36
     - 1.649
     - 2
     - 15, 10, 11
     - 2.403, 1.720, 2.640
     - 4.389
   * - ``g_group[2].u_group.u_lane2.read_select_2[2]``
     - 36
     - 1.700
     - 2
     - 16, 11, 9
     - 2.401, 1.968, 2.740
     - 4.350
   * - ``g_group[2].u_group.u_lane2.read_select_2[3]``
     - 36
     - 1.565
     - 2
     - 15, 9, 12
     - 2.422, 1.891, 2.573
     - 4.625
   * - ``g_group[2].u_group.u_lane2.select_3[0]``
     - 26
     - 1.644
     - 2
     - 16, 8, 2
     - 1.729, 2.460, 4.654
     - 5.539
   * - ``g_group[2].u_group.u_lane2.select_3[1]``
     - 25
     - 1.724
     - 2
     - 8, 13, 4
     - 2.311, 1.652, 2.443
     - 5.884
   * - ``g_group[2].u_group.u_lane2.select_3[2]``
     - 25
     - 1.620
     - 2
     - 8, 8, 9
     - 1.853, 2.597, 1.646
     - 5.770
   * - ``g_group[2].u_group.u_lane2.select_3[3]``
     - 27
     - 1.509
     - 2
     - 16, 8, 3
     - 1.447, 2.105, 3.908
     - 5.559
   * - ``g_group[3].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 1.615
     - 2
     - 7, 12, 17
     - 2.821, 1.689, 2.830
     - 5.272
   * - ``g_group[3].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 1.585
     - 2
     - 7, 12, 17
     - 2.816, 1.612, 2.768
     - 5.235
   * - ``g_group[3].u_group.g_mouth[0].u_lane.select_3[0]``
     - 26
     - 1.694
     - 2
     - 8, 10, 8
     - 1.679, 2.394, 3.084
     - 6.046
   * - ``g_group[3].u_group.g_mouth[0].u_lane.select_3[1]``
     - 25
     - 1.669
     - 2
     - 8, 6, 11
     - 1.741, 2.615, 2.707
     - 6.072
   * - ``g_group[3].u_group.g_mouth[1].comp``
     - 31
     - 1.345
     - 2
     - 13, 12, 6
     - 1.137, 1.123, 1.969
     - 5.632
   * - ``g_group[3].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 1.596
     - 2
     - 10, 12, 14
     - 2.768, 1.644, 2.923
     - 4.836
   * - ``g_group[3].u_group.g_mouth[1].u_lane.select_3[0]``
     - 25
     - 1.648
     - 2
     - 7, 8, 10
     - 1.324, 1.905, 2.192
     - 6.064
   * - ``g_group[3].u_group.g_mouth[1].u_lane.select_3[1]``
     - 25
     - 1.616
     - 2
     - 7, 8, 10
     - 1.392, 1.914, 2.361
     - 6.053
   * - ``g_group[3].u_group.u_lane2.read_select_2[0]``
     - 36
     - 1.470
     - 2
     - 13, 12, 11
     - 2.381, 1.978, 3.018
     - 4.563
   * - ``g_group[3].u_group.u_lane2.read_select_2[1]``
     - 36
     - 1.477
     - 2
     - 13, 12, 11
     - 2.446, 1.965, 2.882
     - 4.381
   * - ``g_group[3].u_group.u_lane2.read_select_2[2]``
     - 36
     - 1.397
     - 2
     - 14, 11, 11
     - 2.406, 1.944, 2.616
     - 4.354
   * - ``g_group[3].u_group.u_lane2.read_select_2[3]``
     - 36
     - 1.405
     - 2
     - 14, 12, 10
     - 2.465, 1.797, 3.054
     - 4.660
   * - ``g_group[3].u_group.u_lane2.select_3[0]``
     - 26
     - 1.510
     - 2
     - 10, 7, 9
     - 1.202, 2.640, 1.250
     - 5.980
   * - ``g_group[3].u_group.u_lane2.select_3[1]``
     - 25
     - 1.626
     - 2
     - 9, 7, 9
     - 1.057, 2.557, 1.372
     - 5.998
   * - ``g_group[3].u_group.u_lane2.select_3[2]``
     - 25
     - 1.558
     - 2
     - 11, 6, 8
     - 1.305, 2.663, 1.082
     - 5.965
   * - ``g_group[3].u_group.u_lane2.select_3[3]``
     - 26
     - 1.604
     - 2
     - 10, 6, 10
     - 1.122, 2.779, 1.384
     - 6.006
   * - ``u_schedule.centre_shift``
     - 274
     - 2.110
     - 22
     - 14, 9, 16, 13, 13, 2, 16, 7, 23, 2, 15, 14, 13, 24, 12, 1, 12, 11, 14, 8, 17, 11, 7
     - 3.474, 5.677, 5.627, 4.723, 4.619, 5.617, 5.642, 2.912, 4.725, 5.304, 5.576, 5.102, 4.884, 4.815, 5.046, 3.631, 4.975, 5.546, 5.531, 5.575, 3.319, 3.619, 5.186
     - 1.739
   * - ``u_schedule.clear_count[6]``
     - 31
     - 3.414
     - 2
     - 13, 13, 5
     - 2.808, 3.904, 4.168
     - 4.333
   * - ``u_schedule.diode_line[15]``
     - 2
     - 5.462
     - 1
     - 1, 1
     - 5.013, 5.770
     - 2.553
   * - ``u_schedule.diode_line[1]``
     - 2
     - 5.528
     - 1
     - 1, 1
     - 4.963, 5.726
     - 3.225
   * - ``u_schedule.eng_strobe``
     - 74
     - 1.903
     - 6
     - 10, 11, 12, 6, 8, 12, 15
     - 2.276, 2.286, 5.546, 5.853, 5.607, 5.637, 2.732
     - 1.961
   * - ``u_schedule.engi_load``
     - 8
     - 2.291
     - 2
     - 4, 1, 3
     - 1.782, 5.080, 5.176
     - 2.010
   * - ``u_schedule.lane01_c[0]``
     - 9
     - 4.442
     - 3
     - 4, 2, 1, 2
     - 5.287, 5.524, 5.425, 5.226
     - 2.045
   * - ``u_schedule.lane01_c[1]``
     - 9
     - 5.086
     - 3
     - 4, 2, 1, 2
     - 5.299, 5.514, 5.416, 5.433
     - 2.044
   * - ``u_schedule.lane01_coef[10]``
     - 9
     - 4.701
     - 4
     - 1, 1, 3, 3, 1
     - 4.424, 5.687, 5.494, 5.585, 5.409
     - 2.217
   * - ``u_schedule.lane01_coef[11]``
     - 5
     - 4.621
     - 2
     - 1, 1, 3
     - 3.855, 5.687, 5.769
     - 2.164
   * - ``u_schedule.lane01_coef[12]``
     - 9
     - 4.879
     - 4
     - 1, 1, 3, 3, 1
     - 4.411, 5.705, 5.503, 5.599, 5.311
     - 2.209
   * - ``u_schedule.lane01_coef[13]``
     - 9
     - 4.882
     - 4
     - 1, 1, 3, 3, 1
     - 4.437, 5.668, 5.536, 5.541, 5.335
     - 2.087
   * - ``u_schedule.lane01_coef[2]``
     - 9
     - 5.112
     - 4
     - 1, 1, 3, 3, 1
     - 4.645, 5.580, 4.653, 5.421, 5.496
     - 2.148
   * - ``u_schedule.lane01_coef[3]``
     - 9
     - 4.521
     - 4
     - 1, 1, 3, 3, 1
     - 4.083, 5.660, 5.411, 5.421, 5.338
     - 2.555
   * - ``u_schedule.lane01_coef[4]``
     - 9
     - 4.854
     - 4
     - 1, 1, 3, 3, 1
     - 4.644, 5.649, 5.464, 5.540, 5.274
     - 2.115
   * - ``u_schedule.lane01_coef[6]``
     - 9
     - 4.621
     - 4
     - 1, 1, 3, 3, 1
     - 4.461, 5.653, 5.466, 5.475, 5.351
     - 2.434
   * - ``u_schedule.lane01_coef[7]``
     - 9
     - 5.034
     - 4
     - 1, 1, 3, 3, 1
     - 4.414, 5.665, 5.461, 5.503, 5.434
     - 2.409
   * - ``u_schedule.lane01_coef[8]``
     - 9
     - 4.788
     - 4
     - 1, 1, 3, 3, 1
     - 4.429, 5.629, 5.482, 5.522, 5.330
     - 1.915
   * - ``u_schedule.lane01_coef[9]``
     - 9
     - 4.827
     - 4
     - 1, 1, 3, 3, 1
     - 4.461, 5.687, 5.475, 5.545, 5.509
     - 2.265
   * - ``u_schedule.lane01_comp``
     - 9
     - 4.455
     - 3
     - 5, 4, 2, 4
     - 4.886, 5.277, 5.449, 5.575
     - 2.244
   * - ``u_schedule.lane01_first``
     - 9
     - 4.873
     - 4
     - 1, 2, 2, 2, 2
     - 4.533, 5.572, 5.521, 5.683, 5.354
     - 2.873
   * - ``u_schedule.lane01_last``
     - 9
     - 4.896
     - 4
     - 1, 2, 2, 2, 2
     - 4.315, 5.621, 5.615, 5.737, 5.423
     - 2.194
   * - ``u_schedule.lane01_op``
     - 9
     - 5.129
     - 4
     - 1, 2, 2, 2, 2
     - 4.463, 5.604, 5.606, 5.760, 5.381
     - 2.010
   * - ``u_schedule.lane01_sub``
     - 9
     - 4.554
     - 3
     - 3, 2, 2, 2
     - 4.469, 5.168, 5.340, 5.539
     - 2.510
   * - ``u_schedule.lane01_x[0]``
     - 9
     - 4.533
     - 3
     - 3, 2, 2, 2
     - 4.737, 5.340, 5.462, 5.303
     - 3.233
   * - ``u_schedule.lane01_x[2]``
     - 2
     - 4.449
     - 1
     - 1, 1
     - 4.200, 5.978
     - 3.304
   * - ``u_schedule.lane01_y``
     - 9
     - 4.335
     - 3
     - 3, 2, 2, 2
     - 4.344, 5.319, 5.297, 5.487
     - 2.373
   * - ``u_schedule.lane2_c[0]``
     - 5
     - 5.263
     - 2
     - 3, 1, 1
     - 4.779, 5.437, 5.819
     - 4.764
   * - ``u_schedule.lane2_c[1]``
     - 5
     - 5.198
     - 2
     - 3, 1, 1
     - 4.590, 5.401, 5.788
     - 1.754
   * - ``u_schedule.lane2_coef[10]``
     - 5
     - 5.131
     - 2
     - 3, 1, 1
     - 4.689, 5.428, 5.809
     - 1.878
   * - ``u_schedule.lane2_coef[11]``
     - 5
     - 5.142
     - 2
     - 3, 1, 1
     - 4.849, 5.487, 5.837
     - 2.662
   * - ``u_schedule.lane2_coef[12]``
     - 5
     - 5.228
     - 2
     - 3, 1, 1
     - 4.645, 5.395, 5.763
     - 1.866
   * - ``u_schedule.lane2_coef[13]``
     - 5
     - 5.456
     - 2
     - 3, 1, 1
     - 4.530, 5.393, 5.771
     - 1.849
   * - ``u_schedule.lane2_coef[1]``
     - 5
     - 5.169
     - 2
     - 3, 1, 1
     - 3.779, 5.453, 5.654
     - 1.083
   * - ``u_schedule.lane2_coef[2]``
     - 5
     - 5.523
     - 2
     - 3, 1, 1
     - 4.400, 5.442, 5.800
     - 1.993
   * - ``u_schedule.lane2_coef[3]``
     - 5
     - 5.242
     - 1
     - 3, 2
     - 4.932, 5.798
     - 1.594
   * - ``u_schedule.lane2_coef[4]``
     - 5
     - 5.132
     - 2
     - 3, 1, 1
     - 4.388, 5.439, 5.831
     - 1.996
   * - ``u_schedule.lane2_coef[5]``
     - 5
     - 5.242
     - 2
     - 3, 1, 1
     - 3.826, 5.465, 5.843
     - 1.077
   * - ``u_schedule.lane2_coef[6]``
     - 5
     - 5.180
     - 2
     - 3, 1, 1
     - 4.443, 5.453, 5.821
     - 1.990
   * - ``u_schedule.lane2_coef[7]``
     - 5
     - 4.844
     - 2
     - 1, 2, 2
     - 4.565, 5.610, 5.627
     - 2.597
   * - ``u_schedule.lane2_coef[8]``
     - 5
     - 5.205
     - 2
     - 3, 1, 1
     - 4.512, 5.431, 5.764
     - 2.012
   * - ``u_schedule.lane2_coef[9]``
     - 5
     - 5.487
     - 2
     - 3, 1, 1
     - 4.787, 5.402, 5.822
     - 2.629
   * - ``u_schedule.lane2_comp[0]``
     - 5
     - 4.379
     - 3
     - 2, 1, 1, 1
     - 4.012, 5.688, 5.555, 5.648
     - 2.165
   * - ``u_schedule.lane2_comp[1]``
     - 5
     - 5.287
     - 3
     - 2, 1, 1, 1
     - 4.375, 5.678, 5.520, 5.502
     - 2.952
   * - ``u_schedule.lane2_first``
     - 3
     - 4.898
     - 1
     - 2, 1
     - 4.470, 6.005
     - 1.796
   * - ``u_schedule.lane2_op``
     - 5
     - 5.331
     - 2
     - 3, 1, 1
     - 4.622, 5.625, 5.976
     - 1.834
   * - ``u_schedule.lane2_x[0]``
     - 5
     - 5.257
     - 2
     - 3, 1, 1
     - 4.750, 5.463, 5.757
     - 4.750
   * - ``u_schedule.lane2_x[1]``
     - 5
     - 5.247
     - 2
     - 3, 1, 1
     - 4.554, 5.438, 5.783
     - 1.754
   * - ``u_schedule.lane2_y``
     - 5
     - 5.245
     - 2
     - 2, 2, 1
     - 4.827, 5.625, 5.929
     - 2.711
   * - ``u_schedule.load01_a``
     - 7
     - 1.720
     - 2
     - 3, 3, 1
     - 1.316, 2.298, 3.788
     - 4.385
   * - ``u_schedule.load01_b``
     - 9
     - 1.805
     - 2
     - 3, 3, 3
     - 1.624, 2.960, 5.606
     - 4.584
   * - ``u_schedule.load2_b``
     - 20
     - 1.970
     - 3
     - 6, 3, 5, 6
     - 2.260, 3.084, 5.045, 2.983
     - 4.593
   * - ``u_schedule.sram_a_address[0]``
     - 4
     - 4.636
     - 3
     - 1, 1, 1, 1
     - 5.278, 5.181, 5.406, 5.434
     - 1.579
   * - ``u_schedule.sram_a_address[1]``
     - 4
     - 4.891
     - 3
     - 1, 1, 1, 1
     - 5.293, 5.218, 5.407, 5.433
     - 1.667
   * - ``u_schedule.sram_a_address[2]``
     - 4
     - 4.647
     - 3
     - 1, 1, 1, 1
     - 4.985, 5.193, 5.403, 5.401
     - 1.542
   * - ``u_schedule.sram_a_address[3]``
     - 4
     - 5.761
     - 3
     - 1, 1, 1, 1
     - 4.994, 5.155, 5.421, 5.416
     - 1.473
   * - ``u_schedule.sram_a_address[4]``
     - 4
     - 4.872
     - 3
     - 1, 1, 1, 1
     - 5.273, 5.223, 5.422, 5.402
     - 1.332
   * - ``u_schedule.sram_a_address[5]``
     - 4
     - 5.751
     - 3
     - 1, 1, 1, 1
     - 5.406, 5.191, 5.372, 5.291
     - 1.609
   * - ``u_schedule.sram_a_enable``
     - 4
     - 4.477
     - 3
     - 1, 1, 1, 1
     - 5.251, 5.233, 5.432, 5.455
     - 2.607
   * - ``u_schedule.sram_a_read``
     - 6
     - 5.288
     - 3
     - 1, 2, 1, 2
     - 4.385, 5.278, 5.302, 4.944
     - 2.952
   * - ``u_schedule.sram_a_write``
     - 4
     - 4.438
     - 3
     - 1, 1, 1, 1
     - 5.074, 5.197, 5.429, 5.374
     - 3.055
   * - ``u_schedule.sram_b_address[0]``
     - 4
     - 5.960
     - 3
     - 1, 1, 1, 1
     - 5.003, 5.420, 5.233, 5.378
     - 1.728
   * - ``u_schedule.sram_b_address[1]``
     - 4
     - 5.950
     - 3
     - 1, 1, 1, 1
     - 4.982, 5.403, 5.150, 5.125
     - 1.628
   * - ``u_schedule.sram_b_address[2]``
     - 4
     - 5.933
     - 3
     - 1, 1, 1, 1
     - 4.957, 5.397, 5.213, 5.341
     - 1.366
   * - ``u_schedule.sram_b_address[3]``
     - 4
     - 4.124
     - 3
     - 1, 1, 1, 1
     - 4.941, 5.410, 5.186, 5.111
     - 1.360
   * - ``u_schedule.sram_b_address[4]``
     - 4
     - 5.861
     - 3
     - 1, 1, 1, 1
     - 5.116, 5.416, 5.209, 5.386
     - 1.509
   * - ``u_schedule.sram_b_address[5]``
     - 4
     - 4.572
     - 3
     - 1, 1, 1, 1
     - 5.264, 5.184, 5.403, 5.375
     - 1.613
   * - ``u_schedule.sram_b_enable``
     - 4
     - 4.944
     - 3
     - 1, 1, 1, 1
     - 5.378, 5.443, 5.176, 5.425
     - 3.007
   * - ``u_schedule.sram_b_read``
     - 6
     - 5.197
     - 3
     - 1, 2, 1, 2
     - 4.584, 4.824, 4.593, 5.277
     - 3.132
   * - ``u_schedule.sram_b_write``
     - 4
     - 4.957
     - 3
     - 1, 1, 1, 1
     - 5.378, 5.449, 5.222, 5.211
     - 3.091
   * - ``u_schedule.tick_line[15]``
     - 2
     - 5.486
     - 1
     - 1, 1
     - 5.023, 5.747
     - 2.969
