Spare cells, release 1.3
========================

Release 1.3 puts spare cell clusters into the layouts of both macros with
the RTL of release 1.2 (plan, section Spare cells and a metal revision).
This record gives what the layouts hold and what the spares cost.

The figures come from these runs and files:

- ``bbc``: ``scripts/report_spares.tcl`` on the final layout of the release
  1.3 candidate in ``build/flow``, whose DEF is identical to that of the
  sign-off run sp_bbc, and the ``spares:`` lines of its placement log
  (trial placement).
- ``bbc8``: the same report on the final layout in ``build/bbc8``, built
  with the spacing of run exp2, and its placement log. Runs sp_bbc8, exp1
  and exp2 are the experiments on the grid of ``bbc8`` below.
- Release 1.2: the targets table of the README.

Mix
---

.. list-table::
   :header-rows: 1

   * - cell
     - grid cluster
     - control cluster
     - reason
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 2
     - the design's register type (scan flop with reset)
   * - ``sg13g2_mux2_1``
     - 1
     - 3
     - write multiplexer of a new register, readback select
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 1 each
     - decode and enable terms
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - 1 each
     - a term added to an enable without a change of polarity
   * - ``sg13g2_xor2_1``
     - 1
     - 1
     - compare or conditional inversion
   * - ``sg13g2_a21oi_1``
     - 1
     - 1
     - AND-OR-invert, joins a bit into a read word or a load term
   * - ``sg13g2_inv_1``
     - 2
     - 2
     - polarity
   * - ``sg13g2_buf_4``
     - 1
     - 1
     - drives 200 um of wire
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - 1
     - hold repair
   * - ``sg13g2_antennanp``
     - 1
     - 1
     - antenna repair on a long revision net
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2 and 1
     - 3 and 1
     - the cluster's own ties, at most 8 loads each
   * - cells, area
     - 16, 206.8 um2
     - 20, 313.9 um2
     -

Both reports count exactly these cells: 44 clusters of 720 cells at
``bbc`` (48 flops, 52 multiplexers) and 59 clusters of 964 cells at
``bbc8`` (64 flops, 69 multiplexers).

Grid and regions
----------------

Every point of both grids found a place, so each level has a cluster on
every tile and its control clusters at the register file.

.. list-table::
   :header-rows: 1

   * - item
     - ``bbc``
     - ``bbc8``
   * - grid
     - 8 x 5
     - 9 x 6
   * - control clusters
     - 4
     - 5
   * - register file centroid (trial placement)
     - (1,526.5, 863.2) um, over 603 flops
     - (1,715.3, 993.3) um, over 707 flops

Clusters by region, ``bbc``:

.. list-table::
   :header-rows: 1

   * - region
     - clusters
   * - west of the SRAM column
     - 10
   * - SRAM column, bands and channels
     - 20
   * - east of the SRAM column
     - 10
   * - register file
     - 4

Clusters by region, ``bbc8``:

.. list-table::
   :header-rows: 1

   * - region
     - clusters
   * - west of the SRAM column
     - 18
   * - SRAM column, bands and channels
     - 18
   * - east of the SRAM column
     - 18
   * - register file
     - 5

At ``bbc`` the column's 20 clusters stand 8 in the bands above and below
the column and 4 in each of the three channels. At ``bbc8`` all 18 stand in the channels, 6 in each of the channels
of groups 0 and 3, where the grid rows fall on the macros, and 3 in each of
the other two. The moved points there are at least 150 um apart.

Area
----

.. list-table::
   :header-rows: 1

   * - item
     - ``bbc``
     - ``bbc8``
   * - spare cell area
     - 9,529 um2
     - 12,739 um2
   * - share of the ``cell_area_um2`` goal
     - 0.90% of 1,063,060 um2
     - 0.92% of 1,389,519 um2
   * - share of release 1.2's room under the goal
     - 62% of 15,398 um2
     - 66% of 19,355 um2
   * - ``cell_area_um2`` in sign-off
     - 1,058,176 um2 (sp_bbc, and the record run on ``build/flow``)
     - 1,385,347 um2 (the record run on ``build/bbc8``)
   * - room left under the goal
     - 4,884 um2
     - 4,172 um2

At ``bbc`` the placed cell area grew by 10,514 um2 from release 1.2's
1,047,662 um2. The spares are 9,529 um2 of it, and the new placement's
repair, hold cells and copies the other 985 um2. At ``bbc8`` it grew by
15,183 um2 from 1,370,164 um2, of which the spares are 12,739 um2.

