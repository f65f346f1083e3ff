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
run ``release-8`` rebuilt that layout byte for byte.

In release 2.0 the stage listed 69 registers, and the table at the end is
the clone stage's record of release run release-9 (commit 210adbf), which
rebuilt the release layout byte for byte; release 1.3's table stood here
from release 1.4.1 until then.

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
   * - ``u_schedule.eng_strobe``
     - 12
     - 4.311
     - 0
     - 12
     - 4.231
     - 2.726
   * - ``u_schedule.engi_select``
     - 15
     - 2.936
     - 0
     - 15
     - 2.386
     - 2.906
   * - ``u_schedule.lane01_c[0]``
     - 7
     - 4.504
     - 2
     - 3, 2, 2
     - 4.455, 5.347, 5.606
     - 2.259
   * - ``u_schedule.lane01_c[1]``
     - 7
     - 4.785
     - 2
     - 3, 2, 2
     - 4.544, 5.338, 5.612
     - 2.165
   * - ``u_schedule.lane01_coef[10]``
     - 7
     - 4.382
     - 2
     - 3, 2, 2
     - 4.185, 5.563, 5.669
     - 2.242
   * - ``u_schedule.lane01_coef[11]``
     - 7
     - 4.572
     - 2
     - 3, 2, 2
     - 4.347, 5.462, 5.605
     - 2.864
   * - ``u_schedule.lane01_coef[12]``
     - 7
     - 4.584
     - 2
     - 3, 2, 2
     - 4.519, 5.541, 5.280
     - 2.138
   * - ``u_schedule.lane01_coef[13]``
     - 7
     - 5.296
     - 2
     - 3, 2, 2
     - 4.619, 5.418, 5.520
     - 2.606
   * - ``u_schedule.lane01_coef[1]``
     - 7
     - 4.747
     - 2
     - 3, 2, 2
     - 4.182, 5.306, 5.367
     - 2.138
   * - ``u_schedule.lane01_coef[3]``
     - 7
     - 4.750
     - 2
     - 3, 2, 2
     - 4.445, 5.585, 5.464
     - 2.480
   * - ``u_schedule.lane01_coef[4]``
     - 3
     - 4.594
     - 1
     - 2, 1
     - 4.055, 5.887
     - 1.943
   * - ``u_schedule.lane01_coef[5]``
     - 7
     - 4.765
     - 2
     - 3, 2, 2
     - 4.767, 5.304, 5.391
     - 2.158
   * - ``u_schedule.lane01_coef[6]``
     - 7
     - 5.373
     - 2
     - 3, 2, 2
     - 4.436, 5.306, 5.478
     - 2.920
   * - ``u_schedule.lane01_coef[7]``
     - 7
     - 5.272
     - 2
     - 3, 2, 2
     - 4.741, 5.276, 5.515
     - 3.532
   * - ``u_schedule.lane01_coef[8]``
     - 7
     - 5.337
     - 2
     - 3, 2, 2
     - 4.343, 5.296, 5.587
     - 2.767
   * - ``u_schedule.lane01_coef[9]``
     - 3
     - 4.629
     - 1
     - 2, 1
     - 4.212, 5.881
     - 1.938
   * - ``u_schedule.lane01_comp``
     - 7
     - 4.275
     - 2
     - 3, 2, 2
     - 4.116, 5.224, 5.367
     - 2.361
   * - ``u_schedule.lane01_first``
     - 7
     - 4.216
     - 2
     - 3, 2, 2
     - 4.333, 5.394, 5.440
     - 2.614
   * - ``u_schedule.lane01_last``
     - 7
     - 4.874
     - 2
     - 3, 2, 2
     - 4.315, 5.580, 5.386
     - 3.243
   * - ``u_schedule.lane01_op``
     - 7
     - 4.593
     - 2
     - 3, 2, 2
     - 4.792, 5.463, 5.651
     - 3.558
   * - ``u_schedule.lane01_sub``
     - 7
     - 4.488
     - 2
     - 3, 2, 2
     - 4.677, 4.618, 5.442
     - 2.627
   * - ``u_schedule.lane01_x[0]``
     - 7
     - 4.531
     - 2
     - 3, 2, 2
     - 4.395, 5.394, 5.602
     - 2.901
   * - ``u_schedule.lane01_x[1]``
     - 7
     - 4.492
     - 2
     - 3, 2, 2
     - 4.450, 5.293, 5.361
     - 2.568
   * - ``u_schedule.lane01_x[2]``
     - 7
     - 4.464
     - 2
     - 3, 2, 2
     - 4.772, 5.251, 5.491
     - 2.202
   * - ``u_schedule.lane01_y``
     - 7
     - 4.444
     - 2
     - 3, 2, 2
     - 4.631, 4.668, 5.622
     - 2.709
   * - ``u_schedule.lane2_c[0]``
     - 4
     - 5.626
     - 2
     - 2, 1, 1
     - 5.553, 5.861, 5.960
     - 2.376
   * - ``u_schedule.lane2_c[1]``
     - 4
     - 5.546
     - 2
     - 2, 1, 1
     - 5.192, 5.830, 5.872
     - 2.261
   * - ``u_schedule.lane2_coef[0]``
     - 4
     - 5.218
     - 2
     - 2, 1, 1
     - 4.391, 6.127, 5.458
     - 2.486
   * - ``u_schedule.lane2_coef[10]``
     - 4
     - 5.532
     - 2
     - 2, 1, 1
     - 4.915, 6.151, 6.212
     - 2.323
   * - ``u_schedule.lane2_coef[11]``
     - 4
     - 5.248
     - 2
     - 2, 1, 1
     - 4.470, 6.183, 6.083
     - 2.603
   * - ``u_schedule.lane2_coef[12]``
     - 4
     - 5.631
     - 2
     - 2, 1, 1
     - 5.054, 6.205, 6.147
     - 2.378
   * - ``u_schedule.lane2_coef[13]``
     - 4
     - 5.565
     - 2
     - 2, 1, 1
     - 4.977, 6.163, 6.155
     - 2.326
   * - ``u_schedule.lane2_coef[1]``
     - 4
     - 5.603
     - 2
     - 2, 1, 1
     - 5.074, 6.137, 5.968
     - 1.996
   * - ``u_schedule.lane2_coef[2]``
     - 4
     - 5.203
     - 2
     - 2, 1, 1
     - 4.345, 6.144, 6.089
     - 2.461
   * - ``u_schedule.lane2_coef[3]``
     - 4
     - 5.214
     - 2
     - 2, 1, 1
     - 4.262, 6.161, 6.048
     - 2.947
   * - ``u_schedule.lane2_coef[4]``
     - 4
     - 5.237
     - 2
     - 2, 1, 1
     - 4.388, 6.201, 6.116
     - 2.478
   * - ``u_schedule.lane2_coef[5]``
     - 4
     - 5.662
     - 2
     - 2, 1, 1
     - 5.140, 6.226, 6.156
     - 2.068
   * - ``u_schedule.lane2_coef[6]``
     - 4
     - 5.207
     - 2
     - 2, 1, 1
     - 4.353, 6.150, 5.607
     - 2.484
   * - ``u_schedule.lane2_coef[7]``
     - 4
     - 5.499
     - 2
     - 2, 1, 1
     - 4.852, 6.189, 6.156
     - 2.436
   * - ``u_schedule.lane2_coef[8]``
     - 4
     - 5.321
     - 2
     - 2, 1, 1
     - 4.565, 6.151, 5.663
     - 2.850
   * - ``u_schedule.lane2_coef[9]``
     - 4
     - 5.190
     - 2
     - 2, 1, 1
     - 4.464, 6.149, 6.129
     - 2.606
   * - ``u_schedule.lane2_comp[0]``
     - 4
     - 4.995
     - 2
     - 2, 1, 1
     - 4.532, 5.521, 5.722
     - 3.399
   * - ``u_schedule.lane2_comp[1]``
     - 4
     - 4.454
     - 2
     - 2, 1, 1
     - 4.522, 5.497, 5.958
     - 3.393
   * - ``u_schedule.lane2_first``
     - 4
     - 5.473
     - 2
     - 2, 1, 1
     - 4.930, 5.644, 5.927
     - 2.362
   * - ``u_schedule.lane2_last``
     - 4
     - 5.467
     - 2
     - 2, 1, 1
     - 5.007, 6.214, 6.114
     - 3.398
   * - ``u_schedule.lane2_op``
     - 4
     - 5.458
     - 2
     - 2, 1, 1
     - 5.044, 6.036, 6.248
     - 3.132
   * - ``u_schedule.lane2_x[0]``
     - 4
     - 5.558
     - 2
     - 2, 1, 1
     - 5.285, 5.709, 5.924
     - 2.286
   * - ``u_schedule.lane2_x[1]``
     - 4
     - 5.558
     - 2
     - 2, 1, 1
     - 5.106, 5.958, 5.966
     - 2.243
   * - ``u_schedule.lane2_y``
     - 4
     - 5.531
     - 2
     - 2, 1, 1
     - 5.050, 6.215, 6.124
     - 2.705
   * - ``u_schedule.ready``
     - 3
     - 2.418
     - 0
     - 3
     - 1.949
     - 6.174
   * - ``u_schedule.sram_a_address[0]``
     - 3
     - 4.986
     - 2
     - 1, 1, 1
     - 5.345, 5.196, 5.235
     - 2.022
   * - ``u_schedule.sram_a_address[1]``
     - 3
     - 4.549
     - 2
     - 1, 1, 1
     - 5.338, 5.155, 5.234
     - 1.996
   * - ``u_schedule.sram_a_address[2]``
     - 3
     - 5.379
     - 2
     - 1, 1, 1
     - 5.328, 5.213, 5.189
     - 1.786
   * - ``u_schedule.sram_a_address[3]``
     - 3
     - 5.669
     - 2
     - 1, 1, 1
     - 5.241, 5.192, 5.413
     - 1.764
   * - ``u_schedule.sram_a_address[4]``
     - 3
     - 4.475
     - 2
     - 1, 1, 1
     - 5.346, 5.244, 5.139
     - 1.778
   * - ``u_schedule.sram_a_address[5]``
     - 3
     - 5.520
     - 2
     - 1, 1, 1
     - 5.072, 5.198, 5.421
     - 2.938
   * - ``u_schedule.sram_a_enable``
     - 3
     - 4.446
     - 2
     - 1, 1, 1
     - 5.350, 5.214, 5.035
     - 2.821
   * - ``u_schedule.sram_a_read``
     - 5
     - 4.287
     - 2
     - 3, 1, 1
     - 5.366, 5.217, 5.093
     - 2.556
   * - ``u_schedule.sram_a_write``
     - 3
     - 3.134
     - 2
     - 1, 1, 1
     - 5.281, 5.238, 5.378
     - 3.231
   * - ``u_schedule.sram_b_address[0]``
     - 3
     - 6.066
     - 2
     - 1, 1, 1
     - 5.423, 5.403, 5.877
     - 2.004
   * - ``u_schedule.sram_b_address[1]``
     - 3
     - 5.541
     - 2
     - 1, 1, 1
     - 5.356, 5.421, 5.096
     - 1.626
   * - ``u_schedule.sram_b_address[2]``
     - 3
     - 4.995
     - 2
     - 1, 1, 1
     - 5.325, 5.407, 5.469
     - 1.720
   * - ``u_schedule.sram_b_address[3]``
     - 3
     - 6.009
     - 2
     - 1, 1, 1
     - 4.968, 5.410, 5.284
     - 1.408
   * - ``u_schedule.sram_b_address[4]``
     - 3
     - 6.085
     - 2
     - 1, 1, 1
     - 4.968, 5.423, 5.365
     - 2.061
   * - ``u_schedule.sram_b_address[5]``
     - 3
     - 6.017
     - 2
     - 1, 1, 1
     - 5.395, 5.201, 5.427
     - 2.934
   * - ``u_schedule.sram_b_data_select[1]``
     - 8
     - 2.267
     - 0
     - 8
     - 2.132
     - 3.578
   * - ``u_schedule.sram_b_enable``
     - 3
     - 4.208
     - 2
     - 1, 1, 1
     - 5.356, 5.467, 5.777
     - 3.427
   * - ``u_schedule.sram_b_read``
     - 5
     - 4.536
     - 2
     - 3, 1, 1
     - 5.080, 5.436, 5.368
     - 2.639
   * - ``u_schedule.sram_b_write``
     - 3
     - 4.773
     - 2
     - 1, 1, 1
     - 5.185, 5.417, 5.117
     - 3.208
