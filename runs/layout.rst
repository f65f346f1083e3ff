Routed layout
=============

The flow at commit def1e50 takes the six-channel design from synthesis to a
routed, filled database, the merged GDS and the views in about five minutes
on 8 cores (``make views picture``). The sign-off command ran on it with
the layout and timing checks alone:

.. code-block:: text

   signoff run signoff/bbc.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna --out build/flow_signoff
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL bbc (not signed off): 8 passed

The layout picture beside this record (``layout.png``) was drawn by
``make picture`` from the merged GDS of this run, with Metal2 to Metal5,
TopMetal1 and the SRAMs shown.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - flow (final stage)
     - sign-off run
   * - setup slack, func, slow (ns)
     - +0.397
     - +0.629
   * - setup slack, shift, slow (ns)
     -
     - +0.050
   * - hold slack, func, fast (ns)
     - +0.054
     - +0.029
   * - hold slack, func, slow (ns)
     -
     - +0.235
   * - clock latency of clk_core at slow, skew, port skew (ns)
     - 1.61 to 1.90 at the flops, 1.67 to 1.73 at the SRAMs
     - 1.725, 0.290, 0.103
   * - clock-pin slew at typical (ps)
     -
     - 58
   * - global route overflow
     - 0
     -
   * - router violations
     - 0
     - 0
   * - placed cells, cell area (um2), utilization
     -
     - 66,449, 1,189,109, 65.0%
   * - signal wire length (um), vias
     -
     - 3,999,272, 525,338

The worst setup slack of the sign-off run is in shift mode, on the
``rst_core_n`` path through the test-mode bypass to the reset pins, which
the constraints bound to 7.0 ns. It ends at a copy of
``u_schedule.lane2_coef[3]`` that the clone stage placed in a filter
channel, through a long chain of buffers that the design-rule repair built
across the die. In func mode the worst setup slack is 0.629 ns.

ECO
---

The routed ECO extracts the routed database, repairs only what fails and
routes again only the nets of new, moved or resized cells. In this run it
added 22 buffers and resized 37 cells for slew and capacitance and routed
94 nets again. Setup and hold passed its own thresholds, so it made no
timing repair.

Its first extraction reported hold at -0.568 ns on the SRAM write data
(``g_group[0].u_group.write_b[36]`` to ``u_sram_b`` pin ``A_DIN[36]``,
slow), and the same report on the final database in a fresh session shows
the same path, while the sign-off run gives this path +0.78 ns at slow.
The sign-off figure is the right one. The router's extraction had not
reached its timer, so every net was timed with its pin loads alone, and
the flow's final timing report of this run gave placement estimates. The
record "Scan chains with the register copies, and extracted timing" gives
the cause and the fix.

Not run
-------

The sign-off checks for DRC, LVS, power, IR drop, equivalence and the RTL
and netlist benches were not run on this layout, and the GDS was not
checked against the kit's decks. The flow's equivalence checks passed on the
placed netlist (``make equiv``) and on the netlist with the register
copies (``make equiv-clone``). The netlists after the clock tree, the
routing and the ECO were not checked for equivalence.
