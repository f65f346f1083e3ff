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

In release 1.3 the stage listed 67 broadcast registers and gave 64 of them
127 copies; no lane control register was copied. Release 1.4.1's release
run ``release-8`` rebuilt that layout byte for byte, and the table at the
end is its clone stage's record (until release 1.4.1 this file held release
1.2's table).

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
   * - ``u_schedule.clear_count[6]``
     - 27
     - 3.359
     - 0
     - 27
     - 3.480
     - 4.252
   * - ``u_schedule.lane01_c[0]``
     - 7
     - 4.523
     - 2
     - 3, 2, 2
     - 4.489, 5.601, 5.557
     - 2.270
   * - ``u_schedule.lane01_c[1]``
     - 7
     - 4.495
     - 2
     - 3, 2, 2
     - 4.577, 5.566, 5.533
     - 2.428
   * - ``u_schedule.lane01_coef[0]``
     - 7
     - 4.932
     - 2
     - 3, 2, 2
     - 4.933, 5.215, 5.559
     - 2.643
   * - ``u_schedule.lane01_coef[10]``
     - 7
     - 4.611
     - 2
     - 3, 2, 2
     - 4.739, 5.228, 5.289
     - 2.613
   * - ``u_schedule.lane01_coef[11]``
     - 7
     - 4.747
     - 2
     - 3, 2, 2
     - 5.324, 5.259, 5.391
     - 2.514
   * - ``u_schedule.lane01_coef[12]``
     - 7
     - 4.831
     - 2
     - 3, 2, 2
     - 4.749, 5.242, 5.361
     - 2.900
   * - ``u_schedule.lane01_coef[13]``
     - 7
     - 4.605
     - 2
     - 3, 2, 2
     - 5.370, 5.234, 5.465
     - 2.939
   * - ``u_schedule.lane01_coef[3]``
     - 7
     - 4.627
     - 2
     - 3, 2, 2
     - 4.709, 5.406, 5.554
     - 3.299
   * - ``u_schedule.lane01_coef[5]``
     - 7
     - 5.371
     - 2
     - 3, 2, 2
     - 5.299, 5.278, 5.288
     - 3.077
   * - ``u_schedule.lane01_coef[6]``
     - 7
     - 4.977
     - 2
     - 3, 2, 2
     - 5.331, 5.254, 5.547
     - 3.131
   * - ``u_schedule.lane01_coef[7]``
     - 7
     - 4.952
     - 2
     - 3, 2, 2
     - 4.079, 5.269, 5.587
     - 2.973
   * - ``u_schedule.lane01_coef[8]``
     - 7
     - 4.506
     - 2
     - 3, 2, 2
     - 4.390, 5.218, 5.525
     - 2.457
   * - ``u_schedule.lane01_coef[9]``
     - 7
     - 4.463
     - 2
     - 3, 2, 2
     - 5.146, 5.249, 5.525
     - 2.915
   * - ``u_schedule.lane01_comp``
     - 7
     - 5.282
     - 2
     - 3, 2, 2
     - 5.118, 5.543, 5.516
     - 2.938
   * - ``u_schedule.lane01_first``
     - 7
     - 4.626
     - 2
     - 3, 2, 2
     - 5.052, 5.389, 5.936
     - 2.658
   * - ``u_schedule.lane01_last``
     - 7
     - 4.780
     - 2
     - 3, 2, 2
     - 3.758, 5.442, 5.626
     - 2.594
   * - ``u_schedule.lane01_op``
     - 7
     - 4.839
     - 2
     - 3, 2, 2
     - 4.513, 5.701, 5.706
     - 2.582
   * - ``u_schedule.lane01_sub``
     - 7
     - 4.601
     - 2
     - 3, 2, 2
     - 4.830, 5.536, 6.063
     - 3.151
   * - ``u_schedule.lane01_x[0]``
     - 7
     - 4.655
     - 2
     - 3, 2, 2
     - 3.990, 4.708, 5.263
     - 2.634
   * - ``u_schedule.lane01_x[1]``
     - 7
     - 4.556
     - 2
     - 3, 2, 2
     - 4.452, 5.375, 5.435
     - 2.775
   * - ``u_schedule.lane01_x[2]``
     - 7
     - 4.718
     - 2
     - 3, 2, 2
     - 4.385, 5.294, 5.718
     - 2.682
   * - ``u_schedule.lane01_y``
     - 7
     - 4.765
     - 2
     - 3, 2, 2
     - 4.510, 5.378, 5.727
     - 2.234
   * - ``u_schedule.lane2_c[0]``
     - 4
     - 5.609
     - 2
     - 2, 1, 1
     - 5.176, 6.082, 6.139
     - 4.301
   * - ``u_schedule.lane2_c[1]``
     - 4
     - 5.498
     - 2
     - 2, 1, 1
     - 4.551, 6.093, 6.173
     - 2.186
   * - ``u_schedule.lane2_coef[0]``
     - 4
     - 5.292
     - 2
     - 2, 1, 1
     - 4.567, 5.780, 6.150
     - 3.015
   * - ``u_schedule.lane2_coef[10]``
     - 4
     - 5.436
     - 2
     - 2, 1, 1
     - 4.552, 5.790, 5.939
     - 2.460
   * - ``u_schedule.lane2_coef[11]``
     - 4
     - 5.374
     - 2
     - 2, 1, 1
     - 4.749, 5.847, 6.154
     - 2.744
   * - ``u_schedule.lane2_coef[12]``
     - 4
     - 5.301
     - 2
     - 2, 1, 1
     - 4.531, 5.833, 6.207
     - 2.552
   * - ``u_schedule.lane2_coef[13]``
     - 4
     - 5.389
     - 2
     - 2, 1, 1
     - 4.633, 5.861, 6.184
     - 2.593
   * - ``u_schedule.lane2_coef[1]``
     - 4
     - 5.417
     - 2
     - 2, 1, 1
     - 4.599, 5.859, 6.184
     - 2.701
   * - ``u_schedule.lane2_coef[2]``
     - 4
     - 5.331
     - 2
     - 2, 1, 1
     - 4.622, 5.876, 6.155
     - 2.498
   * - ``u_schedule.lane2_coef[3]``
     - 4
     - 5.336
     - 2
     - 2, 1, 1
     - 4.728, 5.792, 6.169
     - 2.452
   * - ``u_schedule.lane2_coef[4]``
     - 4
     - 5.390
     - 2
     - 2, 1, 1
     - 4.797, 5.872, 5.996
     - 2.534
   * - ``u_schedule.lane2_coef[5]``
     - 4
     - 5.416
     - 2
     - 2, 1, 1
     - 4.699, 5.890, 6.129
     - 2.654
   * - ``u_schedule.lane2_coef[6]``
     - 4
     - 5.235
     - 2
     - 2, 1, 1
     - 4.490, 5.834, 6.179
     - 2.767
   * - ``u_schedule.lane2_coef[7]``
     - 4
     - 5.618
     - 2
     - 2, 1, 1
     - 5.203, 6.154, 6.059
     - 2.473
   * - ``u_schedule.lane2_coef[8]``
     - 4
     - 5.334
     - 2
     - 2, 1, 1
     - 4.675, 5.759, 6.152
     - 2.862
   * - ``u_schedule.lane2_coef[9]``
     - 4
     - 5.263
     - 2
     - 2, 1, 1
     - 4.577, 5.785, 6.164
     - 2.374
   * - ``u_schedule.lane2_comp[0]``
     - 4
     - 5.293
     - 2
     - 2, 1, 1
     - 4.879, 5.564, 6.093
     - 2.921
   * - ``u_schedule.lane2_comp[1]``
     - 4
     - 4.781
     - 2
     - 2, 1, 1
     - 4.586, 5.590, 6.062
     - 2.672
   * - ``u_schedule.lane2_first``
     - 4
     - 5.449
     - 2
     - 2, 1, 1
     - 4.699, 6.081, 6.177
     - 2.141
   * - ``u_schedule.lane2_last``
     - 4
     - 5.598
     - 2
     - 2, 1, 1
     - 5.157, 6.146, 6.106
     - 2.711
   * - ``u_schedule.lane2_op``
     - 4
     - 5.393
     - 2
     - 2, 1, 1
     - 4.673, 6.054, 6.171
     - 2.885
   * - ``u_schedule.lane2_x[0]``
     - 4
     - 5.457
     - 2
     - 2, 1, 1
     - 5.013, 5.604, 5.955
     - 4.068
   * - ``u_schedule.lane2_x[1]``
     - 4
     - 5.502
     - 2
     - 2, 1, 1
     - 4.807, 5.694, 5.918
     - 2.225
   * - ``u_schedule.lane2_y``
     - 4
     - 5.366
     - 2
     - 2, 1, 1
     - 4.647, 6.069, 6.158
     - 2.654
   * - ``u_schedule.sram_a_address[0]``
     - 3
     - 5.557
     - 2
     - 1, 1, 1
     - 5.257, 5.204, 5.970
     - 1.288
   * - ``u_schedule.sram_a_address[1]``
     - 3
     - 5.556
     - 2
     - 1, 1, 1
     - 5.302, 5.218, 5.988
     - 1.506
   * - ``u_schedule.sram_a_address[2]``
     - 3
     - 4.963
     - 2
     - 1, 1, 1
     - 5.291, 5.216, 5.318
     - 1.311
   * - ``u_schedule.sram_a_address[3]``
     - 3
     - 4.804
     - 2
     - 1, 1, 1
     - 5.320, 5.177, 5.246
     - 1.222
   * - ``u_schedule.sram_a_address[4]``
     - 3
     - 5.478
     - 2
     - 1, 1, 1
     - 5.299, 5.231, 5.102
     - 1.497
   * - ``u_schedule.sram_a_address[5]``
     - 3
     - 5.373
     - 2
     - 1, 1, 1
     - 5.294, 5.215, 5.160
     - 2.541
   * - ``u_schedule.sram_a_enable``
     - 3
     - 3.963
     - 2
     - 1, 1, 1
     - 5.114, 5.277, 5.419
     - 2.436
   * - ``u_schedule.sram_a_read``
     - 5
     - 4.748
     - 2
     - 3, 1, 1
     - 5.277, 5.203, 5.221
     - 2.919
   * - ``u_schedule.sram_a_write``
     - 3
     - 4.834
     - 2
     - 1, 1, 1
     - 5.218, 5.170, 5.200
     - 2.258
   * - ``u_schedule.sram_b_address[0]``
     - 3
     - 4.425
     - 2
     - 1, 1, 1
     - 4.904, 5.404, 5.399
     - 1.584
   * - ``u_schedule.sram_b_address[1]``
     - 3
     - 4.915
     - 2
     - 1, 1, 1
     - 5.353, 5.385, 5.111
     - 1.499
   * - ``u_schedule.sram_b_address[2]``
     - 3
     - 4.953
     - 2
     - 1, 1, 1
     - 5.288, 5.427, 5.454
     - 1.313
   * - ``u_schedule.sram_b_address[3]``
     - 3
     - 5.272
     - 2
     - 1, 1, 1
     - 5.457, 5.409, 5.066
     - 1.256
   * - ``u_schedule.sram_b_address[4]``
     - 3
     - 5.379
     - 2
     - 1, 1, 1
     - 4.962, 5.419, 5.196
     - 1.393
   * - ``u_schedule.sram_b_address[5]``
     - 3
     - 5.698
     - 1
     - 2, 1
     - 4.925, 5.187
     - 2.536
   * - ``u_schedule.sram_b_data_select[0]``
     - 8
     - 2.024
     - 0
     - 8
     - 2.230
     - 3.635
   * - ``u_schedule.sram_b_data_select[1]``
     - 9
     - 1.832
     - 0
     - 9
     - 2.082
     - 3.690
   * - ``u_schedule.sram_b_enable``
     - 3
     - 5.045
     - 2
     - 1, 1, 1
     - 5.195, 5.403, 5.497
     - 2.298
   * - ``u_schedule.sram_b_read``
     - 5
     - 4.762
     - 2
     - 3, 1, 1
     - 5.337, 5.052, 5.091
     - 2.814
   * - ``u_schedule.sram_b_write``
     - 3
     - 3.335
     - 2
     - 1, 1, 1
     - 4.725, 5.431, 5.378
     - 2.749