Reach and power
---------------

The farthest register from a cluster centre (Manhattan, spare flops not
counted):

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - farthest
     - register
   * - ``bbc``
     - 9,979
     - 224.6 um
     - ``u_regs.select_threshold[1]``
   * - ``bbc8``
     - 13,057
     - 260.6 um
     - ``g_group[3].u_group.g_mouth[1].u_lane.g_accumulator[1].accumulator[9]``

At ``bbc8`` the farthest register is 10.6 um beyond the plan's aim of about
250 um.

The spares' power at the typical corner is an estimate from the report,
with the clock running and the tied inputs still, and no activity from the
workload. The internal power is that of the spare flops' clock pins. The
report's total also holds switching power, which its line does not name
(the total less the other two).

.. list-table::
   :header-rows: 1

   * - level
     - internal
     - leakage
     - total (estimate)
   * - ``bbc``
     - 0.4658 mW
     - 0.00013 mW
     - 0.5313 mW
   * - ``bbc8``
     - 0.6333 mW
     - 0.00017 mW
     - 0.7202 mW

At ``bbc`` this is 0.63% of the 84.48 mW that sign-off gives for the whole
block on the workload in sp_bbc, also a typical-corner estimate.

Trial placement
---------------

The trial global placement is timing driven with ideal clocks and before
any repair. Its ten worst setup paths into register data pins set the
keep-outs, each a box 20 um larger than the cells of one path. At ``bbc``
they are lane 1's pre-add at the mouths of groups 2 and 0, the worst path
of the placement stage in release 1.2 too:

.. code-block:: text

   spares: keep-out 716 864 985 1056 um around the path to g_group[2].u_group.g_mouth[1].u_lane.sum_1[15]$_DFF_P_/D (slack -1.213 ns)
   spares: keep-out 742 864 985 1060 um around the path to g_group[2].u_group.g_mouth[1].u_lane.sum_1[9]$_DFF_P_/D (slack -0.151 ns)
   spares: keep-out 731 106 1004 286 um around the path to g_group[0].u_group.g_mouth[1].u_lane.sum_1[16]$_DFF_P_/D (slack -0.092 ns)

At ``bbc8`` every path of the trial meets setup, and the ten worst end at
the SRAM pin registers of macro A of group 3 and macro B of group 0:

.. code-block:: text

   spares: keep-out 574 1177 1026 1294 um around the path to g_group[3].u_group.pin01_a[1][0]$_DFF_PP0_/D (slack 0.598 ns)
   spares: keep-out 574 28 1082 81 um around the path to g_group[0].u_group.pin01_b[1][6]$_DFF_PP0_/D (slack 0.669 ns)

.. list-table::
   :header-rows: 1

   * - level
     - paths
     - slack at the trial
     - boxes (x0 y0 x1 y1, um)
   * - ``bbc``
     - 8 into ``sum_1[9]`` to ``sum_1[16]`` of group 2, mouth 1
     - -1.213 to -0.151 ns
     - within 713 864 985 1060
   * - ``bbc``
     - 2 into ``sum_1[14]`` and ``sum_1[16]`` of group 0, mouth 1
     - -0.092 and -0.076 ns
     - within 731 106 1004 286
   * - ``bbc8``
     - 6 into ``pin01_a`` and ``pin2_a`` of group 3
     - +0.598 to +0.654 ns
     - within 574 1177 1074 1294
   * - ``bbc8``
     - 4 into ``pin01_b`` and ``pin2_b`` of group 0
     - +0.618 and +0.669 ns
     - within 574 26 1082 81

At ``bbc`` two points of the fourth grid column (x = 795.6 um) moved off
these boxes, to y = 92.6 and 1,075.4 um.

Grid of ``bbc8``
----------------

The first layout of ``bbc8`` with spares, run sp_bbc8, let the grid points
move freely. Two grid rows fell on the macros of groups 0 and 3 and
their points moved into the same channels, six clusters close together in
each. The gated trees of the pin registers there grew longer, and the
sign-off run of sp_bbc8 gave a clock skew of 0.636 ns, against 0.435 ns
in release 1.2, and a hold slack of 0.062 ns at fast (0.081 ns in release
1.2). Two ways out were tried.

