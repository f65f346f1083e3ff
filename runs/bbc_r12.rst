Six-channel layout, release 1.2
===============================

These runs took ``bbc`` from the gated RTL of release 1.2 to the layout of
its release, with ``make final`` from the stage that changed, 4 to 8
threads. The flow's changes of release 1.2 were made on ``bbc8`` first
(run record "Eight-channel layout, release 1.2") and carried to ``bbc``.

Synthesis and outline
---------------------

Synthesis of the frozen RTL gives 43,610 cells, 9,852 registers and
804,743 um2 of standard cells (1,107,678 um2 with the SRAMs), against
56,264 cells, 10,232 registers and 933,650 um2 in release 1.1. The core of
300 rows of 3,776 sites (1,812.48 x 1,134.00 um) holds it at 53.9%, and the
die is 1,835.52 x 1,156.68 um (2,123,109 um2), 10% smaller than release
1.1's. The SRAM column keeps its 150 um channels and leaves bands of about
147 um above and below it. On the final placement 24 nets cross the whole
column (415 Metal5 tracks over the six macros), and the channel mouths
carry 240 to 286 nets in the west and 76 to 138 in the east of 714 tracks
each.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed cells (um2)
     - setup, flow (ns)
     - what it showed
   * - r12-bbc-1
     - bank gates, the clock tree and chain order of r12-bbc8-3
     - 1,055,373
     - +0.440
     -
   * - r12-bbc-2
     - shared tie cells
     - 1,056,507
     - +0.487
     - power 87.2 mW on the workload (sign-off power check alone, run
       ``sig6_power``)
   * - r12-bbc-3
     - lane control registers copied only under 1.0 ns of Q slack
     - 1,042,908
     - +0.642
     - first sign-off run: three checks failed, below
   * - r12-bbc-4
     - the planned reset tree; keep-out 2.5 um at the macros' pin edges
     - 1,053,187
     - +0.759
     - the tree's 1,627 cells replace 1,559 buffers and inverters that
       synthesis and the placer had put on the reset
   * - r12-bbc-5
     - one copy of a broadcast register for each filter group
     - 1,047,662
     - +0.389
     - 128 copies of 68 registers

The first sign-off run, on r12-bbc-3, failed three checks:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1215 s
           fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (866.48, 371.65) in bbc, (866.48, 785.11) in bbc
   FAIL  slack        40 of 42 items passed, 1362 s
           fail recovery/shift/slow_1p08V_125C: -0.87716 ns (at least 0), rst_core_n to g_group[0].u_group.g_mouth[1].coef[12]$_DFF_PP0_/RESET_B; 503 of 8723 endpoints miss, by 97.98 ns in all
           fail setup/shift/slow_1p08V_125C: -0.39449 ns (at least 0), rst_core_n to g_group[0].u_group.u_lane2.g_result[1].u_gate.u_gate.u_cell/GATE; 11 of 20624 endpoints miss, by 2.658 ns in all
   FAIL  rtl          4 of 6 items passed, 1511 s
           fail registers: 897 of 9753 registers' next states differ from the RTL: g_group[0].u_group.sram_a_address, ...

- The NW.b1 markers ran along the pin edges of SRAM A of group 0 and SRAM
  B of group 2, between a row's NWell, 2.10 and 2.26 um from the macro,
  and the macro's own. The keep-out north and south of the macros grew
  from 1.89 to 2.5 um, which a row needs (plan, section SRAM column).
- In shift the reset pin reaches every reset pin and, through the bank
  gates' enables, every gate within 7.0 ns. Release 1.1 met it at six
  channels with +0.181 ns through the repair's buffer chain; the gates'
  enables and the new placement took it below zero. Both levels now build
  the planned reset tree.
- The RTL comparison passed on the placed netlist and failed on every
  netlist with copies, also with release 1.1's copy rules and chain order
  (runs ``rtlchk_place``, ``rtlchk_cts``, ``rtlchk_clone`` to
  ``rtlchk_clone4``, the last with the unpaired registers listed as
  retimed). The groups hold equal registers fed from the same broadcast
  (``coef2``, ``coef``, ``x_select``), and where clusters by place let two
  groups share one copy the comparison could not tell them apart. With one
  copy per group it passed (run ``rtlchk_clone5``, 7 of 7).

Worst paths
-----------

The worst setup path of ``clk_core`` at each stage of r12-bbc-5, from the
flow's reports at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - slack (ns)
     - path
     - what was done
   * - placement (ideal clocks)
     - -0.958
     - ``g_mouth[1].comp`` to ``u_lane.sum_1[15]`` in group 2, lane 1's
       pre-add
     - setup repair of the next stage
   * - clock tree
     - +0.698
     - ``u_lane.coef_1`` to ``u_lane.product[29]`` in group 2
     - none needed
   * - final (routed, ECO)
     - +0.389
     - ``engine_h[1]`` of channel 1 to ``off_low[18]`` of sideband 3: the
       sum, square and add that the removal of ``s3_square`` put in one
       cycle
     - none needed

The pre-add of a mouth lane was the worst path at placement, as finding 16
of the design review warned; the pin, mouth and crossing registers stay,
and the repair closed it with margin. The sum path is the longer one that
the removal of ``s3_square`` made, 0.39 ns inside the period.

Clock tree
----------

211 gates, six of them channel gates. The routed registers arrive at
2.131 to 2.523 ns at slow (0.392 ns), against 1.735 ns mean and 0.278 ns
of skew in release 1.1. The plan's aim for release 1.2 is about 2.3 ns
mean and at most 0.40 ns of skew at both levels.

Reset
-----

``make reset-slack`` on r12-bbc-5, at the slow corner. In shift the ends
include the bank gates' enables, which take the reset's complement:

.. code-block:: text

   reset: place func slack 2.504 ns at g_group[0].u_group.pin2_b[29]$_DFF_PP0_/RESET_B
   reset: place shift slack 2.263 ns at g_group[0].u_group.g_mouth[1].u_centre_gate.u_gate.u_cell/GATE
   reset: cts func slack 2.497 ns at g_group[1].u_group.pin01_a[0][31]$_DFF_PP0_/RESET_B
   reset: cts shift slack 2.263 ns at g_channel[0].u_gate.u_cell/GATE
   reset: final func slack 2.927 ns at g_group[1].u_group.pin01_a[0][31]$_DFF_PP0_/RESET_B
   reset: final shift slack 2.066 ns at g_group[0].u_group.u_pin01_b_gate.u_gate.u_cell/GATE
