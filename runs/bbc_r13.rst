Six-channel layout, release 1.3
===============================

Release 1.3 rebuilds ``bbc`` from the RTL, synthesis and outline of
release 1.2 with 44 spare cell clusters placed before global placement
(plan, section Spare cells and a metal revision; record "Spare cells,
release 1.3"). Synthesis is unchanged: 43,604 cells, 9,852 registers. The
flow ran with 4 threads, and the layout of run sp_bbc and that built later
in ``build/flow`` have the same DEF and database byte for byte.

Stages
------

Worst setup endpoints of ``clk_core`` from the flow's own reports (slow
corner, both corners loaded; placement with ideal clocks and before
repair):

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ns)
     - worst endpoint
     - hold (ns)
   * - placement
     - -0.175
     - ``g_group[2].u_group.g_mouth[1].u_lane.sum_1[15]`` (pre-add into
       the first multiply stage of lane 1)
     - -0.685 (before repair)
   * - clock tree, after repair
     - +0.699
     - ``g_group[2].u_group.g_mouth[0].u_lane.product[20]``
     - +0.100
   * - route, after the routed ECO
     - +0.516
     - ``g_group[1].u_group.u_lane2.sum_1[15]``
     - +0.094

The trial placement's ten worst paths into register data pins are the same
lane 1 pre-adds of groups 2 and 0, and the clusters keep clear of them.
The asynchronous group (reset recovery) is worst at
``g_group[0].u_group.lane01_q[50]``: +1.33 ns at placement and +2.56 ns
after routing. Global routing left 9 tracks of overflow on 9 gcell edges
(release 1.2: 2), and detailed routing ended with no violation. The clone
stage copied 67 registers into 127 copies, and the chains hold 1,231 or
1,232 flops in ``clk_core`` and 178 in ``clk_ring``.

Sign-off
--------

``signoff run signoff/bbc.toml --record`` on this layout gave SIGNOFF PASS
(29 passed, record written). Against release 1.2 (run ``release-4``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - placed standard cells, goal 1,063,060 um2
     - 1,047,662 um2
     - 1,058,176 um2, of which 9,529 um2 spares
   * - workload power, goal 111.8 mW (typical estimate)
     - 85.28 mW
     - 84.48 mW
   * - setup slack, func, slow
     - +0.298 ns
     - +0.528 ns
   * - hold slack at fast
     - +0.079 ns
     - +0.091 ns
   * - clock skew at the registers, slow
     - 0.416 ns
     - 0.394 ns
   * - port skew
     - 0.182 ns
     - 0.111 ns
   * - static IR drop
     - 0.148%
     - 0.147%
   * - wire length
     - 3,723,040 um
     - 3,784,240 um

The spares take 9,529 um2, and the rest of the placement came out 1,015
um2 larger than release 1.2's. The room left under the area goal is 4,884
um2 (0.46%). Power fell although 48 flops were added: the spares' clock
pins draw about 0.47 mW (typical estimate, record "Spare cells, release
1.3"), and the new placement's clock tree and repair buffers changed more
than that. The skew at the registers now meets the plan's 0.40 ns aim at
``bbc``. Not run on this layout yet at the time of this record: the kit's
extra DRC decks.
