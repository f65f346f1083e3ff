Release run release-1
=====================

Release 1.0 is commit 0d6730e. It was cloned into a fresh folder beside the
working copy, with no build folder and an empty HOME, and the clone ran
``make release``. The target rebuilt synthesis, the layout and the views,
proved the routed netlist equal to the RTL, ran
``signoff run signoff/bbc.toml --release`` and then the project's own
checks. It took 1,148 s on 8 threads (CPUs 6 to 14).

The verdict, as the command printed it (groups abridged)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 73 s
    PASS  slack        42 of 42 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 442 s
    PASS  gatesim      20 of 20 items passed, 550 s
    PASS  ir           2 of 2 items passed, 668 s
    PASS  lvs          10 of 10 items passed, 802 s
    PASS  drc          3 of 3 items passed, 886 s
    PASS  mutants      2 of 2 items passed, 890 s
    PASS  rtl          7 of 7 items passed, 898 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

Every figure was within the record check's bounds of ``runs/signoff.csv``,
so the record was not renewed. The rebuilt DEF and netlists are byte for
byte those of the layout that passed ``signoff-2``, and KLayout's layout
comparison found the two GDS files equal in every cell and shape.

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
   * - clk_core mean arrival and skew at the registers (slow)
     - 1.735 ns, 0.308 ns
   * - port skew, clock-pin slew
     - 0.137 ns, 57 ps
   * - power on the workload (typical, estimate)
     - 117.7 mW (21.0 mW clock, 21.5 mW SRAMs)
   * - static IR drop
     - 0.14% (1.7 mV)
   * - DRC (main deck), router violations, LVS
     - 0 markers, 0 violations, every pin on its net
   * - cells (synthesized, placed), utilization
     - 56,264, 65,978, 64.7%
   * - die area (goal 2,365,000 to 2,365,600 um2)
     - 2,365,303 um2
   * - lines and branches covered
     - 99.4%, 98.2%
   * - mutants caught (all, control)
     - 28 of 30, 18 of 20
   * - latency, spread, frame
     - 526 cycles, 0, 32 cycles

Repeated on the last commit
---------------------------

After commit 0d6730e only records, documents and the chain trace that the
own scan check prints beside its verdict were changed (commit ab96c84, the
trace now follows inverter pairs). ``make release`` in a clean clone of
commit 98436c9, with the changed script, gave the same verdict (run
``release-2``, 936 s)::

    SIGNOFF PASS bbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan_shift: traced lengths 1290 1290 1290 1290 1290 1290 1290 1289 178
    OWN CHECKS PASS

Its DEF was again byte for byte that of release-1, and its figures equal.

Equivalence of the routed netlist
---------------------------------

``make equiv-final`` takes the final netlist of the layout, leaves out the
fill cells (which have no pins), folds the 261 register copies into their
originals and proves the result equal to the RTL with the equivalence
checker, in the same set-up as the placed netlist (``scan_en`` and
``test_mode`` at 0, scan outputs removed from both sides, SRAMs compared at
their pins, both resets asserted at the start). Its report::

    fold_copies: 261 copies folded
    "verdict": "EQUIVALENT", "exit_code": 0
    "claim": "the Lean checker accepted the certificate of mode replace, ..."
    "comparison": {"compare_points_comparable": 1721, "compare_points_compared": 1721,
                   "sat_result": "UNSAT", "differences_found": 0}
    "hints": "data only. With them: ladder: budget-exhausted: 215 compare points
              are not decided: _4850_[10]@1, ..."

Every compare point was decided, and none rests on simulation. The lane
multipliers are proved in full: their products are not compare points of
their own in this mode, but they lie in the cones of the outputs and SRAM
inputs that the certificate covers. The checker reads the synthesis stages
only as hints and believes nothing in them. Its step-by-step use of them
stopped at its budget on 215 bits of the lane product registers (``_4850_``
is ``g_group[0].u_group.g_mouth[0].u_lane.product`` in the reference), and
the proof was then completed without them, in 38 s.

