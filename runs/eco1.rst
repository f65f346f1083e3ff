Metal revision 1 of bbc, release 1.3.1
======================================

The revision ``bbc_eco1`` adds the servo hold (``control`` bit 3, interface
note, section Servo hold) to release 1.3's routed layout of ``bbc`` on its
spare cells, in metal only (plan, section Spare cells and a metal
revision). The start is ``build/flow/layout/final.odb``, rebuilt by make
from the frozen sources and held to ``runs/release_1.3.sha256``, and the
revision stage is ``flow/metal_eco.tcl``, which ran in 11 s on 4 threads
(``make LEVEL=bbc_eco1 final``).

RTL difference
--------------

``eco/hold.patch`` changes three RTL files of the copy:

- ``bbc_regs``: ``cfg_hold[c]``, reset 0, loaded from bit 3 of the write
  data together with the other ``control`` bits, and ``select_control``
  widened from 3 to 4 bits with ``cfg_hold`` of the addressed channel in
  bit 3;
- ``bbc``: ``cfg_hold`` passed to both sideband units as ``cfg_enable``
  is;
- ``bbc_sideband``: the servo bank gate loads on ``settle && !hold[c]``.

The copy's synthesis has 43,706 cells and 9,859 registers (43,604 and
9,852 for release 1.3), the 7 new registers being the six ``cfg_hold`` and
``select_control[3]``.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - instances (place, um)
   * - ``cfg_hold[0]`` to ``[5]``
     - 6 ``sdfrbpq_1``
     - ``spare_38_dff`` (1459.68, 1028.16), ``spare_42_dff_0``,
       ``spare_40_dff_0``, ``spare_42_dff_1``, ``spare_40_dff_1``,
       ``spare_43_dff_0`` (control clusters at 1461 to 1529, 862 to 877)
   * - write multiplexers of ``cfg_hold``
     - 6 ``mux2_1``
     - beside each flop, in the same clusters
   * - buffers towards the sideband units
     - 6 ``buf_4``
     - ``spare_42_buf``, ``spare_40_buf``, ``spare_30_buf``,
       ``spare_43_buf``, ``spare_41_buf``, ``spare_31_buf``
   * - buffers for the new loads of write data bit 3 and address bits 0
       to 2
     - 4 ``buf_4``
     - ``spare_38_buf`` (1477.44, 1031.94), ``spare_37_buf``,
       ``spare_36_buf``, ``spare_29_buf``
   * - servo gate enable, NAND(reset, !settle | hold)
     - 5 ``or2_1``
     - ``spare_5_or`` (1245.60, 124.74), ``spare_13_or``, ``spare_21_or``,
       ``spare_14_or``, ``spare_42_or``: channels 0 to 3 and 5
   * - servo gate enable, OR(settle & !hold, !reset)
     - 1 ``mux2_1``
     - ``spare_21_mux`` (1249.92, 574.56), channel 4
   * - ``select_control[3]``
     - 1 ``sdfrbpq_1``
     - ``spare_37_dff`` (1233.12, 1028.16), its reset pin moved to the
       cluster's tie-high cell
   * - readback select on address bits 0 to 2
     - 6 ``mux2_1``
     - ``spare_37_mux``, ``spare_36_mux``, ``spare_29_mux``,
       ``spare_42_mux_1``, ``spare_40_mux_1``, ``spare_28_mux``
   * - bit 3 of the read word under the control decode
     - ``a21oi_1`` and ``inv_1``
     - ``spare_31_aoi`` (1690.08, 805.14), ``spare_31_inv_0``

Every place is in ``build/eco1/layout/metal_eco.rpt``. The revision took 39
spare cells in 16 clusters: 7 of the 48 spare flops, 13 of the 52
multiplexers, 5 OR gates, 10 buffers, an AND-OR-invert and an inverter. No
delay cell and no antenna diode was needed.

The first revision joined the new loads straight to ``u_regs.data[3]`` and
``u_regs.address[0]``, which then drove 12 and 10 pins. Sign-off's
electrical check failed on both against Liberty's limit of 8 (``fanout``,
every mode and corner), while the other 29 checks passed. The second
revision hangs the new loads on four spare buffers, and the stage now stops
on any touched net over the limit.

Nets
----

