Register copies
===============

The clone stage runs after the setup repair that follows global
placement. It copies the schedule's broadcast registers whose loads spread
over more than 250 um, and the lane control registers with 24 loads or
more whose setup slack at Q is under 1.0 ns. It walks each register's
buffer and inverter tree down to the loads that see its own value, takes
the tree out, and cuts the loads into clusters: one for each filter group
that a broadcast register reaches, or by place (k-means, at most 12 loads
and 250 um of spread a cluster) for a lane control register. The cluster
nearest the original stays with it, and every other cluster gets a copy
at its centre. A copy takes the original's D, clock, reset and scan
enable, so it holds the same value in functional mode, and it is named
like a copy of synthesis (``q[3]_copy1`` for ``q[3]``). A copy's reset pin
joins the nearest leaf of the planned reset tree. The stage then stitches
the scan chains again with every copy right after its original, and the
design-rule and setup repairs build the trees again.

Release 1.2 changed two rules. Clusters by place had let two filter groups
share a copy, and the sign-off's RTL comparison could then not tell the
groups' equal registers apart, so a broadcast register now gets one copy
for each group. The lane control registers had 1.0 ns or more of slack in
every copy of release 1.1, and now stay single where their slack allows.

In release 1.2 (run r12-bbc-5 in runs/bbc_r12.rst) the stage copied 68
broadcast registers with 128 copies and no lane control register, against
120 registers and 239 copies in release 1.1. With the bank gates the
broadcast registers drive a few gate enables in place of hundreds of hold
multiplexers, so no register had more than 8 loads before copying.
Slack is the placement estimate with ideal clocks, before the clock tree.

.. list-table::
   :header-rows: 1

   * - registers
     - copies
     - most loads before, after
     - worst Q slack before, after (ns)
     - worst D slack of a copy (ns)
   * - ``u_schedule`` broadcast
     - 68, 128 copies
     - 8, 8
     - 1.612, 1.828
     - 1.477

