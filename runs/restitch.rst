Scan chains with the register copies, and extracted timing
==========================================================

Run route-4 in the table of runs took the flow at commit 5c4bac0 from
synthesis to the merged GDS and the views in a build folder of its own
(``make FLOW=build/flow_scan views picture``, 2 min 45 s from the clone
stage on, 35 s before it). It changed two things against route-3.

Scan chains
-----------

The own scan check failed on the route-3 netlist:

.. code-block:: text

   scan_shift: scan flops clk_core 10319 clk_ring 178
   scan: clk_core chains hold 10058 flops, the netlist has 10319

The clone stage gave each of its 261 copies the scan input of its original,
so the copies shifted in step with their originals but stood in no chain.
Inserting each copy behind its original in place would have left the chains
uneven, since the copied registers sit in few stripes (131 of the copies
belong to chain 1, none to chains 5 to 7). The clone stage now stitches all
nine chains again from the placement, with a register and its copies as one
unit in that order. The scan ports keep their buffers, and buffers and
inverters that only carried the old scan nets are removed.

.. list-table::
   :header-rows: 1

   * - netlist
     - ``clk_core`` chains (flops)
     - scan flops in no chain
     - scan shift check
   * - route-3, final
     - 1,258, 1,257 (x3), 1,258, 1,257 (x3)
     - 261
     - fail
   * - route-4, clone stage
     - 1,290 (x7), 1,289
     - 0
     - pass (5 s)
   * - route-4, final
     - 1,290 (x7), 1,289
     - 0
     - pass

The ring chain holds 178 flops in both runs. The fold before the equivalence
proof now requires each copy's SCD to come from the Q of its original or of
another copy of it. It reported 261 differences on the route-3 netlist and
passed on route-4, and ``make equiv-clone`` passed (exit 0, 77 s with the
fold). ``tests/own_checks.sh`` passed on the route-4 final netlist, DEF, GDS
and SPEF (scan shift, four-state outputs on RTL and netlist, TopMetal2,
clock report at both corners, 2 min 8 s).

Hold at the SRAM data pins
--------------------------

The routed ECO of route-3 logged a hold slack of -0.568 ns at the slow
corner on ``g_group[0].u_group.write_b[36]`` to ``u_sram_b`` pin
``A_DIN[36]``, where the sign-off run found the design's worst slow hold at
+0.235 ns. The same path in a fresh session of the router on the final
database gave:

.. list-table::
   :header-rows: 1

   * - parasitics in the session
     - data arrival (ns)
     - SRAM hold time (ns)
     - slack slow (ns)
     - slack fast (ns)
   * - none
     - 1.368
     - 1.031
     - -0.568
     - -0.242
   * - extraction only, as in the ECO
     - 1.368
     - 1.031
     - -0.568
     - -0.242
   * - extraction, SPEF written and read back
     - 2.929
     - 0.769
     - +0.510
     - +0.174

Loading the slow corner alone gave the same figures, so the corners were not
mixed. The cause was that the router's extraction does not reach its timer
unless the SPEF is written and read back, which the session warned about
(STA-9772, wires without parasitics). Every net was timed with its pin loads
alone. The data path lost its wire delay and the SRAM's hold time, which
grows as the input slew falls, was read at a sharp edge. The -0.568 ns
figure is therefore wrong, and the sign-off figure, taken on extracted
wires, is the one to use. The router's own extraction gives +0.510 ns on
this path.

The ECO did not act on the wrong figure, because its design-rule repair
estimated the wires from the placement before the hold test. The final
timing report and the Liberty views were affected, though. The report gave
placement-estimate slack under the heading of the extracted stage, and the
timing models were written without wires. The ECO, the final report and the
Liberty views now write the SPEF and read it back. On route-4 the ECO then
saw setup +0.833 ns and hold +0.100 ns, repaired nothing and routed no net
again.

Sign-off
--------

``signoff run --only slack,electrical,clocks,placement,macros,grid,routing,antenna,structure,crossings``
on the route-4 files (a copy of the sign-off configuration pointing at its
build folder, output in ``build/flow_scan_signoff``, 8 min 22 s):

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PARTIAL bbc (not signed off): 10 passed

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - setup slack, func, slow (ns)
     - +0.629
     - +0.200
   * - setup slack, shift, slow (ns)
     - +0.050
     - +0.181
   * - hold slack, func, slow (ns)
     - +0.235
     - +0.126
   * - hold slack, func, fast (ns)
     - +0.029
     - +0.052
   * - clock latency, skew, port skew, slow (ns)
     - 1.725, 0.290, 0.103
     - 1.735, 0.308, 0.137
   * - placed cells, cell area (um2), utilization
     - 66,449, 1,189,109, 65.0%
     - 65,978, 1,181,178, 64.7%
   * - signal wire length (um), vias
     - 3,999,272, 525,338
     - 4,003,342, 524,646
   * - global route overflow (tracks)
     - 0
     - 2
   * - router violations
     - 0
     - 0

The worst func setup path now runs inside lane 2 of group 0
(``comp2[1]`` to ``u_lane2.sum_1[15]``). In route-3 the ECO's design-rule
repair resized 37 cells and added 22 buffers on placement estimates, and in
route-4 it found nothing to repair on the extracted wires. It was not
checked whether those changes are what held that path at +0.629 ns. The
router's extraction also reads the final setup slack about 0.28 ns higher
than the sign-off run (+0.482 ns against +0.200 ns). Global routing left
2 overflowing tracks on 2 edges, which the detailed router cleared.

Not run
-------

The sign-off checks for DRC, LVS, power, IR drop, equivalence and the
benches were not run on route-4. The netlists after the clock tree, the
routing and the ECO were not checked for equivalence. The ``loads after``
column of the clone stage's table counts the pins seen through buffers and
inverter pairs, which depends on how the repair built each tree: in
route-4 it gives ``u_schedule.centre_shift_copy3`` 81 loads where route-3
gave 18, on the same gates. The structural chain trace of the scan check
stops at inverter pairs that the repair put on scan nets, so its traced
lengths in the log are short; the simulated lengths above are the result.
