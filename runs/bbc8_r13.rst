Eight-channel layout, release 1.3
=================================

Release 1.3 rebuilds ``bbc8`` from the RTL, synthesis and outline of
release 1.2 with 59 spare cell clusters (record "Spare cells, release
1.3"). Synthesis is unchanged: 56,692 cells, 12,845 registers. The flow
ran with 4 threads. Three layouts were made: sp_bbc8 with the first grid,
exp1 with no clusters in the channels and exp2 with moved grid points
150 um apart, which is the released one (``build/bbc8`` has exp2's DEF and
database byte for byte).

The first grid
--------------

sp_bbc8 passed sign-off (29 checks, all but the record, which had no row
for it) with setup +0.469 ns and hold +0.062 ns, but the clock skew at the
registers rose to 0.636 ns in sign-off (0.435 ns in release 1.2), 0.560 ns
at the register clock pins by ``scripts/report_clocks.tcl`` at slow. The
latest pins were the pin registers of group 3's A macro, 2.876 ns after the
source, at the end of their bank gate's tree::

    8.605 ^ clkbuf_leaf_9_clk_core/X (sg13g2_buf_2)
    8.761 ^ g_group[3].u_group.u_pin01_a_gate.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
    9.105 ^ clkbuf_0__000788_/X (sg13g2_buf_4)
    9.496 ^ clkbuf_2_3__f__000788_/X (sg13g2_buf_4)
    9.719 ^ clkbuf_leaf_24__000788_/X (sg13g2_buf_4)

The earliest was a spare flop at 2.316 ns. Two rows of grid points had
fallen on the macros of groups 0 and 3 and moved into those channels, six
clusters in each. Without clusters in the channels (exp1) the register skew
was 0.361 ns, but a register in the middle of a channel was 529 um from the
nearest cluster. With moved points at least 150 um from the clusters
placed before them (exp2) it was 0.380 ns with the farthest register 261
um away, and that grid was kept.

Stages of the released layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ns)
     - worst endpoint
     - hold (ns)
   * - placement
     - -0.892
     - ``g_group[0].u_group.g_mouth[1].u_eng_i_gate`` enable (lane 1's
       engine input gate)
     - -0.721 (before repair)
   * - clock tree, after repair
     - +0.626
     - ``g_group[1].u_group.u_lane2.product[29]``
     - +0.100
   * - route, after the routed ECO
     - +0.613
     - ``g_group[0].u_group.u_lane2.sum_1[15]``
     - +0.102

The reset recovery at placement was -0.03 ns at
``g_group[0].u_group.g_mouth[1].mouth_b[24]`` before the reset tree's
repair and +2.57 ns after routing. Global routing left 3 tracks of overflow
on 3 gcell edges (release 1.2: 1), and detailed routing ended with no
violation. The clone stage copied 78 registers into 212 copies, and the
chains hold 1,617 or 1,618 flops in ``clk_core`` and 178 in ``clk_ring``.

Sign-off
--------

``signoff run signoff/bbc8.toml --record`` on the released layout gave
SIGNOFF PASS (29 passed, record written). Against release 1.2 (run
``bbc8-release-2``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - placed standard cells, goal 1,389,519 um2
     - 1,370,164 um2
     - 1,385,347 um2, of which 12,739 um2 spares
   * - workload power, goal 143.6 mW (typical estimate)
     - 107.64 mW
     - 107.90 mW
   * - setup slack, func, slow
     - +0.350 ns
     - +0.588 ns
   * - hold slack at fast
     - +0.081 ns
     - +0.098 ns
   * - clock skew at the registers, slow
     - 0.435 ns
     - 0.453 ns
   * - port skew
     - 0.107 ns
     - 0.116 ns
   * - static IR drop
     - 0.216%
     - 0.170%
   * - wire length
     - 4,891,300 um
     - 4,979,400 um

The room left under the area goal is 4,172 um2 (0.30%). The skew stays
over the plan's 0.40 ns aim, 0.018 ns more than in release 1.2. Not run on
this layout at the time of this record: the kit's extra DRC decks.
