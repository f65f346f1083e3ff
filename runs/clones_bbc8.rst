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
   * - ``g_group[0].u_group.g_mouth[0].comp``
     - 28
     - 0.870
     - 2
     - 5, 10, 7
     - 1.140, 1.107, 2.416
     - 5.786
   * - ``u_schedule.clear_count[6]``
     - 18
     - 3.292
     - 0
     - 18
     - 2.427
     - 4.057
   * - ``u_schedule.lane01_c[0]``
     - 9
     - 4.626
     - 3
     - 3, 2, 2, 2
     - 4.194, 4.570, 5.536, 5.715
     - 2.391
   * - ``u_schedule.lane01_c[1]``
     - 9
     - 4.686
     - 3
     - 3, 2, 2, 2
     - 4.272, 5.398, 4.535, 5.280
     - 2.343
   * - ``u_schedule.lane01_coef[10]``
     - 5
     - 3.415
     - 2
     - 3, 1, 1
     - 4.123, 5.441, 4.562
     - 3.140
   * - ``u_schedule.lane01_coef[11]``
     - 9
     - 4.371
     - 3
     - 3, 2, 2, 2
     - 5.145, 5.224, 4.766, 5.338
     - 2.652
   * - ``u_schedule.lane01_coef[12]``
     - 9
     - 3.466
     - 3
     - 3, 2, 2, 2
     - 4.150, 5.232, 4.775, 5.351
     - 2.041
   * - ``u_schedule.lane01_coef[13]``
     - 9
     - 3.555
     - 3
     - 3, 2, 2, 2
     - 4.125, 5.258, 4.819, 5.375
     - 1.643
   * - ``u_schedule.lane01_coef[1]``
     - 5
     - 3.586
     - 2
     - 3, 1, 1
     - 4.446, 5.613, 4.743
     - 2.191
   * - ``u_schedule.lane01_coef[2]``
     - 5
     - 3.704
     - 2
     - 3, 1, 1
     - 2.961, 5.442, 4.669
     - 1.485
   * - ``u_schedule.lane01_coef[3]``
     - 9
     - 4.659
     - 3
     - 3, 2, 2, 2
     - 5.071, 5.166, 5.342, 5.335
     - 3.074
   * - ``u_schedule.lane01_coef[4]``
     - 5
     - 3.600
     - 2
     - 3, 1, 1
     - 2.906, 5.442, 5.280
     - 1.478
   * - ``u_schedule.lane01_coef[5]``
     - 9
     - 5.170
     - 3
     - 3, 2, 2, 2
     - 4.915, 5.185, 5.336, 5.403
     - 3.096
   * - ``u_schedule.lane01_coef[6]``
     - 9
     - 4.458
     - 3
     - 3, 2, 2, 2
     - 4.667, 5.202, 5.371, 5.308
     - 2.759
   * - ``u_schedule.lane01_coef[7]``
     - 9
     - 3.523
     - 3
     - 3, 2, 2, 2
     - 5.148, 5.378, 4.799, 5.314
     - 3.212
   * - ``u_schedule.lane01_coef[8]``
     - 9
     - 3.653
     - 3
     - 3, 2, 2, 2
     - 3.882, 5.210, 5.392, 5.250
     - 1.504
   * - ``u_schedule.lane01_coef[9]``
     - 9
     - 3.584
     - 3
     - 3, 2, 2, 2
     - 4.198, 5.235, 4.742, 5.349
     - 2.010
   * - ``u_schedule.lane01_comp``
     - 9
     - 5.076
     - 3
     - 3, 4, 2, 2
     - 4.554, 4.772, 5.421, 5.250
     - 2.606
   * - ``u_schedule.lane01_first``
     - 9
     - 5.040
     - 3
     - 3, 2, 2, 2
     - 4.289, 5.329, 5.342, 4.897
     - 3.054
   * - ``u_schedule.lane01_last``
     - 9
     - 4.267
     - 3
     - 3, 2, 2, 2
     - 4.684, 5.101, 5.386, 4.858
     - 2.884
   * - ``u_schedule.lane01_sub``
     - 9
     - 5.030
     - 3
     - 3, 2, 2, 2
     - 4.920, 5.414, 5.543, 4.945
     - 2.947
   * - ``u_schedule.lane01_x[0]``
     - 9
     - 5.110
     - 3
     - 3, 2, 2, 2
     - 4.662, 5.406, 4.611, 5.225
     - 2.351
   * - ``u_schedule.lane01_x[1]``
     - 9
     - 5.066
     - 3
     - 3, 2, 2, 2
     - 4.709, 5.436, 4.593, 5.222
     - 2.477
   * - ``u_schedule.lane01_x[2]``
     - 9
     - 5.121
     - 3
     - 3, 2, 2, 2
     - 4.728, 4.848, 5.368, 5.262
     - 3.041
   * - ``u_schedule.lane01_y``
     - 9
     - 4.572
     - 3
     - 3, 2, 2, 2
     - 4.069, 5.226, 4.924, 5.209
     - 2.451
   * - ``u_schedule.lane2_c[0]``
     - 5
     - 5.333
     - 3
     - 2, 1, 1, 1
     - 4.894, 5.513, 6.205, 5.859
     - 4.224
   * - ``u_schedule.lane2_c[1]``
     - 5
     - 5.271
     - 3
     - 2, 1, 1, 1
     - 4.694, 5.515, 6.204, 5.896
     - 2.053
   * - ``u_schedule.lane2_coef[0]``
     - 5
     - 4.714
     - 3
     - 2, 1, 1, 1
     - 4.249, 5.517, 6.028, 5.696
     - 2.640
   * - ``u_schedule.lane2_coef[10]``
     - 5
     - 5.114
     - 3
     - 2, 1, 1, 1
     - 4.478, 5.574, 5.969, 5.469
     - 1.745
   * - ``u_schedule.lane2_coef[11]``
     - 5
     - 4.858
     - 3
     - 2, 1, 1, 1
     - 4.584, 5.583, 6.035, 5.763
     - 2.525
   * - ``u_schedule.lane2_coef[12]``
     - 5
     - 5.254
     - 3
     - 2, 1, 1, 1
     - 4.758, 5.718, 5.945, 5.721
     - 1.878
   * - ``u_schedule.lane2_coef[13]``
     - 5
     - 5.283
     - 3
     - 2, 1, 1, 1
     - 4.813, 5.764, 5.990, 5.791
     - 1.913
   * - ``u_schedule.lane2_coef[1]``
     - 5
     - 5.136
     - 3
     - 2, 1, 1, 1
     - 4.539, 5.507, 6.089, 5.882
     - 1.827
   * - ``u_schedule.lane2_coef[2]``
     - 5
     - 5.504
     - 3
     - 2, 1, 1, 1
     - 4.499, 5.523, 6.002, 5.812
     - 2.108
   * - ``u_schedule.lane2_coef[3]``
     - 5
     - 5.084
     - 3
     - 2, 1, 1, 1
     - 4.392, 5.579, 5.963, 5.711
     - 2.837
   * - ``u_schedule.lane2_coef[4]``
     - 5
     - 4.733
     - 3
     - 2, 1, 1, 1
     - 4.549, 5.530, 5.954, 5.683
     - 2.584
   * - ``u_schedule.lane2_coef[5]``
     - 5
     - 5.487
     - 3
     - 2, 1, 1, 1
     - 4.501, 5.535, 6.020, 5.523
     - 1.804
   * - ``u_schedule.lane2_coef[6]``
     - 5
     - 4.755
     - 3
     - 2, 1, 1, 1
     - 3.634, 5.554, 5.973, 5.494
     - 1.833
   * - ``u_schedule.lane2_coef[7]``
     - 5
     - 5.203
     - 3
     - 2, 1, 1, 1
     - 4.269, 5.566, 5.977, 5.564
     - 2.613
   * - ``u_schedule.lane2_coef[8]``
     - 5
     - 5.508
     - 3
     - 2, 1, 1, 1
     - 4.867, 5.658, 5.955, 5.745
     - 2.379
   * - ``u_schedule.lane2_coef[9]``
     - 5
     - 4.919
     - 3
     - 2, 1, 1, 1
     - 4.784, 6.038, 5.375, 5.467
     - 2.774
   * - ``u_schedule.lane2_comp[0]``
     - 5
     - 4.246
     - 3
     - 2, 1, 1, 1
     - 4.300, 5.672, 4.808, 5.628
     - 2.714
   * - ``u_schedule.lane2_comp[1]``
     - 5
     - 4.614
     - 3
     - 2, 1, 1, 1
     - 4.357, 5.807, 4.886, 5.542
     - 2.622
   * - ``u_schedule.lane2_first``
     - 5
     - 5.488
     - 3
     - 2, 1, 1, 1
     - 4.479, 5.321, 6.171, 5.580
     - 1.869
   * - ``u_schedule.lane2_last``
     - 5
     - 5.097
     - 3
     - 2, 1, 1, 1
     - 4.649, 5.588, 6.112, 5.904
     - 2.473
   * - ``u_schedule.lane2_op``
     - 5
     - 4.973
     - 3
     - 2, 1, 1, 1
     - 4.169, 6.151, 5.378, 5.621
     - 2.514
   * - ``u_schedule.lane2_x[0]``
     - 5
     - 5.027
     - 3
     - 2, 1, 1, 1
     - 4.796, 5.633, 5.980, 5.778
     - 4.099
   * - ``u_schedule.lane2_x[1]``
     - 5
     - 5.238
     - 3
     - 2, 1, 1, 1
     - 4.653, 5.623, 6.070, 5.686
     - 2.050
   * - ``u_schedule.lane2_y``
     - 5
     - 5.364
     - 3
     - 2, 1, 1, 1
     - 4.960, 5.665, 6.169, 6.003
     - 3.156
   * - ``u_schedule.sram_a_address[0]``
     - 4
     - 4.644
     - 3
     - 1, 1, 1, 1
     - 5.267, 5.421, 5.419, 5.436
     - 1.306
   * - ``u_schedule.sram_a_address[1]``
     - 4
     - 5.975
     - 3
     - 1, 1, 1, 1
     - 5.299, 5.395, 4.680, 5.212
     - 1.705
   * - ``u_schedule.sram_a_address[2]``
     - 4
     - 5.323
     - 3
     - 1, 1, 1, 1
     - 5.000, 5.212, 5.392, 5.342
     - 1.495
   * - ``u_schedule.sram_a_address[3]``
     - 4
     - 5.926
     - 3
     - 1, 1, 1, 1
     - 5.047, 5.335, 5.400, 5.321
     - 1.294
   * - ``u_schedule.sram_a_address[4]``
     - 4
     - 5.979
     - 3
     - 1, 1, 1, 1
     - 4.975, 5.206, 5.420, 5.378
     - 1.450
   * - ``u_schedule.sram_a_address[5]``
     - 4
     - 3.899
     - 3
     - 1, 1, 1, 1
     - 5.193, 5.170, 5.372, 5.386
     - 2.543
   * - ``u_schedule.sram_a_data_select[1]``
     - 8
     - 1.513
     - 0
     - 8
     - 1.440
     - 3.164
   * - ``u_schedule.sram_a_enable``
     - 4
     - 4.962
     - 3
     - 1, 1, 1, 1
     - 5.303, 5.451, 4.662, 5.165
     - 2.676
   * - ``u_schedule.sram_a_read``
     - 6
     - 4.432
     - 3
     - 3, 1, 1, 1
     - 5.033, 5.188, 5.433, 5.455
     - 2.613
   * - ``u_schedule.sram_a_write``
     - 4
     - 3.395
     - 3
     - 1, 1, 1, 1
     - 4.954, 4.700, 5.389, 5.439
     - 3.085
   * - ``u_schedule.sram_b_address[0]``
     - 4
     - 5.909
     - 3
     - 1, 1, 1, 1
     - 5.235, 5.024, 5.396, 5.454
     - 1.576
   * - ``u_schedule.sram_b_address[1]``
     - 4
     - 5.965
     - 3
     - 1, 1, 1, 1
     - 5.335, 5.429, 4.680, 5.466
     - 1.649
   * - ``u_schedule.sram_b_address[2]``
     - 4
     - 5.390
     - 3
     - 1, 1, 1, 1
     - 5.263, 5.403, 5.172, 5.293
     - 1.488
   * - ``u_schedule.sram_b_address[3]``
     - 4
     - 5.875
     - 3
     - 1, 1, 1, 1
     - 5.275, 5.389, 4.618, 5.289
     - 1.452
   * - ``u_schedule.sram_b_address[4]``
     - 4
     - 5.954
     - 3
     - 1, 1, 1, 1
     - 5.286, 5.412, 5.200, 5.145
     - 1.449
   * - ``u_schedule.sram_b_address[5]``
     - 4
     - 5.300
     - 3
     - 1, 1, 1, 1
     - 5.274, 4.941, 5.391, 5.745
     - 2.540
   * - ``u_schedule.sram_b_enable``
     - 4
     - 3.605
     - 3
     - 1, 1, 1, 1
     - 4.958, 5.460, 5.230, 5.453
     - 3.190
   * - ``u_schedule.sram_b_read``
     - 6
     - 4.711
     - 3
     - 3, 1, 1, 1
     - 5.283, 5.427, 4.965, 5.264
     - 2.943
   * - ``u_schedule.sram_b_write``
     - 4
     - 2.974
     - 3
     - 1, 1, 1, 1
     - 4.919, 5.429, 5.203, 5.273
     - 1.762
