Eight-channel layout
====================

These runs took ``bbc8`` (CHANNELS = 8, four filter groups, eight SRAMs)
from its first synthesis to a layout that passes every check of the
sign-off command outside the function group. Each run is ``make LEVEL=bbc8
views picture`` with 8 threads, from the stage that changed. The
floorplan, reset tree and clock plan that came out of them are in the plan,
section Eight-channel level.

Synthesis
---------

The first synthesis at eight channels gave 73,478 cells and 8 SRAMs, with
1,218,190 um2 of cells and 13,357 registers (1,622,103 um2 with the
macros). At 54% and 1.6:1 that sized the core at 363 rows of 4,567 sites
(2,192.16 x 1,372.14 um, 53.9%), inside the die-area band of the
specification's limits. The six-channel netlist built from the same
sources, now that the top takes its name from a define, is byte for byte
that of release 1.0.

Runs
----

Runs bbc8-1 to bbc8-3 ran on scripts not yet committed, after commit
f3f824b (marked ``f3f824b+`` in the table of runs); commit 1a4ce4b holds
the scripts of bbc8-4, and commit 18bf659 those of bbc8-5.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - what it showed
   * - bbc8-1
     - one column of eight SRAMs, 150 um channels, the flow of ``bbc``
     - 55 nets cross the whole column against 553 Metal5 tracks over the
       macros; global route overflow 20 at placement, all inside the west
       halves of the channels; the reset's recovery path -1.006 ns at
       placement through 2,008 buffers that the timing-driven placer had
       put on the synchronized reset
   * - bbc8-2
     - routability-driven placement, 20% Metal3 reserve, the first reset
       tree
     - overflow 14 and then 1 at placement; the repair shrank the tree's
       cells and put buffers on every level against crosstalk, so the
       reset's shift slack was +0.375 ns after routing; after the repairs
       and the clock tree global routing overflowed by 54, 44 of them in
       the top channel 90 to 140 um inside the column's west edge
   * - bbc8-3
     - 160 um channels; the tree held until routing, repeaters on the pin
       wire, copies on their nearest leaf
     - overflow 1 (one vertical edge at an SRAM pin edge), router clean;
       the reset held +1.97 ns in shift after the clock tree, but the ECO
       rebuilt the released tree and left +1.048 ns
   * - bbc8-4
     - the tree held through every stage, leaves of 6
     - overflow 0, router and antennas clean, reset +2.532 ns (func) and
       +2.124 ns (shift) after routing; the sign-off run failed equiv,
       rtl, structure, crossings, power and ir because the tree's top cell
       and its output net shared the name ``reset_tree_top``, which Yosys
       refuses in the final netlist
   * - bbc8-5
     - the top net renamed ``reset_tree_trunk``
     - the same layout otherwise; every check outside the function group
       passes (below)

A trial of channel width ran at 4 threads from the placed design of bbc8-2
with 160 um in place of 150 um, and gave no overflow at global route and a
clean router, against 54 with 150 um. The channels carry the wires from the
64 data pins of each macro to lane 0 at the west mouth, lane 2 in the
middle and lane 1 at the east mouth, so their horizontal demand grows
towards the mouths, and eight more rows give every channel the tracks that
it lacked. Keeping 15% of Metal3 instead of 20% on the same placement gave
an overflow of 7, so the width is the fix.

The column crossings on the final placement (``scripts/column_crossings.tcl``):

.. code-block:: text

   crossings: column x 645.12 to 1429.60 um, y 117.18 to 1278.06 um, 8 macros
   crossings: 33 nets cross the column, 31 of them with pins beside it
   crossings: Metal5 over the macros 553 tracks (14 straps a macro)
   crossings: Metal3 and Metal5 in the channels and gaps 3076 tracks (646.0 um)
   crossings: Metal3 and Metal5 in the bands 1006 tracks (211.3 um)
   crossings: channel 0 (y 181.54 to 341.54 um, 761 tracks a mouth): 299 nets at the west mouth, 140 at the east
   crossings: channel 1 (y 472.26 to 632.26 um, 761 tracks a mouth): 374 nets at the west mouth, 153 at the east
   crossings: channel 2 (y 762.98 to 922.98 um, 761 tracks a mouth): 369 nets at the west mouth, 170 at the east
   crossings: channel 3 (y 1053.70 to 1213.70 um, 761 tracks a mouth): 322 nets at the west mouth, 256 at the east

Worst paths
-----------

The worst setup path of ``clk_core`` at each stage of bbc8-5, from the
flow's own reports at the slow corner (placement and repair with ideal
clocks and estimated wires, the clock tree with estimated wires, the final
stage extracted):