.. list-table::
   :header-rows: 1

   * - run
     - clusters
     - register skew, slow
     - farthest register
     - result
   * - sp_bbc8
     - moved points anywhere within half a tile, in the channels
     - 0.560 ns
     - 263.7 um
     - rejected (skew)
   * - exp1
     - no clusters in the channels
     - 0.361 ns
     - 529.2 um
     - rejected (reach)
   * - exp2
     - moved points at least 150 um apart
     - 0.380 ns
     - 260.6 um
     - taken

The register skew is the spread of the arrivals at the register clock pins
by ``scripts/report_clocks.tcl`` at the slow corner. Keeping the clusters
out of the channels gave the lowest skew but left some registers more than
twice the aim from a cluster. With the 150 um spacing the channels of
groups 0 and 3 still hold six clusters each, spread along the channel. It
kept the reach and brought the skew to 0.380 ns, and exp2 ended with
+0.613 ns of setup slack at the flow's final timing. The layout in
``build/bbc8`` has the spacing of exp2 and the same farthest register.

Release 1.2 to 1.3 at ``bbc``
-----------------------------

Sign-off of run sp_bbc passed 29 checks, the goals included. Its record
check failed because the run was made without ``--record``, so the
figures table has no row for it, and the run reads SIGNOFF FAIL for that
reason alone:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sp_bbc: run once with --record, and commit it
   SIGNOFF FAIL sp_bbc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 candidate (sp_bbc)
   * - setup slack, func, slow
     - +0.298 ns
     - +0.528 ns
   * - hold slack, fast
     - +0.079 ns
     - +0.091 ns
   * - clock skew at the registers, slow
     - 0.416 ns
     - 0.394 ns
   * - workload power, typical estimate
     - 85.28 mW
     - 84.48 mW
   * - static IR drop, worst rail
     - 0.148%
     - 0.147%
   * - ``cell_area_um2`` (goal 1,063,060 um2)
     - 1,047,662 um2
     - 1,058,176 um2

Setup, hold, skew and power came out better than in release 1.2. The
placement is new, so these changes cannot be put down to the spares, whose
own power is the estimate above.

Not done or not checked
-----------------------

- The sign-off figures of ``bbc8`` with the spacing are not in this record
  yet, so neither is its room under the area goal.
- Sign-off of sp_bbc was not recorded, so it does not count as a pass; a
  run with ``--record`` on the same layout is needed.
- The project's own checks (scan shift, four-state outputs, TopMetal2, the
  clock report, the pin comparison) were not run on sp_bbc or on the
  ``bbc8`` layout. The release runs (``make release``, ``make LEVEL=bbc8
  release``) run them.
- The spares' power comes from the report's default activity, not from
  the workload, and the switching part of its total is not split out.
- Whether every spare can be used was not tried beyond the metal revision
  of ``bbc``, which has its own record.

The 160 MHz grade (release 1.4)
-------------------------------

``bbc_160mhz`` takes the spare cells by the rules of release 1.3, with the
configuration of ``bbc``: the trial placement before global placement runs
at 6.25 ns, so its ten worst setup paths, which set the keep-outs, are
those of the grade (lane 1's pre-adds of group 2, -2.57 to -2.44 ns before
any repair; placement log of run g160-t7). ``scripts/report_spares.tcl``
on the grade's final layout in ``build/g160`` (trial 7, the layout of run
g160-sig):

.. list-table::
   :header-rows: 1

   * - figure
     - ``bbc`` release 1.3
     - ``bbc_160mhz`` release 1.4
   * - clusters (grid, control)
     - 44 (40, 4)
     - 44 (40, 4)
   * - cells, area
     - 720, 9,529 um2
     - 720, 9,529 um2
   * - clusters west of, in, east of the SRAM column, at the register file
     - 10, 20, 10, 4
     - 10, 20, 10, 4
   * - register farthest from a cluster centre
     - 225 um
     - 224.6 um (``u_sideband_west.g_channel[1].g_sideband[0].snapshot_on[3]``)
   * - power of the spares, typical corner (estimate): internal, total
     - 0.4658 mW, 0.5313 mW
     - 0.5462 mW, 0.6207 mW

The internal power is that of the spare flops' clock pins, and it rises
with the clock (0.4658 x 7.142 / 6.25 = 0.532 mW, estimate). The total is
0.65% of the 95.81 mW that sign-off gives for the grade on the workload in
g160-sig.
