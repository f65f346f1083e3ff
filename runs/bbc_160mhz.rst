The 160 MHz grade, release 1.4
==============================

``bbc_160mhz`` is ``bbc`` of release 1.3, the same RTL and synthesized
netlist, laid out for clk_core at 6.25 ns inside release 1.2's die with its
pins (plan, section A 160 MHz speed grade of the six-channel macro). Every
layout below ran with 4 threads. Slack is setup at slow with 5% OCV and
0.2 ns uncertainty, and hold at fast and slow with 50 ps, unless a row says
otherwise. "Flow" figures are the flow's own timing after the routed ECO
(both corners in one session, its own extraction); "sign-off" figures are
those of ``signoff run``. The class lists are written by
``scripts/class_list.tcl`` (``make LEVEL=bbc_160mhz class-list`` and
``class-list-base``): placement and clock-tree stages in the flow's own
session on its databases, routed layouts in OpenROAD from the DEF and the
extracted parasitics of ``make views``, one corner a session.

Where release 1.3 stands at 6.25 ns
-----------------------------------

Run ``g160-base`` (commit 4245bd3, ``make LEVEL=bbc_160mhz
class-list-base``): release 1.3's routed ``bbc``, rebuilt by make and held
to its digests in runs/release_1.3.sha256, timed with the grade's func and
shift constraints and that layout's extracted parasitics, before any
change. Each failing endpoint counts once, in the class of its worst path.

.. list-table:: Failing endpoints of release 1.3's bbc at 6.25 ns, func, slow, setup
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - total (ns)
     - worst endpoint, and the start of its path
   * - SRAM read into the pin registers
     - 5
     - -0.104
     - -0.360
     - ``g_group[0].u_group.pin01_b[1][5]``, from ``u_sram_b``
   * - stage after the pin registers
     - 0
     -
     -
     - (the worst onward path from a pin register is -0.103 ns, into
       lane 2's pre-add, whose endpoint's worst path starts elsewhere)
   * - lanes' pre-adds (``sum_1``)
     - 15
     - -0.376
     - -2.088
     - ``g_group[1].u_group.u_lane2.sum_1[15]``, from the operand select
       ``comp2[0]``
   * - 17x14 products
     - 18
     - -0.172
     - -1.319
     - ``g_group[0].u_group.g_mouth[1].u_lane.product[28]``, from
       ``sum_1[4]``
   * - clock-gate enables
     - 0
     -
     -
     -
   * - sideband arithmetic
     - 50
     - -0.183
     - -3.180
     - ``u_sideband_east.g_channel[0].g_sideband[1].s3_delta[8]``, from
       ``engine_i[1]``
   * - ports
     - 0
     -
     -
     -
   * - 6.0 ns bounds (crossings, reset pins)
     - 0
     -
     -
     -
   * - reset recovery
     - 0
     -
     -
     -
   * - others: ``hilbert``
     - 5
     - -0.327
     - -1.019
     - ``g_group[2].u_group.g_mouth[1].u_lane.hilbert[5]``, from the
       select ``select_3[1]``
   * - others: ``lane_result``
     - 6
     - -0.149
     - -0.592
     - ``g_group[2].u_group.g_mouth[1].u_lane.g_result[1].lane_result[5]``
   * - others: lane 2 accumulators
     - 2
     - -0.022
     - -0.034
     - ``g_group[1].u_group.u_lane2.g_accumulator[2].accumulator[35]``

In all 101 endpoints fail, worst -0.376 ns, total -8.592 ns. Hold passes:
+0.080 ns at fast and +0.182 ns at slow, in func and shift. Shift setup,
whose binding path is the 6.0 ns bound on the reset pin, has +1.010 ns.
The worst path's slack is lost at one weak gate: an ``sg13g2_a22oi_1``
drives 85 fF at a 1.12 ns edge (0.92 ns of delay), because the repair of
release 1.3 stopped at 7.142 ns.

The SRAM reads, each with the worst onward slack of its pin registers and
the worst read-and-next-stage pair (a pin register's read slack plus its
worst onward slack, which is the pair's slack against 2 x 6.25 ns whatever
the clock skew at the pin register):

