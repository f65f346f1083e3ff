Register copies of bbc_tall
===========================

The clone stage of ``bbc_tall`` works as at ``bbc`` (runs/clones.rst),
with ``bbc``'s rules and thresholds, from the level's own placed timing at
7.142 ns. Slack is the placement estimate with ideal clocks, before the
clock tree.

The stage copied 61 broadcast registers of the schedule with 116 copies,
and no lane control register, whose setup slack at Q stayed over 1.0 ns
(``bbc`` in release 2.1: 69 registers, 128 copies, run relay-22). All 116 copies were
moved to their nearest reset leaf, and none needed a tie cell of its own.

.. list-table::
   :header-rows: 1

   * - registers
     - copies
     - most loads before, after
     - worst Q slack before, after (ns)
     - worst D slack of a copy (ns)
   * - ``u_schedule`` broadcast
     - 61, 116 copies
     - 8, 8
     - 2.236, 2.148
     - 1.408

The broadcast from the middle channel reaches the groups in the other
channels over the macros on Metal5. ``make LEVEL=bbc_tall equiv-final``
folds the copies into their originals (``scripts/fold_copies.py``) before
the proof against the RTL.

The table below is written by the clone stage of run sig-tall-1 (commit
91ec010; ``clones.rst`` in ``build/tall/layout``) and copied here
unchanged; tall-2 wrote the same file. Loads and slack after are given for
the original first, then for each copy.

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
     - 4.584
     - 2
     - 3, 2, 2
     - 4.217, 5.569, 5.349
     - 1.932
   * - ``u_schedule.lane01_c[1]``
     - 7
     - 4.518
     - 2
     - 3, 2, 2
     - 4.389, 5.566, 5.367
     - 1.730
   * - ``u_schedule.lane01_coef[10]``
     - 7
     - 4.883
     - 2
     - 3, 2, 2
     - 4.417, 5.238, 5.716
     - 2.148
   * - ``u_schedule.lane01_coef[11]``
     - 4
     - 4.591
     - 1
     - 2, 2
     - 4.264, 5.677
     - 2.575
   * - ``u_schedule.lane01_coef[12]``
     - 7
     - 4.339
     - 2
     - 3, 2, 2
     - 4.337, 5.342, 5.270
     - 2.494
   * - ``u_schedule.lane01_coef[13]``
     - 7
     - 4.354
     - 2
     - 3, 2, 2
     - 4.320, 5.296, 5.362
     - 2.439
   * - ``u_schedule.lane01_coef[1]``
     - 7
     - 4.873
     - 2
     - 3, 2, 2
     - 4.277, 5.424, 5.314
     - 2.133
   * - ``u_schedule.lane01_coef[2]``
     - 4
     - 4.699
     - 1
     - 2, 2
     - 3.506, 5.691
     - 1.755
   * - ``u_schedule.lane01_coef[3]``
     - 7
     - 4.794
     - 2
     - 3, 2, 2
     - 4.546, 5.387, 5.397
     - 2.904
   * - ``u_schedule.lane01_coef[4]``
     - 4
     - 4.523
     - 1
     - 2, 2
     - 3.535, 5.373
     - 1.781
   * - ``u_schedule.lane01_coef[5]``
     - 7
     - 5.002
     - 2
     - 3, 2, 2
     - 4.019, 5.302, 5.422
     - 2.401
   * - ``u_schedule.lane01_coef[6]``
     - 7
     - 4.325
     - 2
     - 3, 2, 2
     - 4.127, 5.350, 5.609
     - 2.672
   * - ``u_schedule.lane01_coef[7]``
     - 7
     - 4.406
     - 2
     - 3, 2, 2
     - 4.204, 5.372, 5.633
     - 2.823
   * - ``u_schedule.lane01_coef[8]``
     - 7
     - 4.414
     - 2
     - 3, 2, 2
     - 4.468, 5.580, 5.398
     - 2.697
   * - ``u_schedule.lane01_coef[9]``
     - 4
     - 4.654
     - 1
     - 2, 2
     - 3.502, 5.754
     - 2.233
   * - ``u_schedule.lane01_comp``
     - 7
     - 4.412
     - 2
     - 3, 2, 2
     - 4.375, 5.559, 5.399
     - 2.157
   * - ``u_schedule.lane01_first``
     - 7
     - 4.584
     - 2
     - 3, 2, 2
     - 4.286, 5.507, 5.639
     - 2.778
   * - ``u_schedule.lane01_last``
     - 7
     - 4.767
     - 2
     - 3, 2, 2
     - 4.138, 5.575, 5.636
     - 2.725
   * - ``u_schedule.lane01_op``
     - 7
     - 4.726
     - 2
     - 3, 2, 2
     - 4.292, 5.552, 5.672
     - 2.701
   * - ``u_schedule.lane01_sub``
     - 7
     - 5.080
     - 2
     - 3, 2, 2
     - 4.334, 4.695, 5.431
     - 2.298
   * - ``u_schedule.lane01_x[0]``
     - 7
     - 4.676
     - 2
     - 3, 2, 2
     - 4.311, 5.595, 5.632
     - 2.980
   * - ``u_schedule.lane01_x[1]``
     - 7
     - 4.957
     - 2
     - 3, 2, 2
     - 4.477, 5.617, 5.576
     - 2.463
   * - ``u_schedule.lane01_x[2]``
     - 7
     - 4.689
     - 2
     - 3, 2, 2
     - 4.121, 5.310, 5.525
     - 2.432
   * - ``u_schedule.lane01_y``
     - 7
     - 4.924
     - 2
     - 3, 2, 2
     - 4.508, 5.544, 5.539
     - 2.627
   * - ``u_schedule.lane2_c[0]``
     - 4
     - 5.603
     - 2
     - 2, 1, 1
     - 5.242, 6.093, 6.081
     - 3.173
   * - ``u_schedule.lane2_c[1]``
     - 4
     - 5.534
     - 2
     - 2, 1, 1
     - 4.970, 6.079, 6.082
     - 2.512
   * - ``u_schedule.lane2_coef[13]``
     - 4
     - 5.317
     - 2
     - 2, 1, 1
     - 3.766, 5.468, 5.807
     - 2.307
   * - ``u_schedule.lane2_coef[1]``
     - 4
     - 5.724
     - 2
     - 2, 1, 1
     - 5.256, 6.225, 5.957
     - 3.004
   * - ``u_schedule.lane2_coef[2]``
     - 4
     - 5.303
     - 2
     - 2, 1, 1
     - 4.653, 6.018, 5.960
     - 2.259
   * - ``u_schedule.lane2_coef[4]``
     - 4
     - 5.503
     - 2
     - 2, 1, 1
     - 4.901, 6.229, 6.107
     - 2.732
   * - ``u_schedule.lane2_coef[5]``
     - 4
     - 5.580
     - 2
     - 2, 1, 1
     - 4.975, 6.123, 6.082
     - 2.779
   * - ``u_schedule.lane2_coef[6]``
     - 4
     - 5.354
     - 2
     - 2, 1, 1
     - 4.563, 6.053, 5.988
     - 2.559
   * - ``u_schedule.lane2_coef[7]``
     - 4
     - 5.701
     - 2
     - 2, 1, 1
     - 5.230, 6.225, 6.126
     - 2.715
   * - ``u_schedule.lane2_coef[8]``
     - 4
     - 5.713
     - 2
     - 2, 1, 1
     - 5.435, 6.233, 5.921
     - 3.310
   * - ``u_schedule.lane2_comp[0]``
     - 4
     - 4.516
     - 2
     - 2, 1, 1
     - 4.353, 5.580, 5.886
     - 3.023
   * - ``u_schedule.lane2_comp[1]``
     - 4
     - 4.887
     - 2
     - 2, 1, 1
     - 4.295, 5.584, 5.682
     - 3.016
   * - ``u_schedule.lane2_first``
     - 4
     - 5.420
     - 2
     - 2, 1, 1
     - 4.569, 6.211, 5.993
     - 2.404
   * - ``u_schedule.lane2_last``
     - 4
     - 5.313
     - 2
     - 2, 1, 1
     - 5.134, 6.057, 6.006
     - 3.266
   * - ``u_schedule.lane2_op``
     - 4
     - 5.425
     - 2
     - 2, 1, 1
     - 4.831, 6.248, 5.978
     - 3.022
   * - ``u_schedule.lane2_x[0]``
     - 4
     - 5.547
     - 2
     - 2, 1, 1
     - 5.255, 5.986, 5.955
     - 3.117
   * - ``u_schedule.lane2_x[1]``
     - 4
     - 5.464
     - 2
     - 2, 1, 1
     - 4.973, 5.972, 5.954
     - 2.472
   * - ``u_schedule.lane2_y``
     - 4
     - 5.285
     - 2
     - 2, 1, 1
     - 4.485, 6.063, 5.977
     - 2.350
   * - ``u_schedule.sram_a_address[0]``
     - 3
     - 5.724
     - 2
     - 1, 1, 1
     - 5.228, 5.429, 5.461
     - 1.810
   * - ``u_schedule.sram_a_address[1]``
     - 3
     - 5.367
     - 2
     - 1, 1, 1
     - 4.925, 5.468, 5.380
     - 1.623
   * - ``u_schedule.sram_a_address[2]``
     - 3
     - 5.726
     - 2
     - 1, 1, 1
     - 5.193, 5.441, 5.160
     - 1.408
   * - ``u_schedule.sram_a_address[3]``
     - 3
     - 5.511
     - 2
     - 1, 1, 1
     - 4.863, 5.438, 5.139
     - 1.434
   * - ``u_schedule.sram_a_address[4]``
     - 3
     - 5.734
     - 2
     - 1, 1, 1
     - 5.012, 5.473, 5.153
     - 1.525
   * - ``u_schedule.sram_a_address[5]``
     - 3
     - 6.086
     - 2
     - 1, 1, 1
     - 6.056, 5.800, 5.681
     - 2.959
   * - ``u_schedule.sram_a_enable``
     - 3
     - 4.677
     - 2
     - 1, 1, 1
     - 4.990, 5.490, 5.478
     - 2.640
   * - ``u_schedule.sram_a_read``
     - 5
     - 5.166
     - 2
     - 3, 1, 1
     - 5.123, 5.468, 5.411
     - 2.731
   * - ``u_schedule.sram_a_write``
     - 3
     - 4.656
     - 2
     - 1, 1, 1
     - 5.405, 5.451, 5.446
     - 3.113
   * - ``u_schedule.sram_b_address[0]``
     - 3
     - 5.640
     - 2
     - 1, 1, 1
     - 5.261, 5.834, 5.241
     - 1.836
   * - ``u_schedule.sram_b_address[1]``
     - 3
     - 5.583
     - 2
     - 1, 1, 1
     - 4.991, 5.843, 5.477
     - 1.640
   * - ``u_schedule.sram_b_address[2]``
     - 3
     - 5.261
     - 2
     - 1, 1, 1
     - 4.557, 5.783, 5.489
     - 1.448
   * - ``u_schedule.sram_b_address[3]``
     - 3
     - 5.241
     - 2
     - 1, 1, 1
     - 5.078, 5.816, 5.201
     - 1.440
   * - ``u_schedule.sram_b_address[4]``
     - 3
     - 5.263
     - 2
     - 1, 1, 1
     - 4.566, 5.803, 5.475
     - 1.410
   * - ``u_schedule.sram_b_address[5]``
     - 3
     - 6.233
     - 2
     - 1, 1, 1
     - 5.763, 5.816, 5.750
     - 2.954
   * - ``u_schedule.sram_b_data_select[1]``
     - 8
     - 2.236
     - 0
     - 8
     - 2.148
     - 3.252
   * - ``u_schedule.sram_b_enable``
     - 3
     - 4.488
     - 2
     - 1, 1, 1
     - 4.700, 5.820, 5.136
     - 2.901
   * - ``u_schedule.sram_b_read``
     - 5
     - 4.669
     - 2
     - 3, 1, 1
     - 4.430, 5.817, 5.170
     - 2.584
   * - ``u_schedule.sram_b_write``
     - 3
     - 5.189
     - 2
     - 1, 1, 1
     - 5.147, 5.843, 5.451
     - 3.323