The sign-off command's own RTL comparison (check ``rtl``) still reports "not
a full proof: 435 of 33247 compare points rest on 20000 random cycles" on
the same products (232 in release-2, so the split between proof and random
cycles varies from run to run). Its verdict is unchanged by this proof,
which stands beside it.

Left out or estimated
---------------------

From the run's notes, and what it does not cover:

- The kit's extra DRC rules, as at every release of over 10,000 cells, and
  density. A separate run of the six extra decks on this layout found no
  marker (``runs/drc_extra.rst``).
- The drop is static, with every TopMetal1 pin shape of VDD (25) and VSS
  (26) taken as an ideal source.
- Power is at the typical corner, from activity without cell delays, so
  glitch power is left out. The SRAMs' share comes from their Liberty
  model. It is an estimate.
- The parasitic rules are nominal only; the command takes max and min RC
  as their capacitance times 1.12 and 0.88.
- The command compares logic with ``scan_en`` at 0 and leaves the scan
  outputs out; the project's scan shift check covers shift.
- The resets are timed by ``set_max_delay`` alone, with no port budget.
- Four mutants survive (survivors 23, 31, 100 and 102), as in the design
  review.

Release run bbc8-release-1
==========================

Release 1.1 adds the eight-channel macro ``bbc8``. Commit 9628bd1 was cloned
into a fresh folder beside the working copy, with no build folder and an
empty HOME, and the clone ran ``make LEVEL=bbc8 release``. The target rebuilt
synthesis, the layout and the views under ``build/bbc8``, proved the routed
netlist equal to the RTL, ran ``signoff run signoff/bbc8.toml --release``
and then the project's own checks. It took 1,225 s on 8 threads (CPUs 7 to
14), beside the extra DRC decks on 7 other cores.

The verdict, as the command printed it (groups abridged)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  slack        42 of 42 items passed, 245 s
    PASS  clocks       16 of 16 items passed, 388 s
    PASS  gatesim      20 of 20 items passed, 445 s
    PASS  mutants      2 of 2 items passed, 476 s
    PASS  equiv        6 of 6 items passed, 488 s
    PASS  ir           2 of 2 items passed, 654 s
    PASS  rtl          7 of 7 items passed, 794 s
    PASS  lvs          10 of 10 items passed, 871 s
    PASS  drc          3 of 3 items passed, 915 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == scan_shift passed (7 s)
    == xcheck_rtl passed (0 s)
    == xcheck_netlist passed (1 s)
    == topmetal2 passed (7 s)
    == clocks passed (75 s)
    OWN CHECKS PASS

Every figure was within the record check's bounds of the ``bbc8`` rows of
``runs/signoff.csv``, which the run ``bbc8-signoff-1`` had written. The
rebuilt netlists, DEF and views are byte for byte those of the working
layout of run bbc8-5, and KLayout's layout comparison found the two GDS
files equal in every cell and shape, so the extra DRC decks that ran on
that layout ran on the release layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - 0.397 / 2.386 / 2.938 ns
   * - setup slack, shift, slow (the reset from its pin)
     - 1.579 ns
   * - recovery of the synchronized reset, func, slow
     - 2.125 ns
   * - hold slack, func, fast / typical / slow
     - 0.026 / 0.062 / 0.149 ns
   * - clk_core mean arrival and skew at the registers (slow)
     - 1.958 ns, 0.365 ns
   * - port skew, clock-pin slew
     - 0.120 ns, 58 ps
   * - power on the workload (typical, estimate)
     - 151.2 mW (26.8 mW clock, 27.5 mW SRAMs)
   * - static IR drop
     - 0.155% (1.86 mV) on VDD, 0.103% on VSS
   * - DRC (main deck), router violations, LVS
     - 0 markers, 0 violations, every pin on its net
   * - cells (synthesized, sized by the size check), utilization
     - 73,478, 69,797, 64.8%
   * - die area (goal 3,089,500 to 3,090,100 um2, locked band 3,010,000 to
       3,140,000 um2)
     - 3,089,805 um2
   * - lines and branches covered
     - 99.4%, 98.2%
   * - mutants caught (all, control)
     - 27 of 30, 18 of 20