.. list-table::
   :header-rows: 1

   * - stage
     - slack (ns)
     - path
     - what was done
   * - placement
     - -0.533
     - ``g_mouth[1].x_select[2]`` to ``u_lane.sum_1[15]`` in group 3, the
       lane's pre-add
     - setup repair of the next stage
   * - repair
     - +0.815
     - SRAM B of group 1 to ``pin2_b[63]``, the read path
     - none needed
   * - register copies
     - +0.812
     - the same
     - none needed
   * - clock tree
     - +0.778
     - SRAM A of group 2 to ``pin2_a[62]``
     - none needed
   * - final (routed, ECO)
     - +0.544
     - ``comp2[1]`` to ``u_lane2.sum_1[15]`` in group 1, lane 2's pre-add
     - the ECO found nothing to repair

The hold repair after the clock tree left +0.100 ns with its margin, and
the final stage +0.056 ns at fast. The sign-off run reads +0.026 ns at fast
on ``write_a[33]`` into the A_DIN pin of an SRAM, which the kit's SRAM model
asks about 1 ns of hold for at slow.

Reset
-----

``make LEVEL=bbc8 reset-slack`` on bbc8-5, at the slow corner:

.. code-block:: text

   reset: place func slack 2.192 ns at g_group[3].u_group.u_lane2.result[63]$_DFFE_PP0P_/RESET_B
   reset: place shift slack 2.261 ns at g_group[3].u_group.u_lane2.result[63]$_DFFE_PP0P_/RESET_B
   reset: cts func slack 2.141 ns at g_group[0].u_group.pin01_a[1][0]$_DFFE_PP0P_/RESET_B
   reset: cts shift slack 1.801 ns at g_group[0].u_group.g_mouth[1].mouth_a[5]$_DFF_PP0_/RESET_B
   reset: final func slack 2.532 ns at g_group[0].u_group.g_mouth[1].mouth_a[5]$_DFF_PP0_/RESET_B
   reset: final shift slack 2.124 ns at g_group[0].u_group.g_mouth[1].mouth_a[5]$_DFF_PP0_/RESET_B

The sign-off run gives +2.125 ns (func, recovery) and +1.579 ns (shift,
from the pin, against the 7.0 ns bound), where ``bbc`` had +0.181 ns in
shift. The tree itself takes the signal from the bypass to a leaf in about
1.5 ns. The repair still puts chains of up to ten small buffers on some
leaf nets against crosstalk, which costs up to 2 ns there; the slack allows
it, so the leaves were left free.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - clk_core at the registers
     - aim (plan)
     - built (bbc8-5)
   * - mean arrival at slow
     - about 1.85 ns
     - 1.958 ns (sign-off)
   * - mean arrival at fast
     - about 0.80 ns
     - 0.785 ns (sign-off)
   * - skew at slow
     - 0.30 ns at most
     - 0.365 ns (sign-off); 1.784 to 2.101 ns in the flow's report
   * - SRAM clock pins at slow
     -
     - 1.800 to 1.882 ns
   * - channel clock gates at slow
     -
     - 0.835 to 1.055 ns

The tree builder balanced the registers to 0.124 ns on its own estimate
(1.911 to 2.035 ns), and routing spread them to 0.317 ns. A trial with the
skew bound at 0.15 ns in place of 0.25 ns balanced the tree to 0.101 ns,
but routing spread it to 0.306 ns again and the final setup slack fell from
+0.544 to +0.317 ns, so the bound stayed. The skew misses the plan's aim by
0.065 ns. No limit of the specification applies to it; the port skew is
0.120 ns and every setup and hold check passes.

Sign-off
--------

``signoff run signoff/bbc8.toml`` with every check but those of the
function group and the record (run ``bbc8-sig2``, on bbc8-5):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 103 s
   PASS  crossings    8 of 8 items passed, 124 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  macros       7 of 7 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  electrical   19 of 19 items passed, 173 s
   PASS  corners      12 of 12 items passed, 178 s
   PASS  slack        42 of 42 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 300 s
   PASS  exceptions   3 of 3 items passed, 300 s
   PASS  constrained  19 of 19 items passed, 300 s
   PASS  sdc          23 of 23 items passed, 300 s
   PASS  power        4 of 4 items passed, 379 s
   PASS  routing      6 of 6 items passed, 441 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  ir           2 of 2 items passed, 510 s
   PASS  rtl          7 of 7 items passed, 727 s
   PASS  drc          3 of 3 items passed, 816 s
   PASS  lvs          10 of 10 items passed, 851 s
   SIGNOFF PARTIAL bbc8 (not signed off): 24 passed

``make LEVEL=bbc8 equiv-final`` proved the routed netlist, fill cells left
out and the 337 copies folded, equal to the RTL: EQUIVALENT, exit 0, all
2,291 compare points compared, in 116 s on 2 threads. The checker's hint
ladder stopped at its budget on 31 points, and the proof closed without
them.

The layout picture of bbc8-5 (``layout_bbc8.png`` beside this record) was
drawn by ``make LEVEL=bbc8 picture`` from the merged GDS, with Metal2 to
Metal5, TopMetal1 and the SRAMs shown: the column of eight macros with its
four 160 um channels, slightly west of the centre.
