Full sign-off run signoff-2
===========================

``signoff run signoff/bbc.toml --record`` ran at commit 6825032 on the
layout that ``make views`` rebuilt from that commit (run ``route-4`` of the
table, with the register copies stitched into the scan chains). The verdict
was SIGNOFF PASS with every group in: function, logic, timing, layout, decks
and project. The figures went to ``runs/signoff.csv``.

Verdict and figures, as the command printed them::

    PASS  bench        14 of 14 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  slack        42 of 42 items passed, 232 s
    PASS  clocks       16 of 16 items passed, 498 s
    PASS  gatesim      20 of 20 items passed, 587 s
    PASS  mutants      2 of 2 items passed, 617 s
    PASS  ir           2 of 2 items passed, 844 s
    PASS  rtl          7 of 7 items passed, 939 s
    PASS  lvs          10 of 10 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 1093 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - 0.200 / 2.633 / 3.071 ns
   * - setup slack, shift, slow
     - 0.181 ns
   * - hold slack, func, fast / typical / slow
     - 0.052 / 0.092 / 0.126 ns
   * - clk_core latency and skew at the registers (slow)
     - 1.735 ns, 0.308 ns
   * - port skew, clock-pin slew
     - 0.137 ns, 57 ps
   * - power on the workload (typical)
     - 117.7 mW (21.0 mW clock, 21.5 mW SRAMs)
   * - static IR drop
     - 0.14% (1.7 mV)
   * - DRC, router and LVS
     - 0 markers, 0 violations, every pin on its net
   * - cells (synthesized, placed)
     - 56,264, 65,978
   * - utilization
     - 64.7%
   * - lines and branches covered
     - 99.4%, 98.2%
   * - mutants caught (all, control)
     - 28 of 30, 18 of 20

What the run left out or estimated, from its notes:

- The kit's extra DRC rules did not run, because ``[decks] extra_rules`` is
  false, as at a release above 10,000 cells. On the earlier layout
  ``route-3`` the run ``signoff-1`` reached four of the six extra decks
  (maximum, latch-up, slot and fill rule sets) with 0 errors before it was
  stopped; the other two had run for 48 minutes on one core each. On the
  final layout a separate DRC run with the extra rules switched on (a copy of
  the configuration under build/, not committed) again gave 0 errors in the
  same four decks; it was stopped when the other two had run for 50 minutes,
  so the base-rule extra deck (extra0) and the extra4 deck remain unchecked.
  Density was not checked.
- The drop is static, with every TopMetal1 pin shape of VDD and VSS taken
  as an ideal source. The chip's own share of the 3% comes on top.
- The RTL comparison rests on 20,000 random cycles for 435 of 33,247
  compare points (the lanes' multiplier products); the rest is proved.
- Equivalence is judged with scan_en at 0, and the scan outputs are not
  compared. The project's own scan shift check covers shift mode.
- Four mutants survive; the design review lists them with their reasons.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit 19aaadc rebuilt synthesis,
layout and views, and gave the same verdict with the same figures. Its
record check compared them with ``runs/signoff.csv`` and passed::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS
