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
``bbc8-release-6`` rebuilt that layout byte for byte.

In release 2.0 the stage listed 76 registers, and the table at the end is
the clone stage's record of release run bbc8-release-7 (commit 210adbf),
which rebuilt the release layout byte for byte; release 1.3's table stood
here from release 1.4.1 until then.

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
   * - ``g_group[0].u_group.g_mouth[1].u_lane.read_select_2[1]``
     - 36
     - 0.989
     - 2
     - 18, 8, 10
     - 1.211, 1.082, 1.221
     - 5.187
   * - ``g_group[1].u_group.g_mouth[0].comp``
     - 34
     - 0.988
     - 2
     - 4, 14, 14
     - 1.036, 1.763, 2.536
     - 5.306
   * - ``g_group[1].u_group.g_mouth[0].u_lane.read_select_2[0]``
     - 36
     - 0.932
     - 2
     - 13, 8, 15
     - 1.913, 1.398, 2.204
     - 5.283
   * - ``g_group[1].u_group.g_mouth[0].u_lane.read_select_2[1]``
     - 36
     - 0.911
     - 2
     - 13, 8, 15
     - 1.911, 1.222, 2.090
     - 5.203
   * - ``g_group[1].u_group.u_lane2.read_select_2[0]``
     - 36
     - 0.991
     - 2
     - 15, 11, 10
     - 2.112, 2.088, 2.453
     - 4.515
   * - ``g_group[3].u_group.g_mouth[1].comp``
     - 38
     - 0.994
     - 3
     - 1, 4, 12, 13
     - 0.862, 1.193, 1.021, 1.589
     - 5.657
   * - ``u_schedule.clear_count[6]``
     - 30
     - 3.365
     - 0
     - 30
     - 2.590
     - 3.421
   * - ``u_schedule.engi_select``
     - 32
     - 2.318
     - 0
     - 32
     - 2.348
     - 2.975
   * - ``u_schedule.lane01_c[0]``
     - 9
     - 4.471
     - 3
     - 3, 2, 2, 2
     - 4.419, 5.274, 5.383, 5.268
     - 2.645
   * - ``u_schedule.lane01_c[1]``
     - 9
     - 4.260
     - 3
     - 3, 2, 2, 2
     - 4.312, 5.325, 4.605, 5.308
     - 2.443
   * - ``u_schedule.lane01_coef[0]``
     - 2
     - 4.072
     - 0
     - 2
     - 4.072
     - 2.958
   * - ``u_schedule.lane01_coef[10]``
     - 9
     - 4.372
     - 3
     - 3, 2, 2, 2
     - 4.255, 5.474, 5.421, 5.560
     - 2.714
   * - ``u_schedule.lane01_coef[11]``
     - 4
     - 4.768
     - 1
     - 3, 1
     - 3.966, 5.521
     - 2.016
   * - ``u_schedule.lane01_coef[12]``
     - 9
     - 4.206
     - 3
     - 3, 2, 2, 2
     - 4.370, 5.447, 5.580, 5.435
     - 2.571
   * - ``u_schedule.lane01_coef[13]``
     - 9
     - 4.597
     - 3
     - 3, 2, 2, 2
     - 3.974, 5.483, 5.648, 5.463
     - 2.820
   * - ``u_schedule.lane01_coef[1]``
     - 4
     - 4.419
     - 1
     - 2, 2
     - 4.190, 5.829
     - 3.320
   * - ``u_schedule.lane01_coef[2]``
     - 4
     - 4.692
     - 1
     - 3, 1
     - 4.240, 5.661
     - 3.195
   * - ``u_schedule.lane01_coef[4]``
     - 4
     - 4.600
     - 1
     - 3, 1
     - 5.080, 5.510
     - 3.181
   * - ``u_schedule.lane01_coef[5]``
     - 9
     - 4.524
     - 3
     - 3, 2, 2, 2
     - 4.991, 5.439, 4.259, 5.279
     - 2.333
   * - ``u_schedule.lane01_coef[6]``
     - 9
     - 4.602
     - 3
     - 3, 2, 2, 2
     - 5.044, 5.451, 5.108, 5.316
     - 2.828
   * - ``u_schedule.lane01_coef[7]``
     - 9
     - 4.832
     - 3
     - 3, 2, 2, 2
     - 4.351, 5.127, 5.370, 5.554
     - 2.445
   * - ``u_schedule.lane01_coef[8]``
     - 9
     - 4.529
     - 3
     - 3, 2, 2, 2
     - 4.360, 5.462, 5.535, 5.435
     - 2.340
   * - ``u_schedule.lane01_coef[9]``
     - 9
     - 4.403
     - 3
     - 3, 2, 2, 2
     - 4.918, 5.381, 4.742, 5.285
     - 2.445
   * - ``u_schedule.lane01_comp``
     - 9
     - 5.142
     - 3
     - 3, 5, 2, 4
     - 4.882, 5.385, 5.217, 5.284
     - 2.461
   * - ``u_schedule.lane01_first``
     - 9
     - 5.005
     - 3
     - 3, 2, 2, 2
     - 4.555, 5.270, 5.412, 5.226
     - 2.263
   * - ``u_schedule.lane01_last``
     - 9
     - 5.197
     - 3
     - 3, 2, 2, 2
     - 4.413, 5.417, 5.455, 5.458
     - 2.721
   * - ``u_schedule.lane01_sub``
     - 9
     - 4.633
     - 3
     - 3, 2, 2, 2
     - 4.594, 5.416, 5.626, 5.447
     - 3.074
   * - ``u_schedule.lane01_x[0]``
     - 9
     - 5.187
     - 3
     - 3, 2, 2, 2
     - 4.406, 5.357, 5.484, 5.235
     - 2.970
   * - ``u_schedule.lane01_x[2]``
     - 9
     - 4.109
     - 3
     - 3, 2, 2, 2
     - 4.419, 5.573, 5.324, 5.305
     - 2.633
   * - ``u_schedule.lane01_y``
     - 9
     - 4.733
     - 3
     - 3, 2, 2, 2
     - 4.712, 4.573, 5.374, 5.564
     - 2.502
   * - ``u_schedule.lane2_c[0]``
     - 5
     - 5.336
     - 3
     - 2, 1, 1, 1
     - 4.953, 5.615, 6.117, 5.937
     - 3.772
   * - ``u_schedule.lane2_c[1]``
     - 5
     - 5.285
     - 3
     - 2, 1, 1, 1
     - 5.392, 5.606, 6.134, 5.882
     - 3.613
   * - ``u_schedule.lane2_coef[0]``
     - 5
     - 5.364
     - 3
     - 2, 1, 1, 1
     - 4.808, 6.114, 5.863, 5.987
     - 2.792
   * - ``u_schedule.lane2_coef[10]``
     - 5
     - 5.476
     - 3
     - 2, 1, 1, 1
     - 4.368, 5.940, 6.058, 6.050
     - 2.721
   * - ``u_schedule.lane2_coef[11]``
     - 5
     - 5.225
     - 3
     - 2, 1, 1, 1
     - 4.773, 6.041, 5.987, 5.938
     - 2.952
   * - ``u_schedule.lane2_coef[12]``
     - 5
     - 5.317
     - 3
     - 2, 1, 1, 1
     - 5.109, 5.743, 6.019, 5.889
     - 3.107
   * - ``u_schedule.lane2_coef[13]``
     - 5
     - 5.488
     - 3
     - 2, 1, 1, 1
     - 4.380, 5.733, 6.238, 6.085
     - 2.654
   * - ``u_schedule.lane2_coef[1]``
     - 5
     - 5.493
     - 3
     - 2, 1, 1, 1
     - 4.407, 6.117, 5.905, 6.033
     - 2.747
   * - ``u_schedule.lane2_coef[2]``
     - 5
     - 5.235
     - 3
     - 2, 1, 1, 1
     - 4.588, 6.051, 5.667, 5.784
     - 2.505
   * - ``u_schedule.lane2_coef[3]``
     - 5
     - 4.794
     - 3
     - 2, 1, 1, 1
     - 4.306, 6.049, 5.476, 5.824
     - 3.211
   * - ``u_schedule.lane2_coef[4]``
     - 5
     - 5.146
     - 3
     - 2, 1, 1, 1
     - 4.889, 6.046, 5.899, 5.982
     - 2.866
   * - ``u_schedule.lane2_coef[5]``
     - 5
     - 5.518
     - 3
     - 2, 1, 1, 1
     - 4.469, 6.021, 6.012, 5.919
     - 2.775
   * - ``u_schedule.lane2_coef[6]``
     - 5
     - 5.431
     - 3
     - 2, 1, 1, 1
     - 4.935, 5.697, 6.228, 6.059
     - 2.824
   * - ``u_schedule.lane2_coef[7]``
     - 5
     - 5.064
     - 3
     - 2, 1, 1, 1
     - 4.871, 5.937, 6.062, 6.059
     - 1.969
   * - ``u_schedule.lane2_coef[8]``
     - 5
     - 5.494
     - 3
     - 2, 1, 1, 1
     - 4.457, 5.752, 6.229, 6.077
     - 2.701
   * - ``u_schedule.lane2_coef[9]``
     - 5
     - 5.131
     - 3
     - 2, 1, 1, 1
     - 4.699, 5.703, 6.233, 6.100
     - 3.145
   * - ``u_schedule.lane2_comp[0]``
     - 5
     - 5.222
     - 3
     - 2, 1, 1, 1
     - 4.310, 5.354, 5.767, 5.423
     - 2.762
   * - ``u_schedule.lane2_comp[1]``
     - 5
     - 5.215
     - 3
     - 2, 1, 1, 1
     - 4.435, 5.339, 5.772, 5.594
     - 2.932
   * - ``u_schedule.lane2_first``
     - 5
     - 5.485
     - 3
     - 2, 1, 1, 1
     - 4.587, 5.422, 6.222, 5.952
     - 2.378
   * - ``u_schedule.lane2_last``
     - 5
     - 5.172
     - 3
     - 2, 1, 1, 1
     - 5.058, 5.801, 6.127, 5.948
     - 2.424
   * - ``u_schedule.lane2_op``
     - 5
     - 5.197
     - 3
     - 2, 1, 1, 1
     - 4.803, 5.744, 6.150, 5.962
     - 2.523
   * - ``u_schedule.lane2_x[0]``
     - 5
     - 5.277
     - 3
     - 2, 1, 1, 1
     - 4.854, 5.582, 6.078, 5.902
     - 3.712
   * - ``u_schedule.lane2_x[1]``
     - 3
     - 5.198
     - 1
     - 2, 1
     - 4.886, 6.001
     - 3.298
   * - ``u_schedule.lane2_y``
     - 5
     - 5.245
     - 3
     - 2, 1, 1, 1
     - 5.152, 5.620, 6.112, 5.912
     - 3.729
   * - ``u_schedule.sram_a_address[0]``
     - 4
     - 4.910
     - 3
     - 1, 1, 1, 1
     - 5.300, 5.393, 4.627, 5.304
     - 2.048
   * - ``u_schedule.sram_a_address[1]``
     - 4
     - 4.895
     - 3
     - 1, 1, 1, 1
     - 5.389, 5.047, 5.399, 5.368
     - 1.736
   * - ``u_schedule.sram_a_address[2]``
     - 4
     - 4.848
     - 3
     - 1, 1, 1, 1
     - 5.025, 5.202, 4.953, 5.351
     - 1.582
   * - ``u_schedule.sram_a_address[3]``
     - 4
     - 4.901
     - 3
     - 1, 1, 1, 1
     - 5.134, 5.355, 5.386, 4.784
     - 1.396
   * - ``u_schedule.sram_a_address[4]``
     - 4
     - 5.341
     - 3
     - 1, 1, 1, 1
     - 5.114, 5.201, 5.423, 5.364
     - 1.478
   * - ``u_schedule.sram_a_address[5]``
     - 4
     - 4.889
     - 3
     - 1, 1, 1, 1
     - 4.433, 5.369, 5.172, 5.282
     - 2.081
   * - ``u_schedule.sram_a_data_select[0]``
     - 9
     - 1.764
     - 0
     - 9
     - 1.984
     - 3.587
   * - ``u_schedule.sram_a_data_select[1]``
     - 5
     - 1.750
     - 0
     - 5
     - 1.923
     - 3.674
   * - ``u_schedule.sram_a_enable``
     - 4
     - 4.407
     - 3
     - 1, 1, 1, 1
     - 5.321, 5.204, 5.434, 5.071
     - 2.990
   * - ``u_schedule.sram_a_read``
     - 6
     - 5.159
     - 3
     - 3, 1, 1, 1
     - 5.185, 5.233, 5.376, 5.501
     - 2.618
   * - ``u_schedule.sram_a_write``
     - 4
     - 3.925
     - 3
     - 1, 1, 1, 1
     - 5.326, 5.434, 4.693, 5.394
     - 2.969
   * - ``u_schedule.sram_b_address[0]``
     - 4
     - 5.868
     - 3
     - 1, 1, 1, 1
     - 5.108, 5.163, 5.400, 5.439
     - 2.248
   * - ``u_schedule.sram_b_address[1]``
     - 4
     - 6.011
     - 3
     - 1, 1, 1, 1
     - 5.079, 5.441, 5.410, 5.486
     - 1.949
   * - ``u_schedule.sram_b_address[2]``
     - 4
     - 4.908
     - 3
     - 1, 1, 1, 1
     - 5.101, 5.423, 5.429, 5.421
     - 1.713
   * - ``u_schedule.sram_b_address[3]``
     - 4
     - 4.807
     - 3
     - 1, 1, 1, 1
     - 5.213, 5.174, 5.395, 5.428
     - 1.640
   * - ``u_schedule.sram_b_address[4]``
     - 4
     - 5.150
     - 3
     - 1, 1, 1, 1
     - 5.090, 5.208, 5.412, 5.419
     - 1.880
   * - ``u_schedule.sram_b_address[5]``
     - 4
     - 5.065
     - 3
     - 1, 1, 1, 1
     - 4.864, 5.159, 5.389, 5.253
     - 2.086
   * - ``u_schedule.sram_b_data_select[0]``
     - 7
     - 1.951
     - 0
     - 7
     - 1.951
     - 3.641
   * - ``u_schedule.sram_b_data_select[1]``
     - 7
     - 1.816
     - 0
     - 7
     - 1.841
     - 3.575
   * - ``u_schedule.sram_b_enable``
     - 4
     - 3.656
     - 3
     - 1, 1, 1, 1
     - 5.357, 5.429, 4.318, 5.160
     - 3.301
   * - ``u_schedule.sram_b_read``
     - 6
     - 5.088
     - 3
     - 3, 1, 1, 1
     - 5.384, 5.418, 4.089, 5.395
     - 2.650
   * - ``u_schedule.sram_b_write``
     - 4
     - 5.010
     - 3
     - 1, 1, 1, 1
     - 5.308, 5.432, 4.712, 5.413
     - 3.021