``make LEVEL=bbc8 equiv-final`` proved the routed netlist, fill cells left
out and the 337 copies folded, equal to the RTL: EQUIVALENT, exit 0, with
all 2,291 compare points compared. The sign-off command's own RTL
comparison reports "not a full proof: 545 of 43446 compare points rest on
20000 random cycles", on the lane products as at six channels; the proof of
the routed netlist covers them.

Left out or estimated, as for ``bbc``: the kit's extra DRC rules and
density (run separately, ``runs/drc_extra.rst``); a static drop with every
TopMetal1 pin shape of VDD (29) and VSS (29) as an ideal source; power at
the typical corner without glitches, the SRAMs' share from their Liberty
model; nominal parasitic rules; logic compared with ``scan_en`` at 0; the
resets timed by ``set_max_delay`` alone. Five mutants survive (survivors 1,
27, 31, 99 and 107), as in the design review.

Release run release-3
=====================

Release 1.1 keeps ``bbc`` as released. Commit 9628bd1, which
holds every source and script of release 1.1, was cloned into a fresh
folder with no build folder and an empty HOME, and the clone ran ``make release`` for the
six-channel level. It took 866 s on 8 threads::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 30 s
    PASS  slack        42 of 42 items passed, 131 s
    PASS  gatesim      20 of 20 items passed, 314 s
    PASS  mutants      2 of 2 items passed, 342 s
    PASS  equiv        6 of 6 items passed, 349 s
    PASS  rtl          7 of 7 items passed, 572 s
    PASS  lvs          10 of 10 items passed, 626 s
    PASS  drc          3 of 3 items passed, 638 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

The synthesized, placed and final netlists, the placed and final DEF and
all seven views are byte for byte those of release 1.0, and KLayout's layout
comparison found the GDS equal to that of release-1 in every cell and
shape. The changes since release 1.0 (the top's module name chosen by a
define, the level settings, the reset tree and the level-aware make targets)
leave the six-channel build unchanged. Later commits change only records
and documents.

Release runs of release 1.2: release-4 and bbc8-release-2
=========================================================

Release 1.2 recovers area and power on both macros. Commit
66cf38f, which holds the frozen RTL of release 1.2 (commit 62b2dc3), its
scripts and the record of its sign-off figures, was cloned into two fresh
folders with no build folder, and the clones ran ``make LEVEL=bbc8 release`` (run
bbc8-release-2) on CPUs 0 to 6 and ``make release`` (run release-4) on CPUs
7 to 14, each with 4 threads as the layout runs had, side by side with the
extra DRC decks of ``bbc``. Each rebuilt its level from synthesis to GDS,
proved the routed netlist equal to the RTL, and ran the sign-off command
under the release bars and the own checks. bbc8-release-2 took 2,442 s and
release-4 2,361 s.

bbc8-release-2::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 151 s
    PASS  slack        42 of 42 items passed, 531 s
    PASS  power        4 of 4 items passed, 1019 s
    PASS  rtl          7 of 7 items passed, 1244 s
    PASS  lvs          10 of 10 items passed, 1422 s
    PASS  equiv        6 of 6 items passed, 1546 s
    PASS  gatesim      22 of 22 items passed, 1649 s
    PASS  drc          3 of 3 items passed, 1661 s
    PASS  mutants      2 of 2 items passed, 1972 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

release-4::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 134 s
    PASS  slack        42 of 42 items passed, 816 s
    PASS  equiv        6 of 6 items passed, 850 s
    PASS  power        4 of 4 items passed, 868 s
    PASS  drc          3 of 3 items passed, 1319 s
    PASS  rtl          7 of 7 items passed, 1393 s
    PASS  gatesim      22 of 22 items passed, 1658 s
    PASS  lvs          10 of 10 items passed, 1802 s
    PASS  mutants      2 of 2 items passed, 1966 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