No copied register was near the critical paths, so the copies shorten the
wires into the groups rather than gain worst slack. The worst Q slack of a
register and its copies came out lower than the original's in 45 of the 68
rows, because the setup repair after copying sizes the new trees only as
far as its target needs.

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
The folded netlist is then proved equal to the RTL. In release 1.0, 261
copies were folded and the check passed (exit 0, 20 seconds). The fold script
stopped with ``pin D differs`` on a copy of the netlist in which one copy's
D pin had been moved to ``clk_core``, and with 261 differences of the form
``pin SCD comes from ...`` on that run's own netlist, whose copies still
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
   * - ``u_schedule.lane01_c[0]``
     - 7
     - 4.497
     - 2
     - 3, 2, 2
     - 4.380, 5.575, 5.530
     - 2.116
   * - ``u_schedule.lane01_c[1]``
     - 7
     - 4.397
     - 2
     - 3, 2, 2
     - 4.391, 5.578, 5.520
     - 2.086
   * - ``u_schedule.lane01_coef[0]``
     - 7
     - 4.358
     - 2
     - 3, 2, 2
     - 5.313, 5.209, 5.324
     - 2.655
   * - ``u_schedule.lane01_coef[10]``
     - 7
     - 5.090
     - 2
     - 3, 2, 2
     - 4.986, 5.617, 5.571
     - 2.125
   * - ``u_schedule.lane01_coef[11]``
     - 7
     - 4.496
     - 2
     - 3, 2, 2
     - 4.457, 5.231, 5.450
     - 2.811
   * - ``u_schedule.lane01_coef[12]``
     - 7
     - 4.533
     - 2
     - 3, 2, 2
     - 4.466, 5.240, 5.348
     - 2.856
   * - ``u_schedule.lane01_coef[13]``
     - 7
     - 4.532
     - 2
     - 3, 2, 2
     - 4.186, 5.216, 5.341
     - 2.414
   * - ``u_schedule.lane01_coef[3]``
     - 7
     - 4.880
     - 2
     - 3, 2, 2
     - 4.681, 5.314, 5.567
     - 3.078
   * - ``u_schedule.lane01_coef[4]``
     - 2
     - 4.045
     - 0
     - 2
     - 4.434
     - 4.037
   * - ``u_schedule.lane01_coef[5]``
     - 7
     - 5.277
     - 2
     - 3, 2, 2
     - 4.087, 5.292, 5.290
     - 2.625
   * - ``u_schedule.lane01_coef[6]``
     - 7
     - 4.901
     - 2
     - 3, 2, 2
     - 5.304, 5.275, 5.615
     - 3.019
   * - ``u_schedule.lane01_coef[7]``
     - 7
     - 4.970
     - 2
     - 3, 2, 2
     - 4.058, 5.266, 5.573
     - 2.814
   * - ``u_schedule.lane01_coef[8]``
     - 7
     - 4.592
     - 2
     - 3, 2, 2
     - 5.359, 5.296, 5.579
     - 2.820
   * - ``u_schedule.lane01_coef[9]``
     - 7
     - 4.458
     - 2
     - 3, 2, 2
     - 5.139, 5.624, 5.595
     - 2.848
   * - ``u_schedule.lane01_comp``
     - 7
     - 4.736
     - 2
     - 3, 2, 2
     - 4.376, 5.518, 5.539
     - 2.813
   * - ``u_schedule.lane01_first``
     - 7
     - 4.468
     - 2
     - 3, 2, 2
     - 5.006, 5.345, 5.610
     - 2.790
   * - ``u_schedule.lane01_last``
     - 7
     - 4.671
     - 2
     - 3, 2, 2
     - 4.398, 5.372, 6.058
     - 2.561
   * - ``u_schedule.lane01_op``
     - 7
     - 5.245
     - 2
     - 3, 2, 2
     - 4.607, 5.687, 5.578
     - 3.115
   * - ``u_schedule.lane01_sub``
     - 7
     - 4.609
     - 2
     - 3, 2, 2
     - 4.734, 5.384, 6.108
     - 2.874
   * - ``u_schedule.lane01_x[0]``
     - 7
     - 4.670
     - 2
     - 3, 2, 2
     - 4.411, 5.467, 5.509
     - 3.055
   * - ``u_schedule.lane01_x[1]``
     - 7
     - 4.572
     - 2
     - 3, 2, 2
     - 4.429, 5.466, 5.509
     - 2.594
   * - ``u_schedule.lane01_x[2]``
     - 7
     - 4.716
     - 2
     - 3, 2, 2
     - 4.303, 5.346, 5.722
     - 2.712
   * - ``u_schedule.lane01_y``
     - 7
     - 4.746
     - 2
     - 3, 2, 2
     - 4.370, 5.355, 5.709
     - 2.149
   * - ``u_schedule.lane2_c[0]``
     - 4
     - 5.519
     - 2
     - 2, 1, 1
     - 5.113, 6.074, 6.158
     - 4.726
   * - ``u_schedule.lane2_c[1]``
     - 4
     - 5.505
     - 2
     - 2, 1, 1
     - 4.515, 6.072, 6.142
     - 2.075
   * - ``u_schedule.lane2_coef[0]``
     - 4
     - 5.360
     - 2
     - 2, 1, 1
     - 4.499, 5.848, 6.170
     - 2.394
   * - ``u_schedule.lane2_coef[10]``
     - 4
     - 5.359
     - 2
     - 2, 1, 1
     - 4.469, 5.801, 6.034
     - 2.495
   * - ``u_schedule.lane2_coef[11]``
     - 4
     - 5.285
     - 2
     - 2, 1, 1
     - 4.697, 5.823, 6.026
     - 2.750
   * - ``u_schedule.lane2_coef[12]``
     - 4
     - 5.318
     - 2
     - 2, 1, 1
     - 3.869, 5.771, 6.030
     - 2.430
   * - ``u_schedule.lane2_coef[13]``
     - 4
     - 5.348
     - 2
     - 2, 1, 1
     - 4.014, 5.911, 6.235
     - 2.493
   * - ``u_schedule.lane2_coef[1]``
     - 4
     - 5.385
     - 2
     - 2, 1, 1
     - 4.515, 5.874, 5.995
     - 2.377
   * - ``u_schedule.lane2_coef[2]``
     - 4
     - 5.266
     - 2
     - 2, 1, 1
     - 4.634, 5.869, 6.177
     - 2.439
   * - ``u_schedule.lane2_coef[3]``
     - 4
     - 5.381
     - 2
     - 2, 1, 1
     - 4.767, 5.824, 6.156
     - 2.240
   * - ``u_schedule.lane2_coef[4]``
     - 4
     - 5.378
     - 2
     - 2, 1, 1
     - 4.805, 5.880, 5.954
     - 2.408
   * - ``u_schedule.lane2_coef[5]``
     - 4
     - 5.379
     - 2
     - 2, 1, 1
     - 4.051, 5.859, 6.144
     - 2.408
   * - ``u_schedule.lane2_coef[6]``
     - 4
     - 5.216
     - 2
     - 2, 1, 1
     - 4.342, 5.820, 5.999
     - 2.372
   * - ``u_schedule.lane2_coef[7]``
     - 4
     - 5.532
     - 2
     - 2, 1, 1
     - 5.226, 6.201, 6.144
     - 2.429
   * - ``u_schedule.lane2_coef[8]``
     - 4
     - 5.335
     - 2
     - 2, 1, 1
     - 4.773, 5.844, 5.998
     - 3.049
   * - ``u_schedule.lane2_coef[9]``
     - 4
     - 5.255
     - 2
     - 2, 1, 1
     - 4.658, 5.824, 5.987
     - 2.551
   * - ``u_schedule.lane2_comp[0]``
     - 4
     - 5.258
     - 2
     - 2, 1, 1
     - 4.691, 5.564, 6.072
     - 2.945
   * - ``u_schedule.lane2_comp[1]``
     - 4
     - 4.810
     - 2
     - 2, 1, 1
     - 4.749, 5.609, 5.726
     - 3.000
   * - ``u_schedule.lane2_first``
     - 4
     - 5.446
     - 2
     - 2, 1, 1
     - 4.076, 6.133, 6.131
     - 1.896
   * - ``u_schedule.lane2_last``
     - 4
     - 5.600
     - 2
     - 2, 1, 1
     - 5.161, 6.104, 6.170
     - 2.590
   * - ``u_schedule.lane2_op``
     - 4
     - 5.277
     - 2
     - 2, 1, 1
     - 4.499, 6.006, 6.203
     - 2.348
   * - ``u_schedule.lane2_x[0]``
     - 4
     - 5.466
     - 2
     - 2, 1, 1
     - 4.992, 5.616, 5.935
     - 4.541
   * - ``u_schedule.lane2_x[1]``
     - 4
     - 5.470
     - 2
     - 2, 1, 1
     - 4.868, 6.005, 6.138
     - 2.281
   * - ``u_schedule.lane2_y``
     - 4
     - 5.356
     - 2
     - 2, 1, 1
     - 4.729, 6.104, 6.097
     - 2.649
   * - ``u_schedule.sram_a_address[0]``
     - 3
     - 5.343
     - 2
     - 1, 1, 1
     - 5.342, 5.214, 5.250
     - 2.071
   * - ``u_schedule.sram_a_address[1]``
     - 3
     - 4.905
     - 2
     - 1, 1, 1
     - 5.099, 5.194, 5.353
     - 1.701
   * - ``u_schedule.sram_a_address[2]``
     - 3
     - 5.535
     - 2
     - 1, 1, 1
     - 5.066, 5.222, 5.303
     - 1.938
   * - ``u_schedule.sram_a_address[3]``
     - 3
     - 6.160
     - 2
     - 1, 1, 1
     - 5.322, 5.197, 5.184
     - 1.903
   * - ``u_schedule.sram_a_address[4]``
     - 3
     - 4.072
     - 2
     - 1, 1, 1
     - 5.278, 5.226, 5.342
     - 1.980
   * - ``u_schedule.sram_a_address[5]``
     - 3
     - 5.181
     - 2
     - 1, 1, 1
     - 5.205, 5.413, 6.126
     - 2.686
   * - ``u_schedule.sram_a_data_select[0]``
     - 2
     - 1.612
     - 0
     - 2
     - 1.828
     - 3.320
   * - ``u_schedule.sram_a_enable``
     - 3
     - 4.845
     - 2
     - 1, 1, 1
     - 5.229, 5.255, 5.224
     - 2.400
   * - ``u_schedule.sram_a_read``
     - 5
     - 4.773
     - 2
     - 3, 1, 1
     - 5.340, 5.251, 5.253
     - 2.879
   * - ``u_schedule.sram_a_write``
     - 3
     - 4.827
     - 2
     - 1, 1, 1
     - 5.362, 5.207, 5.224
     - 2.403
   * - ``u_schedule.sram_b_address[0]``
     - 3
     - 4.888
     - 2
     - 1, 1, 1
     - 5.347, 5.442, 5.079
     - 1.874
   * - ``u_schedule.sram_b_address[1]``
     - 3
     - 4.167
     - 2
     - 1, 1, 1
     - 5.033, 5.360, 5.404
     - 2.065
   * - ``u_schedule.sram_b_address[2]``
     - 3
     - 4.931
     - 2
     - 1, 1, 1
     - 4.987, 5.419, 5.363
     - 1.492
   * - ``u_schedule.sram_b_address[3]``
     - 3
     - 4.670
     - 2
     - 1, 1, 1
     - 5.005, 5.402, 5.381
     - 1.477
   * - ``u_schedule.sram_b_address[4]``
     - 3
     - 5.471
     - 2
     - 1, 1, 1
     - 5.296, 5.434, 5.765
     - 1.967
   * - ``u_schedule.sram_b_address[5]``
     - 3
     - 5.859
     - 2
     - 1, 1, 1
     - 5.215, 5.405, 6.133
     - 2.680
   * - ``u_schedule.sram_b_data_select[0]``
     - 8
     - 1.861
     - 0
     - 8
     - 2.222
     - 3.620
   * - ``u_schedule.sram_b_data_select[1]``
     - 7
     - 1.709
     - 0
     - 7
     - 1.957
     - 3.432
   * - ``u_schedule.sram_b_enable``
     - 3
     - 4.967
     - 2
     - 1, 1, 1
     - 5.086, 5.373, 5.376
     - 2.469
   * - ``u_schedule.sram_b_read``
     - 5
     - 4.720
     - 2
     - 3, 1, 1
     - 5.219, 5.425, 5.034
     - 2.903
   * - ``u_schedule.sram_b_write``
     - 3
     - 4.103
     - 2
     - 1, 1, 1
     - 5.221, 5.450, 5.485
     - 2.655