The stage cut 76 pins from their nets and joined 106 (pins of new nets
included), touched 83 nets and took up the wires of the 53 of them that
had any. Nets cut: the spares' tie-low nets, the inverted settle at five
servo gates and settle at one, bit 3 of the read word at ``read_data[3]``,
and the reset-tree leaf of ``select_control[3]``. Nets joined to new loads:
``u_regs.data[3]`` and ``u_regs.address[0]`` to ``[2]`` (one buffer each),
the six control load selects, the control decode, and the scan nets at the
new flops' Q (the chains are unchanged).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.3 (r13-bbc)
     - revision (eco1-sig)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 105 (the 53 whose wires the stage took up and 52 neighbours that
       the router moved)
   * - wire length
     - 3,784,240 um
     - 3,802,866 um (+18,626 um)

The GDS comparison (``scripts/compare_gds.py``, own checks) found the 14
base layers equal and these changeable layers different: Metal1 (83
differences), Via1 (83), Metal2 (767), Via2 (406), Metal3 (897), Via3
(226), Metal4 (714), Via4 (254), Metal5 (386). No pin, text or fill shape
of a metal layer changed.

Timing of the touched paths
---------------------------

Worst setup slack through each touched net at slow, from the stage's own
extraction before and after (``metal_eco.rpt``):

.. list-table::
   :header-rows: 1

   * - net
     - before (ns)
     - after (ns)
   * - ``u_regs.data[3]``
     - 4.310
     - 4.178
   * - ``u_regs.address[0]``, ``[1]``, ``[2]``
     - 1.941, 1.873, 1.901
     - 1.699, 1.142, 1.740
   * - control decode, read word bit 3
     - 3.407, 2.964
     - 2.972, 2.300
   * - load selects of ``control`` 0 to 5
     - 3.042, 2.585, 2.487, 2.615, 2.605, 1.879
     - 2.547, 1.639, 1.434, 1.987, 2.287, 1.614
   * - servo gate enables 0 to 5
     - 3.460 to 3.658
     - 3.405 to 3.661
   * - new nets (``eco_hold_*``, ``eco_hold_next_*``, ``eco_readback_*``,
       ``eco_settle_hold_*``, ``eco_tap_*``, ``eco_word3``)
     -
     - 1.434 to 5.385

The design's worst setup slack (+0.516 ns) and hold slack (+0.094 ns) in
the flow's report did not change, so no touched path became the worst.

Sign-off
--------

``signoff run signoff/bbc_eco1.toml --record`` (run eco1-sig, on the second
revision) gave SIGNOFF PASS, 30 passed, the [frozen] check included::

    PASS  electrical   19 of 19 items passed, 216 s
    PASS  slack        42 of 42 items passed, 229 s
    PASS  frozen       10 of 10 items passed, 239 s
    PASS  routing      6 of 6 items passed, 402 s
    PASS  equiv        6 of 6 items passed, 919 s
    PASS  gatesim      24 of 24 items passed, 1253 s
    PASS  rtl          7 of 7 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1676 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS bbc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

[frozen] found no change in the ports, the base layers, the pins, the pin
order, the outline, or the shapes on Cont, TopVia1, TopMetal1, TopVia2 and
TopMetal2. The bench ran on the copy's RTL (12 runs, the hold run
included) and on the synthesized and final netlists; every run that
measures latency gave 526 cycles with spread 0, and every frame was 32
cycles. The equivalence check compared the final netlist with the copy's
synthesis, and the RTL check with the copy's RTL. The proof of the
project's own (``make LEVEL=bbc_eco1 equiv-final``, spares named from the
record, copies folded) ended EQUIVALENT.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r13-bbc)
     - revision (eco1-sig)
   * - setup slack, func and shift, slow
     - +0.528, +1.439 ns
     - +0.528, +1.428 ns
   * - hold slack, fast
     - +0.091 ns
     - +0.091 ns
   * - clock skew at the registers, slow
     - 0.394 ns
     - 0.379 ns
   * - port skew
     - 0.111 ns
     - 0.106 ns
   * - placed standard cells
     - 1,058,176 um2
     - 1,058,176 um2
   * - workload power, typical estimate
     - 84.48 mW
     - 84.50 mW
   * - static IR drop
     - 0.147%
     - 0.147%

The first revision failed only sign-off's electrical check on two fanouts
(above); nothing else differed between the two revisions' sign-off runs.