.. list-table:: SRAM reads of release 1.3's bbc at 6.25 ns (slow, OCV)
   :header-rows: 1

   * - SRAM
     - read slack (ns)
     - SRAM clock, capture clock (ns)
     - offset (ns)
     - data after the SRAM clock (ns)
     - setup (ns)
     - onward worst (ns)
     - pair worst (ns)
   * - group 0, a
     - +0.157
     - 2.383, 2.131
     - +0.252
     - 5.468
     - 0.327
     - +0.270
     - +0.486
   * - group 0, b
     - -0.104
     - 2.353, 2.135
     - +0.218
     - 5.708
     - 0.346
     - +0.101
     - +0.301
   * - group 1, a
     - +0.245
     - 2.139, 2.063
     - +0.076
     - 5.464
     - 0.326
     - +0.045
     - +0.357
   * - group 1, b
     - +0.185
     - 2.230, 2.089
     - +0.141
     - 5.464
     - 0.322
     - -0.103
     - +0.122
   * - group 2, a
     - -0.044
     - 2.170, 1.999
     - +0.171
     - 5.673
     - 0.361
     - +0.320
     - +0.591
   * - group 2, b
     - +0.245
     - 2.182, 2.053
     - +0.129
     - 5.465
     - 0.326
     - +0.434
     - +0.709

The offset is the SRAM clock pin's late arrival less the early arrival at
the capture register of its worst read; positive is later. The read
budget (design review finding 26): the SRAM's data is valid 5.46 to
5.71 ns after its clock edge (the macro's clock to output with the 5% late
derate, and the wire to the pin register), the pin registers are scan
flops with 0.32 to 0.36 ns of setup, and the uncertainty takes 0.2 ns, so
a read needs 5.99 to 6.27 ns of the 6.25 ns before any clock offset. In
release 1.3 every SRAM was clocked 0.08 to 0.25 ns after its pin registers.
Every pair had +0.12 ns or more against 12.5 ns.

The means chosen from this list, with the class each serves and the gain
expected from it:

- Repair to the grade's constraints at every stage (all classes): the
  failing paths are gates sized for 7.142 ns, not adders; about 0.4 ns on
  the worst path.
- A clock tree with larger trunk and root cells (every class): 5% OCV acts
  on the unshared part of each path's clock, about 2.1 ns of 2.3 ns at
  the registers; some 0.05 ns.
- Register copies from the placed timing at 6.25 ns with the threshold at
  the same share of the period (pre-adds from the operand selects ``comp``,
  ``comp2``, ``select_3``, ``read_select_2``).
- The SRAM clock pins ahead of their pin registers (SRAM reads): every
  pair has +0.12 ns or more, so skew can move slack from the onward stage
  to the read; up to 0.2 ns on the reads. This was built in trial 7, once
  trial 6 showed the reads as the binding class.
- No new synthesis: no class comes from mapping, and release 1.3's
  netlist starts the fixed outline at 53.9% utilization (floorplan check
  of the level). No placement by data flow until a class list after the
  clock tree asks for it.

The transition limit, the margins against sign-off's extraction, the
larger reset trees and the ECO's hold margin were not in this list: the
trials' sign-off runs asked for them (below).

Trials
------

Trial 1 ran the flow of release 1.3 unchanged with the grade's
constraints. Each later trial changed what the one before it showed; the
experiments ran single stages from a trial's saved databases.