The proofs of the routed netlists against the RTL (``make equiv-final``,
copies folded) ended EQUIVALENT with exit 0 at both levels. The final DEF of
each run is byte for byte that of the layout run whose figures were
recorded (r12-bbc-5 and r12-bbc8-8), and KLayout's layout comparison found
the GDS equal in every cell and shape; the GDS files differ only in their
bytes. The record check compared every main figure with
``runs/signoff.csv`` and the goals held the placed cell area and the power
below their release 1.2 bounds. Left out of both runs, as in release 1.1:
the kit's extra DRC rules (runs/drc_extra.rst), density and fill, scan
capture and ATPG, and any check of the NW.b1 markers inside the SRAM
footprints, which the command reads as black boxes. Later commits change
only records and documents.

Release runs of release 1.3: release-5 and bbc8-release-3
---------------------------------------------------------

Release 1.3 adds spare cells to both macros. Commit fd63d6b was cloned into
two fresh folders beside the working copy, each with an empty build
folder, and the clones ran ``make release`` (run ``release-5``, CPUs 7 to 10) and
``make LEVEL=bbc8 release`` (run ``bbc8-release-3``, CPUs 3 to 6) side by
side, 4 threads each, while another sign-off run shared the machine. Each
target rebuilt synthesis, the layout and the views, checked the database,
DEF and GDS against ``runs/release_1.3.sha256`` (all six ``OK``), proved
the routed netlist equal to the RTL (EQUIVALENT, exit 0), ran the sign-off
command under the release bars and then the own checks. ``release-5`` took
1,486 s and ``bbc8-release-3`` 1,923 s.

release-5::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 60 s
    PASS  slack        42 of 42 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 476 s
    PASS  power        4 of 4 items passed, 573 s
    PASS  gatesim      22 of 22 items passed, 915 s
    PASS  mutants      2 of 2 items passed, 1078 s
    PASS  rtl          7 of 7 items passed, 1082 s
    PASS  lvs          10 of 10 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 1137 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

bbc8-release-3::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 114 s
    PASS  slack        42 of 42 items passed, 409 s
    PASS  equiv        6 of 6 items passed, 800 s
    PASS  power        4 of 4 items passed, 904 s
    PASS  gatesim      22 of 22 items passed, 1012 s
    PASS  rtl          7 of 7 items passed, 1127 s
    PASS  mutants      2 of 2 items passed, 1136 s
    PASS  lvs          10 of 10 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 1288 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

The own checks of both runs (scan shift through all nine chains,
four-state checks on the RTL and the final netlist, TopMetal2, pins and
outline against release 1.2, clocks at slow and fast) passed. The record
check compared every main figure with the rows that runs r13-bbc and
r13-bbc8 wrote, and the goals held the placed cell area (spares included)
and the power below their release 1.2 bounds. Left out, as in release 1.2:
the kit's extra DRC rules (runs/drc_extra.rst), density and fill, scan
capture and ATPG, and any check of the NW.b1 markers inside the SRAM
footprints. The digests of ``runs/release_1.3.sha256`` are the start of
any later revision: ``make LEVEL=bbc_eco1`` stops unless the rebuilt ``bbc``
matches them.

Release runs of release 1.3.1: release-6, bbc8-release-4 and eco1-release-1
---------------------------------------------------------------------------

