Register copies
===============

The clone stage copies the schedule's broadcast registers whose loads
spread over more than 250 um, and the lane control registers with 24 loads
or more, after the setup repair that follows global placement. It walks
each register's buffer and inverter tree down to the loads that see its
own value, takes the tree out, cuts the loads into clusters by place
(k-means, at most 12 loads and 250 um of spread a cluster), and gives every
cluster but the one nearest the original a copy at its centre. A copy takes
the original's D, clock, reset and scan enable, so it holds the same value
in functional mode, and it is named like a copy of synthesis
(``q[3]_copy1`` for ``q[3]``). The stage then stitches the scan chains
again with every copy right after its original, and the design-rule and
setup repairs build the trees again.

In the final run (route-3 in the table of runs) the stage copied 122
registers with 261 copies: 72 broadcast registers of ``u_schedule`` (159
copies, among them the SRAM address, enable, write and read registers,
which now get one copy for each group) and 50 lane control registers (102
copies). The largest load count fell from 194 (``u_schedule.centre_shift``,
now with 16 copies) to 19.
Slack is the placement estimate with ideal clocks, before the clock tree.

.. list-table::
   :header-rows: 1

   * - registers
     - copies
     - most loads before, after
     - worst Q slack before, after (ns)
     - worst D slack of a copy (ns)
   * - ``u_schedule`` broadcast
     - 72, 159 copies
     - 194, 18
     - 1.647, 1.662
     - 1.135
   * - lane control
     - 50, 102 copies
     - 41, 19
     - 1.068, 1.165
     - 4.421

No copied register was near the critical paths after the RTL's timing
round, so the copies gain fan-out and wire length rather than worst slack.
The worst Q slack of a register and its copies came out lower than the
original's in 71 of the 122 rows, by up to 1.72 ns (5.29 to 3.57 ns), because
the setup repair after copying sizes the new trees only as far as its
target needs. Every register and copy kept at least 1.165 ns.
The copies' D wires grew, which left the schedule copies with at least
1.135 ns.

The equivalence checker does not pair the copies with the RTL. It listed
them as registers without a partner and ended with no answer (exit 2),
against the RTL in mode ``replace`` (30 minutes) and against the netlist
before copying in modes ``reset`` and ``settled``. ``make equiv-clone``
therefore proves the copied netlist in two parts. ``scripts/fold_copies.py``
holds every copy to its original (the same cell in any drive strength, and
every input pin on the same signal through buffers and inverter pairs, but
SCD, which must come from the Q of the original or of another of its
copies), then removes the copy and moves its loads to the original. The
proof holds ``scan_en`` at 0, so SCD never reaches a register's state.
The folded netlist is then proved equal to the RTL. In this run 261 copies
were folded and the check passed (exit 0, 20 seconds). The fold script
stopped with ``pin D differs`` on a copy of the netlist in which one copy's
D pin had been moved to ``clk_core``, and with 261 differences of the form
``pin SCD comes from ...`` on this run's own netlist, whose copies still
shared their original's scan input.

The table below is written by the clone stage itself
(``clones.rst`` in the layout build folder) and copied here unchanged.
Loads and slack after are given for the original first, then for each
copy.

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
     - 37
     - 1.415
     - 3
     - 13, 2, 18, 4
     - 1.259, 2.303, 2.057, 3.768
     - 4.649
   * - ``g_group[0].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 1.454
     - 2
     - 15, 12, 9
     - 2.545, 1.408, 2.550
     - 5.432
   * - ``g_group[0].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 1.476
     - 2
     - 15, 12, 9
     - 2.589, 1.430, 2.531
     - 5.382
   * - ``g_group[0].u_group.g_mouth[0].u_lane.select_3[0]``
     - 26
     - 1.879
     - 2
     - 14, 6, 6
     - 1.577, 3.779, 2.975
     - 5.953
   * - ``g_group[0].u_group.g_mouth[0].u_lane.select_3[1]``
     - 25
     - 1.722
     - 2
     - 12, 6, 7
     - 1.569, 3.799, 2.836
     - 5.962
   * - ``g_group[0].u_group.g_mouth[1].comp``
     - 41
     - 1.144
     - 3
     - 10, 8, 13, 10
     - 1.546, 1.969, 1.227, 2.153
     - 5.272
   * - ``g_group[0].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 36
     - 1.919
     - 2
     - 14, 10, 12
     - 1.863, 2.939, 2.506
     - 5.557
   * - ``g_group[0].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 1.751
     - 2
     - 14, 10, 12
     - 1.645, 2.997, 2.496
     - 5.596
   * - ``g_group[0].u_group.g_mouth[1].u_lane.select_3[0]``
     - 25
     - 1.904
     - 2
     - 7, 9, 9
     - 1.780, 3.658, 2.517
     - 5.963
   * - ``g_group[0].u_group.g_mouth[1].u_lane.select_3[1]``
     - 25
     - 1.842
     - 2
     - 7, 9, 9
     - 1.893, 3.693, 2.539
     - 5.966
   * - ``g_group[0].u_group.u_lane2.read_select_2[0]``
     - 36
     - 1.689
     - 2
     - 9, 12, 15
     - 2.314, 1.875, 2.522
     - 4.699
   * - ``g_group[0].u_group.u_lane2.read_select_2[1]``
     - 36
     - 1.636
     - 2
     - 10, 12, 14
     - 2.274, 1.897, 2.340
     - 4.668
   * - ``g_group[0].u_group.u_lane2.read_select_2[2]``
     - 36
     - 1.507
     - 2
     - 9, 12, 15
     - 2.318, 1.844, 2.512
     - 4.676
   * - ``g_group[0].u_group.u_lane2.read_select_2[3]``
     - 36
     - 1.626
     - 2
     - 8, 12, 16
     - 2.465, 1.658, 2.412
     - 4.893
   * - ``g_group[0].u_group.u_lane2.select_3[0]``
     - 25
     - 1.799
     - 2
     - 7, 9, 9
     - 2.328, 1.653, 2.845
     - 6.002
   * - ``g_group[0].u_group.u_lane2.select_3[1]``
     - 25
     - 1.807
     - 2
     - 7, 9, 9
     - 2.453, 1.618, 2.869
     - 5.974
   * - ``g_group[0].u_group.u_lane2.select_3[2]``
     - 25
     - 1.815
     - 2
     - 9, 9, 7
     - 2.550, 1.671, 3.054
     - 5.852
   * - ``g_group[0].u_group.u_lane2.select_3[3]``
     - 25
     - 1.741
     - 2
     - 9, 9, 7
     - 2.572, 1.636, 3.061
     - 5.831
   * - ``g_group[1].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 1.865
     - 2
     - 14, 12, 10
     - 2.476, 2.017, 3.107
     - 5.221
   * - ``g_group[1].u_group.g_mouth[0].u_lane.select_3[0]``
     - 25
     - 1.911
     - 2
     - 11, 6, 8
     - 1.244, 3.057, 2.495
     - 6.029
   * - ``g_group[1].u_group.g_mouth[1].comp``
     - 36
     - 1.068
     - 2
     - 6, 19, 11
     - 1.288, 1.441, 1.883
     - 5.486
   * - ``g_group[1].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 36
     - 1.777
     - 2
     - 12, 12, 12
     - 2.738, 1.882, 2.990
     - 5.188
   * - ``g_group[1].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 1.763
     - 2
     - 10, 12, 14
     - 2.604, 1.867, 2.899
     - 5.125
   * - ``g_group[1].u_group.g_mouth[1].u_lane.select_3[0]``
     - 25
     - 1.842
     - 2
     - 10, 8, 7
     - 1.390, 3.026, 2.343
     - 5.914
   * - ``g_group[1].u_group.g_mouth[1].u_lane.select_3[1]``
     - 25
     - 1.726
     - 2
     - 10, 8, 7
     - 1.352, 3.023, 2.354
     - 5.861
   * - ``g_group[1].u_group.u_lane2.read_select_2[0]``
     - 36
     - 1.754
     - 2
     - 13, 12, 11
     - 2.566, 1.908, 2.194
     - 4.951
   * - ``g_group[1].u_group.u_lane2.read_select_2[1]``
     - 36
     - 1.693
     - 2
     - 11, 12, 13
     - 2.020, 1.823, 2.795
     - 5.054
   * - ``g_group[1].u_group.u_lane2.read_select_2[2]``
     - 36
     - 1.609
     - 2
     - 10, 12, 14
     - 2.129, 1.835, 2.536
     - 4.998
   * - ``g_group[1].u_group.u_lane2.read_select_2[3]``
     - 36
     - 1.614
     - 2
     - 14, 12, 10
     - 2.036, 1.904, 2.214
     - 5.029
   * - ``g_group[1].u_group.u_lane2.select_3[0]``
     - 26
     - 1.889
     - 2
     - 9, 7, 10
     - 1.860, 2.864, 2.335
     - 5.759
   * - ``g_group[1].u_group.u_lane2.select_3[1]``
     - 25
     - 1.846
     - 2
     - 9, 7, 9
     - 1.872, 2.883, 2.276
     - 5.934
   * - ``g_group[1].u_group.u_lane2.select_3[2]``
     - 25
     - 1.796
     - 2
     - 9, 7, 9
     - 2.163, 2.855, 1.974
     - 5.976
   * - ``g_group[1].u_group.u_lane2.select_3[3]``
     - 25
     - 1.752
     - 2
     - 9, 7, 9
     - 1.881, 2.869, 2.229
     - 5.936
   * - ``g_group[2].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 1.332
     - 2
     - 12, 9, 15
     - 1.165, 3.287, 2.679
     - 5.501
   * - ``g_group[2].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 1.350
     - 2
     - 9, 12, 15
     - 2.984, 1.283, 2.550
     - 5.268
   * - ``g_group[2].u_group.g_mouth[0].u_lane.select_3[0]``
     - 25
     - 1.895
     - 2
     - 14, 6, 5
     - 1.535, 3.589, 3.059
     - 6.011
   * - ``g_group[2].u_group.g_mouth[0].u_lane.select_3[1]``
     - 25
     - 1.863
     - 2
     - 14, 6, 5
     - 1.314, 3.614, 3.087
     - 5.971
   * - ``g_group[2].u_group.g_mouth[1].comp``
     - 34
     - 1.256
     - 2
     - 16, 12, 6
     - 1.222, 1.204, 2.549
     - 5.643
   * - ``g_group[2].u_group.g_mouth[1].u_lane.read_select_2[0]``
     - 36
     - 1.641
     - 2
     - 10, 9, 17
     - 2.553, 1.706, 2.553
     - 4.624
   * - ``g_group[2].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 1.624
     - 2
     - 11, 8, 17
     - 2.724, 1.838, 2.568
     - 4.529
   * - ``g_group[2].u_group.g_mouth[1].u_lane.select_3[0]``
     - 25
     - 1.719
     - 2
     - 8, 7, 10
     - 1.763, 3.574, 2.212
     - 5.961
   * - ``g_group[2].u_group.g_mouth[1].u_lane.select_3[1]``
     - 25
     - 1.817
     - 2
     - 8, 7, 10
     - 1.768, 3.602, 2.471
     - 5.964
   * - ``g_group[2].u_group.u_lane2.read_select_2[0]``
     - 36
     - 1.538
     - 2
     - 14, 12, 10
     - 2.347, 2.006, 2.850
     - 4.582
   * - ``g_group[2].u_group.u_lane2.read_select_2[1]``
     - 36
     - 1.998
     - 2
     - 10, 14, 12
     - 2.086, 1.668, 2.653
     - 4.458
   * - ``g_group[2].u_group.u_lane2.read_select_2[2]``
     - 36
     - 1.629
     - 2
     - 10, 14, 12
     - 2.287, 1.871, 2.460
     - 4.421
   * - ``g_group[2].u_group.u_lane2.read_select_2[3]``
     - 36
     - 1.838
     - 2
     - 11, 13, 12
     - 2.472, 1.709, 2.346
     - 4.528
   * - ``g_group[2].u_group.u_lane2.select_3[0]``
     - 25
     - 1.812
     - 2
     - 8, 10, 7
     - 2.135, 2.102, 2.683
     - 5.927
   * - ``g_group[2].u_group.u_lane2.select_3[1]``
     - 27
     - 1.645
     - 2
     - 10, 10, 7
     - 2.022, 2.147, 2.830
     - 5.881
   * - ``g_group[2].u_group.u_lane2.select_3[2]``
     - 25
     - 1.695
     - 2
     - 8, 10, 7
     - 1.811, 2.124, 2.701
     - 5.928
   * - ``g_group[2].u_group.u_lane2.select_3[3]``
     - 26
     - 1.630
     - 2
     - 9, 10, 7
     - 1.864, 2.301, 2.735
     - 5.892
   * - ``u_schedule.centre_shift``
     - 194
     - 2.272
     - 16
     - 14, 5, 14, 18, 13, 4, 12, 8, 13, 10, 14, 8, 11, 8, 14, 15, 13
     - 4.119, 4.863, 4.874, 3.120, 4.689, 5.823, 5.601, 5.836, 5.496, 4.991, 5.579, 5.852, 5.331, 5.823, 5.487, 5.506, 5.208
     - 2.722
   * - ``u_schedule.diode_line[10]``
     - 2
     - 5.645
     - 1
     - 1, 1
     - 5.568, 6.048
     - 3.210
   * - ``u_schedule.diode_line[14]``
     - 2
     - 5.626
     - 1
     - 1, 1
     - 5.548, 6.036
     - 2.810
   * - ``u_schedule.eng_tick``
     - 3
     - 5.377
     - 1
     - 1, 2
     - 5.286, 5.979
     - 1.849
   * - ``u_schedule.lane01_c[0]``
     - 7
     - 4.400
     - 2
     - 3, 1, 3
     - 5.034, 6.267, 5.316
     - 2.899
   * - ``u_schedule.lane01_c[1]``
     - 7
     - 4.435
     - 2
     - 3, 2, 2
     - 4.711, 5.528, 5.710
     - 2.769
   * - ``u_schedule.lane01_coef[0]``
     - 2
     - 4.184
     - 1
     - 1, 1
     - 4.457, 6.267
     - 3.089
   * - ``u_schedule.lane01_coef[10]``
     - 7
     - 4.632
     - 3
     - 3, 1, 2, 1
     - 4.478, 6.267, 5.894, 6.268
     - 2.959
   * - ``u_schedule.lane01_coef[11]``
     - 2
     - 4.794
     - 1
     - 1, 1
     - 4.750, 6.265
     - 3.425
   * - ``u_schedule.lane01_coef[13]``
     - 7
     - 4.974
     - 3
     - 3, 1, 2, 1
     - 4.306, 6.269, 5.836, 6.265
     - 2.736
   * - ``u_schedule.lane01_coef[2]``
     - 7
     - 4.823
     - 3
     - 3, 1, 2, 1
     - 4.320, 6.253, 5.739, 6.267
     - 2.967
   * - ``u_schedule.lane01_coef[3]``
     - 7
     - 4.848
     - 3
     - 3, 1, 2, 1
     - 4.881, 6.267, 5.735, 6.251
     - 3.303
   * - ``u_schedule.lane01_coef[4]``
     - 2
     - 4.603
     - 1
     - 1, 1
     - 4.840, 6.262
     - 3.186
   * - ``u_schedule.lane01_coef[5]``
     - 7
     - 4.713
     - 3
     - 2, 1, 2, 2
     - 4.662, 6.267, 5.771, 5.997
     - 3.521
   * - ``u_schedule.lane01_coef[6]``
     - 7
     - 4.560
     - 3
     - 3, 1, 2, 1
     - 4.753, 6.267, 5.726, 6.257
     - 2.790
   * - ``u_schedule.lane01_coef[7]``
     - 7
     - 4.963
     - 3
     - 3, 1, 2, 1
     - 4.325, 6.267, 5.709, 6.267
     - 2.903
   * - ``u_schedule.lane01_coef[8]``
     - 7
     - 4.883
     - 3
     - 3, 1, 2, 1
     - 4.209, 6.276, 5.749, 6.267
     - 2.912
   * - ``u_schedule.lane01_coef[9]``
     - 2
     - 4.826
     - 1
     - 1, 1
     - 4.853, 6.249
     - 3.199
   * - ``u_schedule.lane01_comp``
     - 7
     - 4.615
     - 2
     - 9, 4, 4
     - 4.642, 5.272, 5.643
     - 3.089
   * - ``u_schedule.lane01_first``
     - 7
     - 4.423
     - 3
     - 2, 2, 2, 1
     - 4.261, 5.565, 5.974, 6.269
     - 2.697
   * - ``u_schedule.lane01_last``
     - 7
     - 4.660
     - 3
     - 3, 1, 2, 1
     - 4.304, 6.265, 5.489, 6.267
     - 2.607
   * - ``u_schedule.lane01_op``
     - 3
     - 4.553
     - 1
     - 2, 1
     - 3.306, 6.268
     - 2.487
   * - ``u_schedule.lane01_sub``
     - 7
     - 4.465
     - 2
     - 3, 3, 1
     - 4.467, 5.527, 6.267
     - 3.309
   * - ``u_schedule.lane01_x[0]``
     - 7
     - 4.492
     - 2
     - 3, 2, 2
     - 4.633, 5.699, 5.730
     - 3.448
   * - ``u_schedule.lane01_x[1]``
     - 3
     - 4.473
     - 1
     - 2, 1
     - 3.724, 6.267
     - 2.771
   * - ``u_schedule.lane01_x[2]``
     - 7
     - 4.799
     - 2
     - 3, 2, 2
     - 4.369, 5.667, 5.793
     - 3.488
   * - ``u_schedule.lane01_y``
     - 7
     - 4.705
     - 2
     - 3, 2, 2
     - 5.306, 5.572, 5.831
     - 2.637
   * - ``u_schedule.lane2_c[0]``
     - 4
     - 5.472
     - 2
     - 1, 2, 1
     - 5.104, 6.030, 6.267
     - 5.372
   * - ``u_schedule.lane2_c[1]``
     - 4
     - 5.441
     - 2
     - 1, 2, 1
     - 4.814, 6.021, 6.256
     - 2.408
   * - ``u_schedule.lane2_coef[0]``
     - 4
     - 4.991
     - 3
     - 1, 1, 1, 1
     - 4.692, 6.267, 6.267, 6.265
     - 3.000
   * - ``u_schedule.lane2_coef[10]``
     - 4
     - 5.205
     - 2
     - 2, 1, 1
     - 3.999, 6.270, 6.266
     - 1.842
   * - ``u_schedule.lane2_coef[11]``
     - 4
     - 5.277
     - 2
     - 1, 2, 1
     - 4.958, 6.025, 6.265
     - 2.155
   * - ``u_schedule.lane2_coef[12]``
     - 4
     - 5.292
     - 2
     - 2, 1, 1
     - 3.569, 6.267, 6.269
     - 1.833
   * - ``u_schedule.lane2_coef[13]``
     - 4
     - 5.325
     - 2
     - 1, 2, 1
     - 4.612, 6.000, 6.263
     - 2.024
   * - ``u_schedule.lane2_coef[1]``
     - 4
     - 5.245
     - 2
     - 1, 2, 1
     - 3.895, 6.053, 6.268
     - 1.994
   * - ``u_schedule.lane2_coef[2]``
     - 4
     - 4.921
     - 3
     - 1, 1, 1, 1
     - 4.542, 6.267, 6.259, 6.265
     - 2.602
   * - ``u_schedule.lane2_coef[3]``
     - 4
     - 5.104
     - 3
     - 1, 1, 1, 1
     - 4.888, 6.270, 6.266, 6.262
     - 2.114
   * - ``u_schedule.lane2_coef[4]``
     - 4
     - 5.094
     - 2
     - 1, 2, 1
     - 4.211, 5.834, 6.265
     - 2.049
   * - ``u_schedule.lane2_coef[5]``
     - 4
     - 5.233
     - 2
     - 2, 1, 1
     - 3.789, 6.266, 6.269
     - 1.937
   * - ``u_schedule.lane2_coef[6]``
     - 4
     - 5.321
     - 2
     - 1, 2, 1
     - 4.107, 5.955, 6.267
     - 2.291
   * - ``u_schedule.lane2_coef[7]``
     - 4
     - 5.319
     - 2
     - 2, 1, 1
     - 4.397, 6.268, 6.279
     - 2.108
   * - ``u_schedule.lane2_coef[8]``
     - 4
     - 5.369
     - 2
     - 1, 2, 1
     - 5.027, 6.015, 6.254
     - 2.551
   * - ``u_schedule.lane2_coef[9]``
     - 4
     - 5.468
     - 2
     - 1, 2, 1
     - 4.191, 5.923, 6.266
     - 2.098
   * - ``u_schedule.lane2_comp[0]``
     - 4
     - 4.589
     - 2
     - 2, 1, 1
     - 4.171, 6.265, 6.261
     - 2.953
   * - ``u_schedule.lane2_comp[1]``
     - 4
     - 4.643
     - 2
     - 1, 2, 1
     - 4.771, 5.667, 6.264
     - 3.293
   * - ``u_schedule.lane2_first``
     - 4
     - 5.315
     - 2
     - 1, 2, 1
     - 4.566, 6.026, 6.270
     - 2.279
   * - ``u_schedule.lane2_last``
     - 4
     - 5.437
     - 1
     - 2, 2
     - 5.365, 6.225
     - 3.296
   * - ``u_schedule.lane2_op``
     - 4
     - 5.523
     - 1
     - 2, 2
     - 4.653, 6.232
     - 2.592
   * - ``u_schedule.lane2_x[0]``
     - 4
     - 5.401
     - 2
     - 2, 1, 1
     - 4.806, 6.266, 6.269
     - 4.806
   * - ``u_schedule.lane2_x[1]``
     - 4
     - 5.317
     - 2
     - 2, 1, 1
     - 3.766, 6.268, 6.269
     - 2.101
   * - ``u_schedule.lane2_y``
     - 4
     - 5.227
     - 2
     - 2, 1, 1
     - 4.667, 6.264, 6.267
     - 3.377
   * - ``u_schedule.load2_a``
     - 6
     - 1.647
     - 1
     - 4, 2
     - 1.662, 3.210
     - 5.370
   * - ``u_schedule.load2_b``
     - 15
     - 2.372
     - 2
     - 8, 4, 3
     - 2.584, 3.512, 4.607
     - 4.975
   * - ``u_schedule.ready``
     - 3
     - 2.042
     - 2
     - 1, 1, 1
     - 1.740, 5.357, 6.265
     - 4.350
   * - ``u_schedule.sram_a_address[0]``
     - 3
     - 5.826
     - 2
     - 1, 1, 1
     - 5.584, 6.946, 6.950
     - 1.839
   * - ``u_schedule.sram_a_address[1]``
     - 3
     - 5.843
     - 2
     - 1, 1, 1
     - 6.016, 6.949, 6.946
     - 1.787
   * - ``u_schedule.sram_a_address[2]``
     - 3
     - 4.997
     - 2
     - 1, 1, 1
     - 5.235, 6.936, 6.940
     - 1.542
   * - ``u_schedule.sram_a_address[3]``
     - 3
     - 4.958
     - 2
     - 1, 1, 1
     - 4.914, 6.930, 6.935
     - 1.286
   * - ``u_schedule.sram_a_address[4]``
     - 3
     - 5.848
     - 2
     - 1, 1, 1
     - 4.815, 6.938, 6.944
     - 1.371
   * - ``u_schedule.sram_a_address[5]``
     - 3
     - 5.244
     - 2
     - 1, 1, 1
     - 6.013, 6.942, 6.931
     - 1.872
   * - ``u_schedule.sram_a_enable``
     - 3
     - 4.079
     - 2
     - 1, 1, 1
     - 5.216, 6.119, 6.094
     - 2.793
   * - ``u_schedule.sram_a_read``
     - 5
     - 4.772
     - 2
     - 2, 2, 1
     - 5.370, 5.492, 6.398
     - 3.161
   * - ``u_schedule.sram_a_write``
     - 3
     - 3.508
     - 2
     - 1, 1, 1
     - 5.005, 6.078, 6.126
     - 2.743
   * - ``u_schedule.sram_b_address[0]``
     - 3
     - 5.737
     - 2
     - 1, 1, 1
     - 6.028, 6.937, 6.956
     - 1.580
   * - ``u_schedule.sram_b_address[1]``
     - 3
     - 5.036
     - 2
     - 1, 1, 1
     - 4.946, 6.946, 6.949
     - 1.274
   * - ``u_schedule.sram_b_address[2]``
     - 3
     - 5.495
     - 2
     - 1, 1, 1
     - 5.239, 6.926, 6.927
     - 1.135
   * - ``u_schedule.sram_b_address[3]``
     - 3
     - 6.076
     - 2
     - 1, 1, 1
     - 5.069, 6.933, 6.934
     - 1.172
   * - ``u_schedule.sram_b_address[4]``
     - 3
     - 6.145
     - 2
     - 1, 1, 1
     - 5.092, 6.948, 6.943
     - 1.135
   * - ``u_schedule.sram_b_address[5]``
     - 3
     - 5.802
     - 2
     - 1, 1, 1
     - 6.168, 6.934, 6.925
     - 1.869
   * - ``u_schedule.sram_b_enable``
     - 3
     - 5.186
     - 2
     - 1, 1, 1
     - 5.644, 6.103, 6.091
     - 2.813
   * - ``u_schedule.sram_b_read``
     - 5
     - 4.982
     - 2
     - 2, 1, 2
     - 4.975, 6.423, 5.459
     - 3.415
   * - ``u_schedule.sram_b_write``
     - 3
     - 4.551
     - 2
     - 1, 1, 1
     - 5.567, 6.127, 6.107
     - 2.938