.. list-table:: Trials of bbc_160mhz
   :header-rows: 1

   * - run
     - change
     - placement, clock tree, route (flow, ns)
     - sign-off setup, hold (ns)
     - insertion at the registers (ns)
     - cell area (um2), copies
   * - g160-t1
     - release 1.3's flow, the grade's constraints
     - -1.456, +0.196, +0.073
     - -0.065 (4 endpoints, total -0.157), +0.085
     - 2.19 to 2.60
     - 1,066,874; 111 registers, 218 copies
   * - g160-a
     - from t1's clone stage: the trunk may use sg13g2_buf_16
     - tree +0.175, route +0.140
     -
     - 2.06 to 2.21 after the tree
     - 1,065,336
   * - g160-b
     - as a, and a sg13g2_buf_16 root
     - tree +0.138, route +0.208
     -
     - 1.94 to 2.11 after the tree
     - 1,070,062
   * - g160-c
     - as a without sg13g2_buf_2, leaf clusters of 60 um
     - tree +0.176
     -
     - 2.06 to 2.20 after the tree
     -
   * - g160-d
     - as b, from t1's repair stage, copy threshold 0.875 ns
     - tree +0.206, route +0.248
     -
     - 1.62 to 1.93 after the tree
     - 1,064,692; 98, 192
   * - g160-t2
     - d, 0.75 ns transition limit, 0.1 ns setup margin
     - -0.374, +0.221, +0.185
     - +0.265, +0.067; 8 pins over 0.75 ns
     - 1.97 to 2.24
     - 1,084,040; 91, 178
   * - g160-t3
     - reset trees one size up
     - -0.379, +0.272, +0.184
     - +0.286, +0.076; 1 pin over
     - 1.86 to 2.12
     - 1,090,944; 90, 175
   * - g160-t4
     - the flow repairs to 0.65 ns
     - -1.442, +0.172, +0.175
     - +0.220, -0.008; 7 pins over
     - 1.77 to 2.09
     - 1,095,870; 87, 164
   * - g160-t5
     - a second design-rule repair in the ECO, ECO hold margin 0.1 ns
     - final +0.175
     - +0.220, +0.076; the same 7 pins over
     -
     - 1,105,697
   * - g160-t6
     - the limit on clock and data paths only, no second repair
     - -0.005, +0.170, +0.137
     - +0.089, +0.116 (full run)
     - 1.67 to 1.95
     - 1,105,403; 88, 167
   * - g160-e
     - from t6's clone stage: a sg13g2_buf_4 behind each of the 12 pin
       bank gates
     - route +0.188
     -
     - 1.66 to 1.96
     - 1,104,396
   * - g160-f
     - from t6's clone stage: SRAM clock pins one buffer up the tree
     - route +0.225
     -
     - 1.66 to 1.95
     -
   * - g160-g
     - the same, two buffers up
     - route +0.341
     -
     - 1.66 to 1.95
     -
   * - g160-t7
     - g in the full flow (commit 8362a12 with e8f7068)
     - -0.005, +0.254, +0.341
     - +0.354, +0.108 (run g160-sig)
     - 1.66 to 1.95
     - 1,103,774; 88, 167

What each trial showed:

- t1: repair to 6.25 ns closed every class in the flow (+0.073 ns), but
  sign-off read -0.065 ns on lane 2's pre-add from ``comp2[0]``: an
  ``sg13g2_nand2_1`` drove 150 fF at a 1.46 ns edge (1.61 ns of delay).
  Sign-off's extraction read about 12% more capacitance than the flow's
  on these nets (133 fF there). The full sign-off run also failed the
  bench's enable run (below).
- a to d: the tree's depth, not its leaves, set the insertion delay;
  buf_16 in trunk and root took it from 2.19-2.60 to 1.62-1.93 ns in d.
  The copy threshold at 14% of the period (0.875 ns, the share that
  1.0 ns is of 7.142 ns) copied 98 registers in place of 111 at no loss.
- t2: the transition limit closed the weak-gate paths (sign-off +0.265 ns);
  the limit then showed the held tree of the reset's complement, with
  edges of 0.86 ns under a buf_4 at its second level.
- t3: reset trees one size up cleared those; one net that the flow had
  under 0.75 ns read 0.79 ns at sign-off, the same extraction gap.
- t4: with the flow at 0.65 ns, port hold at fast read -0.008 ns at
  sign-off (``smp_data[3]``), where the flow had +0.052 ns: the flow's
  session holds both corners and its fast tree came out about 0.06 ns
  quicker at the port registers. Seven reset pins of flops without a
  reset, on a tied net behind an inverter that the timing repair had put
  there, read 0.81 ns; the flow's timer takes a tied net as constant and
  gives it no edge, so its repair never sees it.
- t5: a second design-rule repair did not reach the tied net, for the same
  reason, and added 9,800 um2; it was dropped. The ECO's hold margin of
  0.1 ns mended port hold.