Release 1.3.1 is the metal revision ``bbc_eco1`` of release 1.3's ``bbc``.
Commit c6750e8 was cloned into three fresh folders, each with an empty
build folder, and the clones ran ``make release`` (run ``release-6``, CPUs 7 to 10),
``make LEVEL=bbc8 release`` (run ``bbc8-release-4``, CPUs 3 to 6) and
``make LEVEL=bbc_eco1 release`` (run ``eco1-release-1``, CPUs 0 to 2 and
11) side by side, 4 threads each. The first two rebuilt release 1.3: the
database, DEF and GDS of both levels matched ``runs/release_1.3.sha256``
(six ``OK``), the routed netlists were proved equal to the RTL, and both
gave SIGNOFF PASS under the release bars (30 passed each, the record
compared) and OWN CHECKS PASS, in 1,880 s and 2,062 s.

release-6::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 109 s
    PASS  slack        42 of 42 items passed, 361 s
    PASS  equiv        6 of 6 items passed, 863 s
    PASS  power        4 of 4 items passed, 927 s
    PASS  gatesim      22 of 22 items passed, 1017 s
    PASS  rtl          7 of 7 items passed, 1293 s
    PASS  mutants      2 of 2 items passed, 1395 s
    PASS  lvs          10 of 10 items passed, 1484 s
    PASS  drc          3 of 3 items passed, 1574 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

bbc8-release-4::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 172 s
    PASS  slack        42 of 42 items passed, 559 s
    PASS  equiv        6 of 6 items passed, 1155 s
    PASS  power        4 of 4 items passed, 1287 s
    PASS  gatesim      22 of 22 items passed, 1375 s
    PASS  rtl          7 of 7 items passed, 1580 s
    PASS  mutants      2 of 2 items passed, 1598 s
    PASS  lvs          10 of 10 items passed, 1609 s
    PASS  drc          3 of 3 items passed, 1648 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

The first run of the revision, ``eco1-release-1``, rebuilt ``bbc`` and
matched its digests, proved the revision's netlist equal to the copy's RTL
and passed 27 checks (frozen included), but the sign-off process was killed
after the gate-level runs, when the machine ran out of memory with two
other release runs, two extra DRC runs and a CI run beside it, so it gave
no verdict and counts as failed. Its own checks passed. It ran again
from a fresh clone of the same commit as ``eco1-release-2``, with only the
two DRC runs beside it.

