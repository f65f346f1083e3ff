Eight-channel layout, release 1.2
=================================

These runs took ``bbc8`` from the gated RTL of release 1.2 to the layout
of its release. Each is ``make LEVEL=bbc8 final`` from the stage that
changed, with 4 to 8 threads. Trials ran on copies of a stage's database
in scratch folders and changed nothing in the flow by themselves. The
floorplan, clock and reset plans that came out of them are in the plan,
sections Eight-channel level and Area and power recovery.

Synthesis and outline
---------------------

Synthesis of the frozen RTL gives 56,700 cells, 12,845 registers and
1,050,481 um2 of standard cells (1,454,394 um2 with the SRAMs), against
73,478 cells, 13,357 registers and 1,218,190 um2 in release 1.1. The core
of 344 rows of 4,332 sites (2,079.36 x 1,300.32 um) was sized at 54% from
the synthesis before the snapshot banks moved to the channel clock
(1,459,244 um2) and holds the frozen RTL's at 53.8%. The die is 2,102.40 x
1,323.00 um (2,781,475 um2), 10% smaller than release 1.1's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed cells (um2)
     - setup, flow (ns)
     - what it showed
   * - r12-bbc8-1
     - bank gates; release 1.1's flow on the new outline
     - 1,419,360
     - +0.488
     - 29,800 um2 over the goal: clock tree cells 60,935 um2 (4,989) and
       hold cells 42,248 um2 (4,089), against 39,441 and 17,491 in
       release 1.1
   * - r12-bbc8-2
     - snapshot banks on the channel clock; clock root cell ``buf_4``;
       leaf clusters up to 100 um
     - 1,402,417
     - +0.455
     - clock cells 43,658 um2; the hold cells on the snapshots' D pins
       (about 830) are gone, but 17,800 um2 sit on SCD pins
   * - r12-bbc8-3
     - scan chains keep each bank's flops together
     - 1,390,485
     - +0.171
     - hold cells 28,481 um2
   * - r12-bbc8-4
     - neighbouring tied macro pins share a tie cell
     - 1,380,428
     - +0.273
     - 1,416 of 1,634 tie cells gone
   * - r12-bbc8-5
     - lane control registers copied only under 1.0 ns of Q slack
     - 1,371,276
     - +0.492
     - 194 copies in place of 329; global routing ended at 93 tracks of
       overflow in the west halves of channels 1 and 3; the routed tree
       spread the registers over 2.434 to 2.870 ns
   * - r12-bbc8-6
     - 170 um channels, 15% of Metal3 in reserve
     - 1,370,115
     - +0.440
     - overflow 1 track, router clean, registers at 2.446 to 2.799 ns; the
       first sign-off run passed every check but the RTL comparison (1,129
       registers unpaired)
   * - r12-bbc8-7
     - reset tree set for both levels, keep-out 2.5 um at the pin edges
     - 1,370,115
     - +0.440
     - the same layout: no row of this outline came closer than 2.5 um
   * - r12-bbc8-8
     - one copy of a broadcast register for each filter group
     - 1,370,164
     - +0.359
     - 193 copies; the RTL comparison pairs every register (see the record
       of ``bbc``)

Trials on copies of a stage, with the figures that decided them:

- Clock tree from the copy stage of r12-bbc8-1: root cell ``buf_4`` in
  place of ``buf_16`` took the clock cells from 60,935 to 53,884 um2,
  clusters of 100 um in place of 60 um to 53,911, both together to 47,042.
  The root cell is put at the root of every tree behind a gate (243 of
  them had a ``buf_16``), and at 60 um the leaves behind small banks held
  3 or 4 registers.
- ``repair_timing -recover_power`` after the hold repair, at 100% and at
  50% of the paths: both saved 3,000 um2 and took the clock tree stage's
  setup slack from +0.623 to +0.163 ns. Not taken.
- Global routing of r12-bbc8-5's placement: a non-default rule on the
  clock root only, 79 tracks of overflow; 170 um channels, 2; 175 um, 7;
  170 um with 15% of Metal3 in reserve, 1.
- Leaf balancing of the routed tree of r12-bbc8-5 (the layout tool's
  repair of a standing tree, with extraction): 456 to 450 ps of skew, with
  0.03 ns of setup lost. Not taken.

Worst paths
-----------

The worst setup path of ``clk_core`` at each stage of r12-bbc8-8, from the
flow's reports at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - slack (ns)
     - path
     - what was done
   * - placement (ideal clocks)
     - -0.296
     - the core reset's synchronizer, ``u_core_reset.stage[1]``, to the
       enable of a mixer output gate, ``u_mixer_east.g_channel[0].u_mix_gate``
     - setup repair of the next stage; a gate's enable is due before its
       own clock, which is early in the tree
   * - clock tree
     - +0.578
     - ``u_lane2.sum_1[15]`` to ``u_lane2.product[29]`` in group 3, the
       multiply
     - none needed
   * - final (routed, ECO)
     - +0.359
     - ``pin2_a[49]`` to ``u_lane2.sum_1[15]`` in group 3, lane 2's
       pre-add from its SRAM pin register
     - none needed

At placement the ends that missed were eight gate enables, from -0.30 to
-0.14 ns: the mixers' output gates and the centre gates, whose enables
take the reset's complement beside their load condition. Lane 0's
pre-add from ``x_select``, the worst path of release 1.1 at placement
(-0.533 ns), was not among them.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - clk_core at the registers
     - aim (plan)
     - built (flow, r12-bbc8-8)
   * - arrival at slow, clock tree stage
     -
     - 2.55 to 2.71 ns
   * - arrival at slow, routed
     - about 2.6 ns mean
     - 2.360 to 2.733 ns
   * - skew at slow, routed
     - 0.40 ns at most
     - 0.373 ns

The tree has 281 gates at eight channels and four more levels behind the
gated banks, so it is about 0.6 ns later than release 1.1's. On
r12-bbc8-5 the tree builder balanced the registers to 0.146 ns, and routing
spread them to 0.436 ns. Per register, the routed arrival came up to
0.227 ns later than the estimate, and the late registers were those in the
channels' west halves: the pin registers of group 1 at 2.870 ns, with the
nets behind their gate at 40 to 54% more capacitance than the builder had
estimated, because their wires detour there. Those are the places where
global routing overflowed. Wider channels (r12-bbc8-6) took the spread to
0.353 ns; leaf balancing after routing gained 6 ps. The skew is over
release 1.1's plan of 0.30 ns, which the plan now sets at 0.40 ns; no limit
of the specification applies to it.

Reset
-----

``make LEVEL=bbc8 reset-slack`` on r12-bbc8-8, at the slow corner. In shift the ends
include the bank gates' enables, which take the reset's complement:

.. code-block:: text

   reset: place func slack 1.068 ns at g_group[0].u_group.pin01_a[1][23]$_DFF_PP0_/RESET_B
   reset: place shift slack 1.612 ns at g_group[3].u_group.g_mouth[1].u_centre_gate.u_gate.u_cell/GATE
   reset: cts func slack 2.327 ns at g_group[0].u_group.pin01_a[1][23]$_DFF_PP0_/RESET_B
   reset: cts shift slack 1.552 ns at g_group[0].u_group.pin01_a[1][23]$_DFF_PP0_/RESET_B
   reset: final func slack 2.030 ns at g_group[0].u_group.pin01_a[1][23]$_DFF_PP0_/RESET_B
   reset: final shift slack 1.489 ns at g_group[0].u_group.pin01_a[1][23]$_DFF_PP0_/RESET_B