- t6: the limit binds the clock and data paths of both clocks; tied nets,
  which never switch, keep the libraries' 2.5 ns. Sign-off passed its
  timing, electrical and clock checks (+0.089 ns, +0.116 ns). The SRAM read
  was now the grade's worst path: +0.136 ns in the flow, each SRAM clocked
  0.09 to 0.19 ns after the registers that capture it, with +0.31 ns or
  more in every stage after the pin registers.
- e: delaying the pin banks by a buffer behind their gates gained only
  0.05 ns, since the gate's own output lost the tree's load.
- f, g: moving each SRAM clock pin up the tree gains the read alone: the
  pin registers keep their clock, so the onward stage loses nothing. Two
  levels up, where the fanout limit allowed (one for group 1's b), the
  reads had +0.342 ns or more.

Result (trial 7)
----------------

Run ``g160-sig`` (``signoff run signoff/bbc_160mhz.toml --record`` on
trial 7's layout): SIGNOFF OPEN, 25 checks passed; open are only the
bench's enable run and the coverage, mutant and gate-level checks that
need it (below). Setup +0.354 ns (func, slow), +1.456 ns (shift, slow);
hold +0.108 ns (fast) and +0.318 ns (slow); placed standard cells
1,103,774 um2 (budget 1,116,000 um2, utilization 68.4%); workload power
95.81 mW at 6.25 ns (budget 127.8 mW; typical corner, an estimate without
glitches); static IR drop 0.141%; clock skew 0.308 ns and mean insertion
delay 1.821 ns (sign-off's figures); port skew 0.102 ns. Global routing
left 5 tracks of overflow on 5 gcell edges (release 1.3: 9), and detailed
routing ended with no violation. The routed netlist is proved equal to
the RTL (``make LEVEL=bbc_160mhz equiv-final``, EQUIVALENT, copies folded).

.. list-table:: Class lists of trial 7
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold (ns)
     - failing endpoints
   * - placement (ideal clocks, before repair)
     - -0.005
     -
     - 1, a pre-add: ``g_group[0].u_group.u_lane2.sum_1[15]``
   * - clock tree (placement parasitics)
     - +0.254
     - +0.100 (fast)
     - 0
   * - route (extracted)
     - +0.342
     - +0.116 (fast), +0.308 (slow)
     - 0
   * - route, shift
     - +1.749
     - +0.116 (fast)
     - 0

.. list-table:: SRAM reads of trial 7, routed (slow, OCV)
   :header-rows: 1

   * - SRAM
     - read slack (ns)
     - SRAM clock, capture clock (ns)
     - offset (ns)
     - onward worst (ns)
     - pair worst (ns)
   * - group 0, a
     - +0.552
     - 1.402, 1.657
     - -0.256
     - +0.570
     - +1.139
   * - group 0, b
     - +0.566
     - 1.396, 1.659
     - -0.263
     - +0.406
     - +0.987
   * - group 1, a
     - +0.559
     - 1.369, 1.569
     - -0.200
     - +0.804
     - +1.372
   * - group 1, b
     - +0.342
     - 1.610, 1.593
     - +0.018
     - +0.754
     - +1.168
   * - group 2, a
     - +0.605
     - 1.340, 1.592
     - -0.252
     - +0.906
     - +1.516
   * - group 2, b
     - +0.516
     - 1.406, 1.622
     - -0.216
     - +0.849
     - +1.380

Five SRAMs are clocked 0.20 to 0.26 ns ahead of their pin registers; group
1's b moved one level only (the next net up had 8 loads) and is clocked
0.018 ns after them, which makes its read the worst routed path of the
grade in the class list. The clock report of the own checks (slow,
extracted): clk_core reaches 9,889 register pins at 1.662 to 1.945 ns
(0.283 ns apart), the 211 clock gates at 0.499 to 1.400 ns and the SRAMs at
1.340 to 1.610 ns; at fast the registers see 0.613 to 0.901 ns. The clock
gates' enables have no failing endpoint at any stage.

Register copies: 88 registers with 167 copies (runs/clones_bbc_160mhz.rst).
Spare cells: 44 clusters (4 control), 48 flops, 9,529 um2, placed by the
rules of release 1.3 from the 6.25 ns trial placement, whose ten worst
paths (lane 1's pre-adds of group 2, -2.57 to -2.44 ns before any repair)
set the keep-outs. The layout picture is runs/layout_bbc_160mhz.png.

The bench at 6.25 ns
--------------------

The locked bench runs at 6.25 ns (+period_ns from the level's design
description), as do the gate-level runs and the power workload. In
release 1.4, ten of its eleven runs passed on the RTL, the synthesized and
the final netlist. The enable run failed on all three with the same message: "event write for
word 123 started 6 cycles late" at core cycle 6023. The bench reads
registers through the ring between events and holds a read back only when
an event is due within 100 core cycles (``PACKET_CORE_CYCLES``). From the
overrun, a ring read takes about 106 core cycles at the grade's ratio of
6.4 ring cycles a core cycle, some 16.6 ring cycles, which would be about
93 core cycles at bbc's ratio of 5.6 (estimates). The bench that sign-off
built, on the same RTL, passes the enable run at 6.35 ns and at every
slower period tried (6.4, 6.5, 6.6, 6.7, 6.8, 7.0 and 7.142 ns), and fails
at 6.3 ns (3 cycles late) and at 6.25 ns, with three seeds alike. The ring unit bench, which
checks the ring and register file at 6.4 ring cycles a core cycle, passes
(tests/ring). The bench is locked, so its run stayed in as a listed miss
(tb/pending), and with it the coverage and mutant checks, which need every
run to pass: the level's coverage and mutant figures could not be taken by
its sign-off run.

After release 1.4 the window was set in time (runs/bench_window.rst). The
event write then starts on time, and the enable run fails in the case
instead: its third second cannot hold eight register reads and the write
at 6.4 ring cycles a core cycle, whatever the window. The lock took the
revised bench (commit 8bad9d5); the case change, with a check in the case
generator, stood as ``tests/enable_reads.patch`` until the lock took it,
and with it every bench, gate-level, coverage and mutant check of the
grade passed at 6.25 ns on a scratch clone (run er-g160, a measurement).

Release 1.4.1 (commit a7e2eab) holds the case, and ``tb/pending`` is
empty. The release run ``g160-release-2`` judged release 1.4's layout,
rebuilt byte for byte, with every check in: SIGNOFF PASS under the release
bars, 30 passed, with the bench's 11 runs on the RTL, 22 of 22 gate-level
items on the synthesized and final netlists, lines 99.435%, branches
98.098% and mutants 28 of 30 and 17 of 20 with the survivors below
(runs/release.rst, section Release 1.4.1).

In release 1.4, to count them at 6.25 ns all the same, ``signoff/bbc_160mhz_ten.toml`` is
the grade's configuration with the other ten runs
(``designs/bbc_160mhz_ten.json``), a measurement and not a sign-off; a run
left out can only lower both counts. Run ``g160-ten`` (``signoff run
signoff/bbc_160mhz_ten.toml --only lock,design,bench,coverage,mutants``,
6 minutes): lines 99.435% (1,407 of 1,415), branches 98.098% (361 of
368), mutants 28 of 30 in all modules and 17 of 20 in control logic, the
same as ``bbc`` at 7.142 ns. The five survivors are of the kinds listed
for ``bbc`` (design review, section Surviving mutants): the mixer's early
``word_valid`` (28), bit 14 of the ignored-tick counter (29), the
off-frame flag (100) and channel 5's ``advance_enable`` (105) without
reset, and a bank gate's reset term (101, here the gate of an accumulator
of group 0's lane 0).

Not done
--------

- Placement by data flow: no class list after the clock tree showed a
  pre-add, product or lane 2 select failing, so no fence or group was
  tried.
- A new synthesis: not needed; the level starts from release 1.3's
  netlist, at 53.9% starting utilization on the fixed outline.
- Group 1's b SRAM sits one level up only; a dedicated branch for it was
  not tried.
- The repair's order of sizing and buffering was left as the flow's
  repair commands take it; no option for it was set.
- Routing was not switched to a timing-driven mode, and the layer
  adjustments of ``bbc`` were kept: after the clock tree no class failed,
  and global routing left 5 tracks of overflow on 5 gcell edges.
- Three attempts per class were not needed: every class closed by trial
  7, and the only open items of release 1.4 were the bench's, which
  release 1.4.1 closed.