eco1-release-2 (1,128 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 80 s
    PASS  slack        42 of 42 items passed, 166 s
    PASS  frozen       10 of 10 items passed, 309 s
    PASS  power        4 of 4 items passed, 472 s
    PASS  equiv        6 of 6 items passed, 505 s
    PASS  gatesim      24 of 24 items passed, 530 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  rtl          7 of 7 items passed, 743 s
    PASS  lvs          10 of 10 items passed, 778 s
    PASS  drc          3 of 3 items passed, 779 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc_eco1: 31 passed; not applicable: rebuilt, levels, faults
    OWN CHECKS PASS

The revision's run rebuilt ``bbc`` with its DEF and GDS equal to the
digests, made the revision, proved its routed netlist equal to the patched
copy (EQUIVALENT, exit 0, spare flops named from the record), and built
the hand-off views of ``bbc_eco1`` (GDS, LEF, final netlist, slow and fast
Liberty, SPEF, SDC by mode) under ``build/eco1``. [frozen] found no change
in the ports, base layers, pins, pin order, outline or the frozen layers,
the goals held no cell added, removed, resized or moved and the release 1.2
bounds on area and power, and the record check compared the figures with
the rows of run eco1-sig. The own checks passed: the scan shift through all
nine chains of the revision's netlist, the four-state checks on the copy's
RTL and on the netlist, TopMetal2, the pins and outline against release
1.2, the GDS base layers against release 1.3's, and the clocks. Left out,
as for release 1.3: the kit's extra DRC rules, density and fill, scan
capture and ATPG, and the NW.b1 markers inside the SRAM footprints.

Release 1.4
-----------

Release 1.4 is commit b7cd625. It adds the 160 MHz grade ``bbc_160mhz``
and changes two shared layout scripts: the clock tree stage can move SRAM
clock pins up the tree (``cts_sram_clock_levels``, unset for ``bbc`` and
``bbc8``), and the fold of register copies follows delay cells; the
Makefile gives a level its own constraints for the flow. The release was cloned
into fresh folders beside the working copy, each with an empty
build folder, and the clones ran each level's release target with 4 threads. The
runs of ``bbc8`` and ``bbc_eco1`` used a clone of commit 6806784, which
differs from b7cd625 only in documents, records, the tools' notes and a
comment of the class-list script.

release-7 (``make release``, 1,430 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 100 s
    PASS  slack        42 of 42 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 581 s
    PASS  power        4 of 4 items passed, 739 s
    PASS  gatesim      22 of 22 items passed, 826 s
    PASS  mutants      2 of 2 items passed, 966 s
    PASS  rtl          7 of 7 items passed, 1023 s
    PASS  lvs          10 of 10 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 1078 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

It rebuilt release 1.3's ``bbc`` with its database, DEF and GDS equal to
runs/release_1.3.sha256, and proved the routed netlist equal to the RTL
(EQUIVALENT, exit 0).

g160-release-1 (``make LEVEL=bbc_160mhz release``, 1,490 s)::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  bench        14 of 15 items passed, 83 s
    ERROR coverage     1 of 2 items passed, 106 s
    ERROR mutants      0 of 1 items passed, 130 s
    PASS  electrical   19 of 19 items passed, 265 s
    PASS  slack        42 of 42 items passed, 284 s
    PASS  clocks       16 of 16 items passed, 503 s
    PASS  equiv        6 of 6 items passed, 581 s
    PASS  power        4 of 4 items passed, 693 s
    FAIL  gatesim      20 of 22 items passed, 705 s
    PASS  routing      6 of 6 items passed, 712 s
    PASS  ir           2 of 2 items passed, 822 s
    PASS  rtl          7 of 7 items passed, 905 s
    PASS  lvs          10 of 10 items passed, 1003 s
    PASS  drc          3 of 3 items passed, 1090 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL bbc_160mhz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

The grade's run built its layout from a clean clone with the database, DEF
and GDS equal to runs/release_1.4.sha256, proved the routed netlist equal
to the RTL (EQUIVALENT, exit 0), built its hand-off views (GDS, LEF, final
netlist, slow and fast Liberty, SPEF, SDC by mode) under ``build/g160``,
and passed every check but the four that rest on the locked bench's enable
run: under the release bars a listed miss counts as a failure (tb/pending;
runs/bbc_160mhz.rst, section The bench at 6.25 ns). The record check
compared the figures with the rows of run g160-sig. The own checks passed:
scan shift through all nine chains, the four-state checks on RTL and
netlist, TopMetal2, the pins and outline against release 1.2, and the
clocks. Release 1.4 of ``bbc_160mhz`` is therefore not signed off; it
stands as OPEN in run g160-sig.

bbc8-release-5 (``make LEVEL=bbc8 release``, 2,080 s, beside the other
release runs)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  slack        42 of 42 items passed, 372 s
    PASS  equiv        6 of 6 items passed, 825 s
    PASS  power        4 of 4 items passed, 1033 s
    PASS  gatesim      22 of 22 items passed, 1240 s
    PASS  mutants      2 of 2 items passed, 1373 s
    PASS  lvs          10 of 10 items passed, 1416 s
    PASS  rtl          7 of 7 items passed, 1422 s
    PASS  drc          3 of 3 items passed, 1538 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

It rebuilt release 1.3's ``bbc8`` with its database, DEF and GDS equal to
runs/release_1.3.sha256 and proved the routed netlist equal to the RTL
(EQUIVALENT, exit 0).

eco1-release-3 (``make LEVEL=bbc_eco1 release``, 1,939 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 142 s
    PASS  slack        42 of 42 items passed, 341 s
    PASS  coverage     3 of 3 items passed, 389 s
    PASS  frozen       10 of 10 items passed, 439 s
    PASS  power        4 of 4 items passed, 831 s
    PASS  equiv        6 of 6 items passed, 911 s
    PASS  gatesim      24 of 24 items passed, 990 s
    PASS  mutants      2 of 2 items passed, 1119 s
    PASS  rtl          7 of 7 items passed, 1239 s
    PASS  lvs          10 of 10 items passed, 1273 s
    PASS  drc          3 of 3 items passed, 1397 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc_eco1: 31 passed; not applicable: rebuilt, levels, faults
    OWN CHECKS PASS

It rebuilt ``bbc`` and matched the digests of release 1.3, made the
revision, proved it equal to the patched copy (EQUIVALENT, exit 0) and
passed with the GDS base layers equal to release 1.3's. The revision's
database, DEF and GDS are byte for byte those that ``build/eco1`` held
before release 1.4's script changes (sha256 of the DEF 606336c0..., of the
GDS 0287a7a2...), so release 1.3.1 rebuilds unchanged.

Release 1.4.1
-------------

Release 1.4.1 is commit a7e2eab. It takes the enable case's read list of
the specification's locked cases (design review, finding 31): the
six-channel case reads channel 4's power after its fourth output tick, the
case generator refuses a case whose seconds cannot hold their ring reads
and event writes, and ``tb/pending`` is empty. Nothing that builds a layout
changed. The commit was cloned into four fresh folders beside the working
copy, each with an empty build folder and an empty HOME, and each clone ran
its level's release target with 4 threads: ``bbc`` on CPUs 4 to 7, ``bbc8``
on 8 to 11, ``bbc_160mhz`` on 0 to 3, all three from 22:21 UTC, and
``bbc_eco1`` on 12 to 14 from 22:22.

Two runs met the machine's memory in the sign-off stage. With four
sign-off runs started, 9 GB were left while they were still early, and
``bbc_eco1``'s sign-off, which had just begun after its layout, revision,
digest check and proof, was stopped with SIGTERM to free memory. The
three others went on,
and at 47,662 of 48,327 MiB in use the kernel killed the sign-off process of
``bbc8`` after its sdc group (1,232 s), with no verdict, so that run
failed. Both were run once more from their stage, ``make release`` in the
same clone with the layout stages up to date (the digests checked again),
side by side on CPUs 0 to 6 and 7 to 14, once the other two had ended.

release-8 (``make release``, 2,180 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  slack        42 of 42 items passed, 491 s
    PASS  equiv        6 of 6 items passed, 519 s
    PASS  gatesim      22 of 22 items passed, 1148 s
    PASS  power        4 of 4 items passed, 1159 s
    PASS  rtl          7 of 7 items passed, 1559 s
    PASS  mutants      2 of 2 items passed, 1626 s
    PASS  lvs          10 of 10 items passed, 1719 s
    PASS  drc          3 of 3 items passed, 1778 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

bbc8-release-6 (``make LEVEL=bbc8 release``, the rerun from the sign-off
stage, 1,585 s)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 265 s
    PASS  slack        42 of 42 items passed, 417 s
    PASS  equiv        6 of 6 items passed, 836 s
    PASS  power        4 of 4 items passed, 914 s
    PASS  gatesim      22 of 22 items passed, 1140 s
    PASS  mutants      2 of 2 items passed, 1281 s
    PASS  rtl          7 of 7 items passed, 1386 s
    PASS  lvs          10 of 10 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 1461 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

eco1-release-4 (``make LEVEL=bbc_eco1 release``, the rerun from the
sign-off stage, 1,385 s)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 102 s
    PASS  slack        42 of 42 items passed, 334 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  frozen       10 of 10 items passed, 452 s
    PASS  power        4 of 4 items passed, 794 s
    PASS  equiv        6 of 6 items passed, 871 s
    PASS  gatesim      24 of 24 items passed, 930 s
    PASS  mutants      2 of 2 items passed, 1053 s
    PASS  rtl          7 of 7 items passed, 1200 s
    PASS  lvs          10 of 10 items passed, 1240 s
    PASS  drc          3 of 3 items passed, 1269 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc_eco1: 31 passed; not applicable: rebuilt, levels, faults
    OWN CHECKS PASS

g160-release-2 (``make LEVEL=bbc_160mhz release``, 2,232 s)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  electrical   19 of 19 items passed, 469 s
    PASS  slack        42 of 42 items passed, 533 s
    PASS  equiv        6 of 6 items passed, 812 s
    PASS  clocks       16 of 16 items passed, 905 s
    PASS  routing      6 of 6 items passed, 1117 s
    PASS  power        4 of 4 items passed, 1237 s
    PASS  gatesim      22 of 22 items passed, 1269 s
    PASS  rtl          7 of 7 items passed, 1585 s
    PASS  ir           2 of 2 items passed, 1594 s
    PASS  mutants      2 of 2 items passed, 1632 s
    PASS  lvs          10 of 10 items passed, 1780 s
    PASS  drc          3 of 3 items passed, 1802 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbc_160mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS

Each run rebuilt its layout with the database, DEF and GDS equal to its
release digests (``runs/release_1.3.sha256`` for ``bbc`` and ``bbc8``, and
the DEF and GDS of the ``bbc`` that ``bbc_eco1`` starts from, whose
database matches them too (``sha256sum --check`` after the run); ``runs/release_1.4.sha256`` for
the grade) and proved the routed netlist equal to the RTL with the
register copies folded (EQUIVALENT, exit 0: 127 copies at ``bbc``, 212 at
``bbc8``, 167 at the grade), the revision's equal to the patched copy with
the spare flops named from its record. The own checks passed at every
level: scan shift through all nine chains (traced lengths 1,231 or 1,232 at
``bbc`` and the revision, 1,617 or 1,618 at ``bbc8``, 1,236 or 1,237 at the
grade, and 178 in clk_ring), the four-state checks on the RTL and the final
netlist, TopMetal2, the pins and outline against release 1.2, the
revision's GDS base layers against release 1.3's, and the clocks at slow
and fast. The record check held every main figure to the rows of runs
r13-bbc, r13-bbc8, eco1-sig and g160-sig in ``runs/signoff.csv``, which
stay as they are.

The grade is signed off: its enable run passes on the RTL and on both
netlists at 6.25 ns, and coverage (lines 99.435%, branches 98.098%) and
mutants (28 of 30 and 17 of 20; survivors 28, 29, 100, 101 and 105, those
of ``bbc``) are counted over all eleven bench runs. These equal run
er-g160's measurement and the lower bounds of run g160-ten.

The released levels' bench now runs the new enable case at 7.142 ns. No
figure of ``bbc``, ``bbc8`` or ``bbc_eco1`` in the sign-off reports moved
against release 1.4's runs release-7, bbc8-release-5 and eco1-release-3:
every figure is equal but the simulator's time. Their coverage and mutant
counts are unchanged (``bbc``: 28 of 30, 17 of 20; ``bbc8``: 27 of 30, 17
of 20; ``bbc_eco1``: 28 of 30, 17 of 20).

Every file that the four runs hand off is byte for byte release 1.4's
build of the same level: the final database, DEF, GDS and netlist, the
LEF, slow and fast Liberty, SPEF, netlist and SDC by mode of the views,
and the clone stage's record. ``runs/release_1.4.1.sha256`` holds their
digests; ``sha256sum --check`` on it passes in each clone. The layout
pictures are those committed. The clone records of ``bbc`` and ``bbc8`` in
``runs/`` had kept release 1.2's tables; they now hold these runs' tables.
The grade's latency record (``runs/latency.rst``) is read from this run's
logs.

Left out, as for release 1.4: the kit's extra DRC rules (runs/drc_extra.rst;
the layouts are those that ran them), density and fill, scan capture and
ATPG, and the NW.b1 markers inside the SRAM footprints.
