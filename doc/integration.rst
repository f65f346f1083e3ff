Baseband converter integration notes
====================================

``bbc`` is delivered as one flat hard macro with six channels, ``bbc8``
with eight, ``bbc_160mhz`` is ``bbc`` closed at 160 MHz in the same die,
and ``bbc_tall`` is ``bbc`` as a macro of its own in ``bbc``'s die turned a
quarter, for a slot taller than wide. Each needs two clocks, two resets and one supply pair, and none has an
analog pin. These notes give what the chip needs to place, feed, clock,
test and time a macro. The ports, ring packets and registers are in the
interface note, and the reasons behind the numbers are in the plan.

The table gives release 2.1, the current release, and ``bbc_tall``,
which release 2.2 adds. Its figures come from the sign-off runs sig4-bbc,
sig4-bbc8, sig4-g160 and sig-tall-1 and from the own clock report of each
corner's extraction on those layouts. ``bbc_tall`` is signed off on a
scratch clone whose testbench carries the branch for its top, which the
locked bench does not yet have (``runs/bbc_tall.rst``). The sections after
the changes of each release keep the figures of the release they were
written for where this table has newer ones.

.. list-table::
   :header-rows: 1

   * - item
     - ``bbc``
     - ``bbc8``
     - ``bbc_160mhz``
     - ``bbc_tall``
   * - die
     - 1,835.52 x 1,156.68 um
     - 2,102.40 x 1,323.00 um
     - 1,835.52 x 1,156.68 um
     - 1,156.68 x 1,835.52 um
   * - pins (west, east, north), placed as release 1.2's abstract
     - 37, 26, 40
     - 37, 34, 40
     - 37, 26, 40
     - 37, 26, 40, placed by the level's own data flow (section Changes in release 2.2)
   * - ``clk_core``, ``clk_ring``
     - 7.142 ns, 40 ns; 40 ns both in shift
     - 7.142 ns, 40 ns; 40 ns both in shift
     - 6.25 ns, 40 ns; 40 ns both in shift
     - 7.142 ns, 40 ns; 40 ns both in shift
   * - corners
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C (SRAM
       model -55 C)
     - the same
     - the same
     - the same
   * - Liberty release of flow, views and sign-off
     - kit tree 0.1.4
     - kit tree 0.1.4
     - kit tree 0.1.4
     - kit tree 0.1.4
   * - ``clk_core`` insertion at the registers, slow and fast (min / mean
       / max)
     - 2.286 / 2.443 / 2.597 ns, 0.941 / 1.003 / 1.079 ns
     - 2.593 / 2.757 / 2.979 ns, 1.025 / 1.113 / 1.248 ns
     - 2.005 / 2.173 / 2.402 ns, 0.861 / 0.929 / 1.054 ns
     - 2.101 / 2.197 / 2.324 ns, 0.828 / 0.881 / 0.928 ns
   * - ``clk_core`` insertion at the SRAMs, slow
     - 2.379 to 2.530 ns
     - 2.602 to 2.836 ns
     - 1.702 to 2.059 ns
     - 2.145 to 2.211 ns
   * - ``clk_ring`` insertion at the registers, slow and fast
     - 0.698 to 0.729 ns, 0.286 to 0.296 ns
     - 0.742 to 0.760 ns, 0.300 to 0.310 ns
     - 0.528 to 0.542 ns, 0.225 to 0.236 ns
     - 0.616 to 0.627 ns, 0.251 to 0.258 ns
   * - mean ``clk_core`` arrival in sign-off, slow and fast (the port
       budgets count from it)
     - 2.349 and 0.959 ns
     - 2.667 and 1.070 ns
     - 2.078 and 0.882 ns
     - 2.110 and 0.841 ns
   * - setup slack at slow, func and shift
     - +0.204 and +1.201 ns
     - +0.264 and +1.357 ns
     - +0.172 and +1.166 ns
     - +0.957 and +2.512 ns
   * - hold slack at fast and slow
     - +0.054 and +0.200 ns
     - +0.080 and +0.119 ns
     - +0.048 and +0.100 ns
     - +0.083 and +0.211 ns
   * - port register skew
     - 0.125 ns
     - 0.151 ns
     - 0.157 ns
     - 0.042 ns
   * - workload power, typical estimate
     - 85.1 mW
     - 109.4 mW
     - 96.4 mW
     - 82.2 mW
   * - static IR drop
     - 0.171%
     - 0.147%
     - 0.115%
     - 0.197%
   * - views (``make views``, ``build/<level>/views``)
     - ``bbc.lef``, ``bbc.v``, ``bbc_slow_func.lib``,
       ``bbc_fast_func.lib``, ``bbc_slow_shift.lib``,
       ``bbc_fast_shift.lib``, ``bbc_slow.spef``, ``bbc_fast.spef``,
       ``bbc_func.sdc``, ``bbc_shift.sdc``
     - the same with ``bbc8``
     - the same with ``bbc_160mhz``, in ``build/g160/views``; Liberty
       libraries ``bbc_160mhz_<corner>_<mode>``, cell ``bbc``
     - the same with ``bbc_tall``, in ``build/tall/views``; cell
       ``bbc_tall``

Changes in release 2.2
----------------------

Release 2.2 adds ``bbc_tall`` and changes no layout of the other levels:
``bbc``, ``bbc8`` and ``bbc_160mhz`` rebuild release 2.1's databases, DEF
and GDS byte for byte (run relay-22). Every view now begins with a
``Level:`` line beside its corner, mode, Liberty release and source run,
and the view files and Liberty libraries carry the level in their names. A
chip must read again:

- the grade's views, which are now ``bbc_160mhz_slow_func.lib`` and so
  on, with the libraries named ``bbc_160mhz_<corner>_<mode>`` in place of
  ``bbc_<corner>_<mode>``, so that the grade and ``bbc`` can be read in one
  session. The cell stays ``bbc`` and every arc is unchanged;
- nothing else of ``bbc`` or ``bbc8``: their views differ from release
  2.1's only in the added header line.

``bbc_tall`` is the six-channel converter bit for bit (RTL, bench figures,
registers, ring, latency 526 cycles), with the cell name ``bbc_tall`` and
its own views. Against ``bbc`` it differs in:

- the die, 1,156.68 x 1,835.52 um, with the core 11.52 um from the west
  edge, 11.88 um from the east, 11.34 um from the south and 13.56 um from
  the north;
- the pin places along the same edges (names, layers and 0.2 x 0.72 um
  shapes stay):

  ================================================  ======  =====================
  pins                                              edge    place (um)
  ================================================  ======  =====================
  ``clk_core``                                      west    y 872.34
  ``smp_data[31:0]``, ``smp_valid``, ``smp_tick``,  west    y 903.42 to 931.98
  ``smp_diode``
  ``rst_core_n``                                    west    y 963.06
  ``sb_data[23:0]``, ``sb_valid``, ``sb_tick``      east    y 896.70 to 938.70
  ring, ``clk_ring``, ``rst_ring_n``, ring scan     north   x 169.92 to 190.08
  ``scan_in[7:0]``                                  north   x 87.84 to 1,068.96
  ``scan_out[7:0]``, ``scan_en``, ``test_mode``     north   x 574.08 to 582.72
  ================================================  ======  =====================

  Each pin's exact shape is in ``bbc_tall.lef`` and in
  tests/cases/pins/bbc_tall_r22.txt;
- the supply straps: 15 VSS and 15 VDD TopMetal1 straps, 2.2 um wide,
  VSS from y = 10.71 to 1,822.18 um and VDD from 11.12 to 1,822.59 um, VSS
  first at x = 24.02 um and VDD 37.8 um east of each, 75.6 um apart per
  net; the same rules for the chip's TopMetal2 grid as at ``bbc``;
- its clock insertion and timing figures (table above). The views are
  written as at the other levels, per corner and mode.

Changes in release 1.2
----------------------

Release 1.2 keeps the ports, their edges and layers, the clocks, resets,
budgets and SRAMs, and recovers area and power inside the block. For the
chip, the outline, the pin positions along the edges, the number of supply
straps, the clock insertion delay and the power change. The figures of
release 1.2 come from the sign-off runs with the record written on the
release layouts (run records r12-bbc-5 and r12-bbc8-8), and those of
release 1.1 from release-1 and bbc8-release-1. The sections below still
give release 1.1's figures where this table has a newer one.

.. list-table::
   :header-rows: 1

   * - item
     - ``bbc`` 1.1
     - ``bbc`` 1.2
     - ``bbc8`` 1.1
     - ``bbc8`` 1.2
   * - die
     - 1,937.28 x 1,220.94 um
     - 1,835.52 x 1,156.68 um
     - 2,215.20 x 1,394.82 um
     - 2,102.40 x 1,323.00 um
   * - west pins (37), span in y
     - 615 to 1,087 um
     - 628 to 1,127 um
     - 699 to 1,153 um
     - 714 to 1,272 um
   * - ``clk_core`` pin, y
     - 615.2 um
     - 627.9 um
     - 699.3 um
     - 713.6 um
   * - east pins, span in y
     - 334 to 863 um (26)
     - 309 to 817 um (26)
     - 357 to 892 um (34)
     - 379 to 877 um (34)
   * - north pins (40), span in x
     - 21 to 1,902 um
     - 21 to 1,815 um
     - 21 to 2,194 um
     - 21 to 1,925 um
   * - ``clk_ring`` pin, x
     - 1,692.86 um
     - 1,603.68 um
     - 1,926.24 um
     - 1,873.44 um
   * - TopMetal1 straps, VSS and VDD
     - 26 and 25
     - 24 and 24
     - 29 and 29
     - 28 and 27
   * - strap length (y)
     - 10.7 to 1,209.8 um
     - 10.7 to 1,146.0 um
     - 10.7 to 1,383.7 um
     - 10.7 to 1,312.3 um
   * - ``clk_core`` mean arrival at the registers, slow and fast
     - 1.735 and 0.739 ns
     - 2.317 and 0.921 ns
     - 1.958 and 0.785 ns
     - 2.536 and 1.017 ns
   * - ``clk_core`` skew at the registers, slow
     - 0.278 ns
     - 0.416 ns
     - 0.365 ns
     - 0.435 ns
   * - port register skew, slow
     - 0.137 ns
     - 0.182 ns
     - 0.120 ns
     - 0.107 ns
   * - static IR drop, worst rail
     - 0.14%
     - 0.148%
     - 0.155%
     - 0.216%
   * - workload power (typical estimate)
     - 117.7 mW
     - 85.3 mW
     - 151.2 mW
     - 107.6 mW

The straps keep their width (2.2 um), pitch (75.6 um) and first positions
(VSS at x = 24.02 um, VDD 37.8 um east of each VSS strap). The port budgets
count from the mean arrival, so the chip balances its sampler and
formatter registers to the new insertion delay, which is about 0.58 ns
later at slow than release 1.1's: the bank gates add levels to the tree.
The SRAMs draw the same power as before; the registers and the clock
network draw 37 to 40% less.

The main DRC deck's well check writes NW.b1 markers inside the SRAM
footprints, 258 in each macro that stands back to back with another one
(four of six in ``bbc``, six of eight in ``bbc8``; 1,032 and 1,548 in all),
as in release 1.1. Each is a sliver of PWell 1.66 um wide and 18.92 um tall
in the macro's array band next to the 2 um gap. The sign-off command reads
the SRAMs as black boxes and does not count them, and the record of the
extra decks counts only what lies outside them. A chip DRC that runs the
kit's deck flat, with the SRAMs' layout in, will see the same markers
unless it treats the SRAMs as black boxes too. It was not traced whether
they come from the macro's own layout or from the two macros' wells
meeting across the gap.

Changes in release 1.3
----------------------

Release 1.3 puts spare cells into the layouts of both macros, so that a
later change of function can be made in metal only. The RTL, the function,
the latency, the ports, the clocks, the resets and the budgets are those of
release 1.2. So are the outline, the pin positions, the supply straps and
the places of the SRAMs, and a chip floorplan made for release 1.2 takes
release 1.3 unchanged.

The spare cells stand in small clusters on a regular grid over the
standard-cell area, with a few more at the register file (plan, section
Spare cells and a metal revision). Each cluster holds one or two scan
flops, gates, a buffer, a delay cell, an antenna diode and its own tie
cells, with every input tied and every output open.

.. list-table::
   :header-rows: 1

   * - item
     - ``bbc``
     - ``bbc8``
   * - clusters
     - 44
     - 59
   * - spare cells, of which flops
     - 720, 48
     - 964, 64

The own checks compare each abstract with release 1.2's pin by pin, with
its outline (``scripts/compare_pins.py`` against a reference written from
the release 1.2 LEF), and fail on any difference in a pin's name,
direction, use, layer or shape, or in the size and origin. What the chip's
flow sees:

- The LEF has the same outline, pins and obstruction as release 1.2.
- The netlist has more cells. The spare flops are live and stand in the
  ``clk_core`` scan chains, so the chain lengths differ from release 1.2's
  and the tester's patterns must take the new ones. The ring chain is
  unchanged.
- The clock tree and the placement are new, so the insertion delays, the
  Liberty arcs and the power are those of the release 1.3 runs. The spare
  flops draw clock power and every spare cell leakage.
- The GDS is new inside the die, and the chip must take it together with
  the new netlist for its LVS.

The figures that the chip's flow takes from the views, from the sign-off
runs ``r13-bbc`` and ``r13-bbc8`` and the clock report of their extracted
layouts (``scripts/report_clocks.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``bbc``
     - ``bbc8``
   * - ``clk_core`` insertion at the registers, slow
     - 2.111 to 2.484 ns (9,849 pins)
     - 2.199 to 2.579 ns (12,943 pins)
   * - ``clk_core`` insertion at the registers, fast
     - 0.883 to 1.054 ns
     - 0.929 to 1.122 ns
   * - ``clk_core`` insertion at the SRAMs, slow
     - 2.139 to 2.383 ns
     - 2.308 to 2.468 ns
   * - ``clk_ring`` insertion, slow
     - 0.682 to 0.700 ns
     - 0.689 to 0.715 ns
   * - mean ``clk_core`` arrival at the registers in sign-off, slow
     - 2.277 ns
     - 2.399 ns
   * - port register skew
     - 0.111 ns
     - 0.116 ns
   * - static IR drop, worst rail
     - 0.147%
     - 0.170%
   * - workload power, typical estimate
     - 84.48 mW
     - 107.90 mW
   * - scan chains in ``clk_core``
     - 8, of 1,231 or 1,232 flops
     - 8, of 1,617 or 1,618 flops

Changes in release 1.3.1
------------------------

Release 1.3.1 is ``bbc_eco1``, a metal-only revision of release 1.3's
``bbc`` that adds the servo hold as bit 3 of ``control``. While the bit is
set, both servos of the channel keep their thresholds, and with it clear
every output and every ring answer is that of release 1.3 (interface note,
section Servo hold). Release 1.3 ignores bit 3 on a write, so a host that
wrote it set runs the servos on release 1.3 and stops them on release
1.3.1. The interface note gives the bits of ``control`` by level and
release. ``bbc8`` has no release 1.3.1 and takes the hold at its next
all-layer release.

The revision joins spare cells of release 1.3's layout and routes the
changed nets again. No cell is added, removed, resized or moved.

.. list-table::
   :header-rows: 1

   * - item
     - against release 1.3
   * - Metal1 to Metal5, Via1 to Via4
     - changed
   * - every other layer, Cont and TopMetal1 included
     - unchanged, the GDS compared layer by layer by the own checks
   * - outline, pins, abstract (LEF)
     - unchanged
   * - macro name, supply straps, SRAMs
     - unchanged
   * - scan chains
     - the same flops in the same order and lengths
   * - ports, clocks, resets, budgets, latency
     - unchanged

A chip that carries release 1.3 therefore takes release 1.3.1 by changing
the masks of Metal1 to Metal5 and Via1 to Via4 over the block. The timing
models, the SPEF and the netlist are rebuilt from the revision's routed
layout, with ``make LEVEL=bbc_eco1 views`` and ``make LEVEL=bbc_eco1 gds``
into ``build/eco1/views`` and ``build/eco1/layout/final.gds``, and the chip
must time and check the block with these views and not with those of
release 1.3.

Changes in release 1.4
----------------------

Release 1.4 adds ``bbc_160mhz``, a speed grade of the six-channel macro for
a sampler faster than 35 Msps: release 1.3's ``bbc``, the same RTL,
function and spare cells, closed with clk_core at 160 MHz (6.25 ns). It is a
drop-in replacement for ``bbc`` in a chip floorplan made for release 1.2.
``bbc``, ``bbc8`` and ``bbc_eco1`` are unchanged: releases 1.3 and 1.3.1
rebuild from this release byte for byte.

.. list-table::
   :header-rows: 1

   * - item
     - ``bbc_160mhz`` against ``bbc`` release 1.3
   * - footprint, die, pins, pin order and shapes, abstract (LEF outline
       and pins)
     - the same; the own checks compare the LEF's outline and pins with
       release 1.2's
   * - macro name, supply straps and pins, SRAM places
     - the same; the cell name is ``bbc``
   * - clk_core
     - 160 MHz (6.25 ns) in place of 140 MHz; clk_ring 25 MHz as before
   * - sampler
     - 40 Msps, a sample every 4 clk_core cycles as at 140 MHz; the port
       budgets stay in nanoseconds (3.2 ns in, 2.9 ns out, 18 ns on the
       ring)
   * - NCO steps
     - computed for 40 Msps: a step for a frequency f is f / 40 MHz x
       2^32, in place of f / 35 MHz x 2^32
   * - output
     - one word per 32 cycles, 5 Mwords/s, 5 Msps a channel (4.375 at
       140 MHz)
   * - latency
     - 526 cycles on every channel, 3.29 us (3.76 us at 140 MHz)
   * - crossings and reset pins
     - bounded at 6.0 ns in place of 7.0 ns
   * - timing views
     - Liberty at slow and fast written for 160 MHz from the grade's own
       routed layout (``make LEVEL=bbc_160mhz views`` into
       ``build/g160/views``), with its SPEF, netlist and SDC by mode;
       those of ``bbc`` do not serve
   * - ``control`` bit 3
     - ignored on a write, as in release 1.3: the servo hold of release
       1.3.1 is not in this grade
   * - power
     - 95.81 mW on the workload at 6.25 ns (typical estimate, run
       g160-sig), against 84.48 mW for ``bbc`` at 7.142 ns
   * - open in release 1.4
     - the locked bench's enable run failed at 6.25 ns through its own
       scheduling (run record runs/bbc_160mhz.rst, section The bench at
       6.25 ns), so the grade was signed off as open; release 1.4.1
       closes it (below)

The chip times and checks the grade with its own views at 160 MHz. A chip
that keeps 140 MHz keeps ``bbc``. The grade's layout was not signed off at
any other period.

Changes in release 1.4.1
------------------------

Release 1.4.1 changes no layout, netlist or view: every file that the
four levels hand off is byte for byte release 1.4's (digests in
``runs/release_1.4.1.sha256``). The bench's enable case now fits at
6.25 ns, and ``bbc_160mhz`` is signed off as PASS under the release bars
(release run ``g160-release-2``, runs/release.rst). For a chip, the grade
is a drop-in replacement for ``bbc``:

.. list-table::
   :header-rows: 1

   * - item
     - ``bbc_160mhz`` release 1.4.1 against ``bbc`` release 1.3
   * - die, outline, pins, pin order and shapes
     - the same: 1,835.52 x 1,156.68 um, 103 pins on their edges; the own
       checks compare the LEF's outline and pins with release 1.2's
   * - supply
     - the same grid: Metal5 straps over the SRAMs and TopMetal1 straps
       with the VDD and VSS pins, 2.2 um wide at a pitch of 75.6 um, at
       the same positions; nothing on TopMetal2, which stays the chip's.
       Static drop 0.141% of the worst rail (ideal sources on the
       TopMetal1 pins)
   * - macro and cell names
     - the same; the cell is ``bbc``, so a chip holds one of the two
   * - sampler
     - 40 Msps, a sample every 4 clk_core cycles; port budgets as for
       ``bbc`` in nanoseconds (3.2 ns in, 2.9 ns out)
   * - clk_core
     - 160 MHz (6.25 ns)
   * - clk_ring and the ring
     - unchanged: 25 MHz, asynchronous to clk_core, the same packets and
       18 ns budgets
   * - ``clk_core`` insertion at the registers, slow (clock report,
       extracted)
     - 1.662 to 1.945 ns (9,889 pins), against 2.111 to 2.484 ns; the chip
       balances its sampler and formatter registers to the grade's delay
   * - ``clk_core`` insertion at the registers, fast
     - 0.752 to 0.901 ns, against 0.883 to 1.054 ns
   * - ``clk_core`` insertion at the SRAMs, slow
     - 1.340 to 1.610 ns, against 2.139 to 2.383 ns
   * - ``clk_ring`` insertion, slow
     - 0.538 to 0.553 ns, against 0.682 to 0.700 ns
   * - mean ``clk_core`` arrival at the registers in sign-off, slow
     - 1.821 ns, against 2.277 ns
   * - port register skew
     - 0.102 ns, against 0.111 ns
   * - workload power, typical estimate
     - 95.81 mW at 6.25 ns, against 84.48 mW at 7.142 ns
   * - timing views
     - the grade's own, at slow and fast, written one corner per session
       (``build/g160/views``); those of ``bbc`` do not serve
   * - ``control`` bit 3
     - ignored on a write, as in release 1.3

The figures are those of ``g160-release-2`` and ``release-8`` and of the
clock report (``scripts/report_clocks.tcl``) in their own checks.

Changes in release 2.0
----------------------

Release 2.0 gives every level the servo hold, bit 3 of ``control`` (the
interface note, section Servo hold), in all layers. For a new chip,
``bbc`` 2.0 takes the place of ``bbc_eco1``, the metal revision of release
1.3.1: the function at the ports and registers is the same, and a chip
already on release 1.3's masks keeps ``bbc_eco1`` as release 1.4.1 builds
it. The dies, outlines, pins (positions, layers, shapes and order, placed
from release 1.2's abstract and compared with it by the own checks), the
supply grid and its pins are unchanged at every level, so a chip floorplan
made for release 1.2 takes release 2.0 as it is.

The layouts are new, so the timing views, the netlist, the SPEF and the
clock figures are renewed. The slow and fast Liberty views are each written
in a session that loads only their corner, from an extraction scaled to
that corner as sign-off scales its own, and the hand-off SPEF holds the
typical capacitance. The chip balances its sampler and formatter registers
to the new mean arrivals:

.. list-table::
   :header-rows: 1

   * - item
     - ``bbc``
     - ``bbc8``
     - ``bbc_160mhz``
   * - ``clk_core`` insertion at the registers, slow (clock report)
     - 2.204 to 2.630 ns
     - 2.534 to 2.899 ns
     - 1.965 to 2.343 ns
   * - ``clk_core`` insertion at the registers, fast
     - 0.960 to 1.236 ns
     - 1.107 to 1.367 ns
     - 0.906 to 1.143 ns
   * - ``clk_core`` insertion at the SRAMs, slow
     - 2.118 to 2.249 ns
     - 2.543 to 2.754 ns
     - 1.664 to 2.009 ns
   * - ``clk_ring`` insertion at the registers, slow
     - 0.689 to 0.716 ns
     - 0.731 to 0.749 ns
     - 0.521 to 0.534 ns
   * - mean ``clk_core`` arrival in sign-off, slow and fast (release
       1.4.1)
     - 2.340 and 0.924 ns (2.277 and 0.896)
     - 2.668 and 1.070 ns (2.399 and 0.956)
     - 2.079 and 0.883 ns (1.821 and 0.801)
   * - port register skew (release 1.4.1)
     - 0.109 ns (0.111)
     - 0.151 ns (0.116)
     - 0.157 ns (0.102)
   * - workload power, typical estimate (release 1.4.1)
     - 84.3 mW (84.5)
     - 108.4 mW (107.9)
     - 95.4 mW (95.8)
   * - ``control`` bit 3
     - ``hold``, reset 0, read back
     - ``hold``
     - ``hold``

The figures are those of the sign-off runs sig3-bbc, sig3-bbc8 and
sig3-g160 and of the clock report in their own checks, on the layouts
that the release runs rebuilt byte for byte (``runs/release.rst``).

Changes in release 2.1
----------------------

Release 2.1 changes no function, die, pin or supply grid. It puts every
view and the sign-off on the kit tree's Liberty release 0.1.4, which the
flow already read, and renews the timing views. A chip that took release
2.0's views must read these again:

- Liberty models by mode. ``<top>_slow.lib`` and ``<top>_fast.lib`` are
  replaced by ``<top>_slow_func.lib`` and ``<top>_fast_func.lib`` for
  functional operation and ``<top>_slow_shift.lib`` and
  ``<top>_fast_shift.lib`` for scan shift. Each was written with only its
  corner loaded, from that corner's extraction and its mode's constraints,
  without the port drivers. Time setup with the slow model and hold with
  the fast one, each with its mode's SDC. The two modes differ mainly at
  ``rst_core_n`` and ``rst_ring_n``, which test mode takes past their
  synchronizers.
- SPEF by corner. ``<top>.spef`` (the typical extraction) is replaced by
  ``<top>_slow.spef`` and ``<top>_fast.spef``, the flow's extraction with
  the capacitance scaled to the corner (1.057 at slow, 0.830 at fast) and
  written under ``*C_UNIT 1 PF``.
- The SDC views hold their mode's constraints alone. Release 2.0's func
  SDC view carried the flow's false path from ``scan_en``, and its shift
  view the func input delays on ``scan_en`` and ``test_mode``.
- ``scan_en`` and ``test_mode`` have no arc in any model, since each mode
  holds them constant. The chip must keep them static within a mode.
- Every view begins with a comment naming its corner, mode, Liberty
  release and source run. The fast views also say that the SRAM's fast
  model is characterized at -55 C and the standard cells' at -40 C; the
  kit has no SRAM model at -40 C.
- With 0.1.4 the timer takes the top of each input pin's capacitance
  range for late paths and the bottom for early ones. A chip timed with
  the layout tool platform's 0.1.3 copies would read setup about 0.15 to
  0.17 ns better at slow than these figures, and hold a little better.
- ``bbc`` has a new clock tree, built to a tighter skew limit, so its
  netlist, GDS, insertion delays and mean arrivals are new (table at the
  top). ``bbc8`` and ``bbc_160mhz`` keep release 2.0's layouts byte for
  byte; only their views and figures are renewed.

Abstract
--------

The LEF (``bbc.lef``) has the die as its outline, every signal pin on the
die edge and one obstruction over the whole die on Metal1 to TopMetal1, so
the chip can route over the block only on TopMetal2. The block has no shape
on TopVia2, TopMetal2 or above (own TopMetal2 check).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span along the edge
   * - west
     - ``smp_data[31:0]``, ``smp_valid``, ``smp_tick``, ``smp_diode``,
       ``clk_core``, ``rst_core_n``
     - Metal3
     - y = 615 to 1,087 um
   * - east
     - ``sb_data[23:0]``, ``sb_valid``, ``sb_tick``
     - Metal3
     - y = 334 to 863 um
   * - north
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``ring_scan_out``
     - Metal2
     - x = 20 to 940 um
   * - north
     - ``scan_en``, ``test_mode``, ``ring_din[7:0]``, ``ring_din_start``,
       ``rst_ring_n``, ``clk_ring``, ``ring_dout[7:0]``,
       ``ring_dout_start``, ``ring_scan_in``
     - Metal2
     - x = 1,506 to 1,903 um
   * - south
     - none
     -
     -

Each pin is 0.2 um wide and reaches 0.72 um into the die. The LEF carries
the antenna areas of every pin, so the chip's router can check the nets
that it brings to them.

Inside the die, the rows stop 11.34 um from the north and south edges and
11.52 um from the east and west edges, so no cell of the block lies near
the boundary. The chip should keep its own cells 10 um clear of
the west, east and north edges, to leave its router room to reach the pins
on Metal2 and Metal3. The south edge has no pin and needs no more than the
kit's spacing rules.

Supply
------

VDD and VSS are pins on TopMetal1 straps that run north to south over the
full core height (y = 10.7 to 1,210.2 um). They are joined by via stacks to
the Metal1 rails of every row and, over the SRAMs, to Metal5 straps that
cross the macros' Metal4 supply pins. The block has no core ring.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - strap width
     - 2.2 um
   * - pitch of one net
     - 75.6 um
   * - VSS straps
     - 26, the first at x = 24.02 um
   * - VDD straps
     - 25, the first at x = 61.82 um (37.8 um east of each VSS strap)

The chip must connect every strap, by TopMetal2 straps running east to
west that cross them with TopVia2 arrays. Where two of its TopMetal2 lines
are wider than 5 um and run side by side for more than 50 um, they must be
5 um apart (the kit's TM2.bR).

The block's static drop on the workload is 0.14% (1.7 mV) at most on either
rail, with every TopMetal1 pin shape taken as an ideal source. The
specification allows 3% per rail, so 2.86% is left to the chip's grid from
its pads to the straps. A chip grid that joins only some straps, or crosses
them far apart, raises the block's own share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - runs
   * - ``clk_core``
     - west, y = 615.2 um
     - 7.142 ns (140 MHz), 40 ns in scan shift
     - the data path, the registers and the core side of the ring crossings
   * - ``clk_ring``
     - north, x = 1,692.86 um
     - 40 ns (25 MHz)
     - the ring node and its scan chain

The two clocks are asynchronous, and the chip needs no phase relation
between them. Every path between them passes a two-flop synchronizer or is
qualified by one, and is bounded to 7 ns inside the block (plan, section
Crossings). The ring slots are sized for a core period of 7.142 ns against
a ring period of 40 ns (plan, section Slots), so a slower core clock or a
faster ring clock needs that sizing redone. Both clocks must run during
either reset.

The insertion delay from the pin to the clock pins, on the extracted
layout, for the chip's tree balancing:

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -40 C)
   * - ``clk_core``, 10,319 registers
     - 1.574 to 1.851 ns, skew 0.278 ns
     - 0.693 to 0.804 ns, skew 0.111 ns
   * - ``clk_core``, 6 SRAMs
     - 1.578 to 1.705 ns
     - 0.687 to 0.751 ns
   * - ``clk_ring``, 178 registers
     - 0.511 to 0.525 ns, skew 0.014 ns
     - 0.218 to 0.226 ns, skew 0.008 ns

The sign-off run gives the mean arrival at the ``clk_core`` registers as
1.735 ns at slow and 0.739 ns at fast. The port budgets below count from
that mean arrival, so the chip should balance its sampler and formatter
registers to it.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. The minimum length of either is
160 ns (4 clk_ring cycles), with both clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - alone it clears
     - first access after the release
   * - ``rst_core_n``
     - every clk_core register, the configuration included; ``sb_data``,
       ``sb_valid`` and ``sb_tick`` are 0 and the sampler input takes
       nothing
     - the SRAMs are cleared for 64 core cycles, then the core is ready; the
       first ``smp_valid`` sets the input phase and the first tick after it
       frames the data; ring packets to the block get status 02 until the
       core is ready
   * - ``rst_ring_n``
     - the ring node, which forwards nothing during the reset and for the 8
       cycles of its delay after it; a packet in progress is lost
     - the node leaves reset two clk_ring edges after the pin rises, so a
       packet should start no earlier than the third cycle after the
       release (the testbench starts its first one 12 cycles after it); the
       configuration and the data path are not affected

The interface note (section Resets) gives the outcome of a reset that meets
a ring write.

Scan and test
-------------

The scan flops are stitched into eight chains in ``clk_core`` and one in
``clk_ring``, so no chain crosses a domain. Shift runs both clocks at 40 ns
(25 MHz).

.. list-table::
   :header-rows: 1

   * - chain
     - input, output
     - flops
   * - 0 to 6
     - ``scan_in[k]``, ``scan_out[k]``
     - 1,290 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,289
   * - ring
     - ``ring_scan_in``, ``ring_scan_out``
     - 178

``scan_en`` and ``test_mode`` are static in each mode. In functional
operation both are held low. For shift both are held high: ``scan_en``
selects the scan input of every flop and opens every channel clock gate,
and ``test_mode`` makes each synchronized reset follow its pin, so the
tester holds both resets high. The own scan check shifted a single one and
a random pattern through every chain of the final netlist.

Not checked: capture, and test patterns of any kind (no ATPG was run). The
SRAMs are not in any chain, and their BIST port is tied off inside the
block, so the chip has no direct test access to them.

Register ring
-------------

The block is one node of the chip's 8-bit ring. ``ring_din`` and
``ring_din_start`` come from the previous node and ``ring_dout`` and
``ring_dout_start`` go to the next one. The node delays every byte by 8
clk_ring cycles and acts on a packet whose hop count arrives as 0, so the
hop count of a packet for the block is the number of nodes before it. Packets
addressed to it must start at least 17 clk_ring cycles apart.

Port budgets
------------

The budgets are set in ``constraints/bbc_func.sdc`` and count from the mean
clock arrival at the block's registers. The chip's side of each port gets
the rest of the period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
   * - ``smp_data``, ``smp_valid``, ``smp_tick``, ``smp_diode``
     - clk_core
     - input 3.2 ns max, 0 min
   * - ``sb_data``, ``sb_valid``, ``sb_tick``
     - clk_core
     - output 2.9 ns max, 0 min
   * - ``ring_din``, ``ring_din_start``, ``ring_dout``, ``ring_dout_start``,
       ``ring_scan_in``, ``ring_scan_out``
     - clk_ring
     - 18 ns max in and out, 0 min
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - clk_core
     - as the sampler and sideband ports

Inputs are driven by a ``sg13g2_buf_4`` and outputs see 20 fF in these
budgets. Every signal port has its own buffer next to the pin. The
sign-off run measured 0.137 ns of skew between the port registers. The
resets are not timed against a clock, and their assertion is bounded to
7 ns from the pin.

SRAMs
-----

The six SRAMs are driven only by the block. Inside the wrapper their delay
select (``A_DLY``) is tied to 1 as the datasheet asks, the bit mask
(``A_BM``) to all ones, and every BIST input to 0. No SRAM pin reaches the
block's ports.

Latency
-------

Every channel leaves 526 clk_core cycles after its sample's word is
presented at ``smp_data``, after every core reset (runs/latency.rst). The
formatter and the delay model can take this as a constant. One output word
leaves every 32 cycles.

Power
-----

The sign-off run gives 117.7 mW on the testbench's workload at the typical
corner (1.20 V, 25 C), of which 21.0 mW is the clock network, 21.5 mW the
SRAMs and 0.015 mW leakage. This is an estimate: it rests on the typical
models and on the activity of one workload run, and the SRAMs' share comes
from their Liberty model.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file
   * - GDS
     - ``make gds``
     - ``build/flow/layout/final.gds``
   * - LEF abstract
     - ``make views``
     - ``build/flow/views/bbc.lef``
   * - Liberty, func, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``make views``
     - ``build/flow/views/bbc_slow_func.lib``, ``bbc_fast_func.lib``
   * - Liberty, shift, slow and fast
     - ``make views``
     - ``build/flow/views/bbc_slow_shift.lib``, ``bbc_fast_shift.lib``
   * - netlist
     - ``make views``
     - ``build/flow/views/bbc.v``
   * - SPEF, slow and fast
     - ``make views``
     - ``build/flow/views/bbc_slow.spef``, ``bbc_fast.spef``
   * - SDC, functional and shift
     - ``make views``
     - ``build/flow/views/bbc_func.sdc``, ``bbc_shift.sdc``
   * - latency and clone records
     - committed
     - ``runs/latency.rst``, ``runs/clones.rst``

The chip times functional operation with the func models and scan shift
with the shift models, setup with the slow model and hold with the fast
one, each with its mode's SDC and its corner's SPEF for a flat run. Each
model was written in a session of its own, with only its corner's
libraries and that corner's extraction loaded, from its mode's
constraints without the driving cells, so that no driver of the slow
library is counted into its arcs. In both modes every data input carries
setup and hold arcs and every data output a clock-to-output arc, and the
models carry the insertion delay of both clocks (``make check-views``
fails on a timed port without an arc). The SPEFs are the flow's one
extraction with the kit's rules, which are nominal only, scaled to each
corner as sign-off scales its own.

Open for the chip
-----------------

- The kit's extra DRC decks are not part of the release run. A separate run
  of all six on the release layout of release 1.1 found no marker outside
  the SRAMs (runs/drc_extra.rst, run ``drc-extra-1``); its main deck wrote
  the 1,032 NW.b1 markers inside the SRAM footprints described in section
  Changes in release 1.2. The record of release 1.2's runs is in the same
  file.
- The block has fill cells in every free site, but no metal fill. Density
  and fill were not checked in the block and are left to the chip.
- The chip's ring, sampler and formatter logic must meet the port budgets
  above, and its clock tree the insertion delays.

The eight-channel macro
-----------------------

``bbc8`` is the same design at eight channels, a flat hard macro of
2,215.20 x 1,394.82 um with its own LEF, Liberty and GDS cell names, so both
macros can stand in one chip. Everything above holds for it except what this
section gives. Its figures come from the release run ``bbc8-release-1``
(runs/release.rst) and the own checks of that run.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span along the edge
   * - west
     - ``clk_core``, ``smp_diode``, ``smp_valid``, ``smp_tick``,
       ``rst_core_n``, ``smp_data[31:0]``
     - Metal3
     - y = 699 to 1,153 um
   * - east
     - ``sb_data[31:0]``, ``sb_tick``, ``sb_valid``
     - Metal3
     - y = 357 to 893 um
   * - north
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``ring_scan_out``, ``scan_en``,
       ``test_mode``, ``ring_din[7:0]``, ``rst_ring_n``, ``clk_ring``,
       ``ring_din_start``, ``ring_dout[7:0]``, ``ring_dout_start``,
       ``ring_scan_in``
     - Metal2
     - x = 21 to 2,194 um
   * - south
     - none
     -
     -

The abstract has the same form as that of ``bbc``: pins of 0.2 by 0.72 um
on the die edge with their antenna areas, one obstruction over the whole
die on Metal1 to TopMetal1, and no shape on TopVia2 or TopMetal2 (own
TopMetal2 check). The rows stop at the same distances from the edges, and
the same 10 um keep-out on the west, east and north edges is recommended.

.. list-table::
   :header-rows: 1

   * - item
     - ``bbc8``
   * - supply straps
     - TopMetal1, 2.2 um wide, 75.6 um pitch a net, y = 10.7 to 1,384.1 um
   * - VSS straps
     - 29, the first at x = 24.02 um
   * - VDD straps
     - 29, the first at x = 61.82 um
   * - static drop on the workload
     - 0.155% on VDD (1.86 mV), 0.103% on VSS, so 2.85% of the 3% is left
       to the chip
   * - ``clk_core`` insertion, 13,524 registers
     - slow 1.784 to 2.102 ns (skew 0.318 ns), fast 0.757 to 0.934 ns
       (skew 0.177 ns); mean arrival 1.958 ns at slow and 0.785 ns at fast
   * - ``clk_core`` insertion, 8 SRAMs
     - slow 1.801 to 1.882 ns, fast 0.748 to 0.807 ns
   * - ``clk_ring`` insertion, 178 registers
     - slow 0.548 to 0.584 ns, fast 0.235 to 0.249 ns
   * - port budgets
     - those of ``bbc`` (same constraints); port register skew 0.120 ns
       at slow
   * - scan chains
     - ``scan_in[k]`` to ``scan_out[k]``: 1,691 flops in chains 0, 2, 4
       and 6, 1,690 in chains 1, 3, 5 and 7; ring chain 178 flops; eight
       channel clock gates
   * - SRAMs
     - eight, tied off as in ``bbc``
   * - latency
     - 526 clk_core cycles on all eight channels, one word every 32 cycles
       (runs/latency.rst)
   * - power on the workload
     - 151.2 mW at the typical corner, of which 26.8 mW is the clock
       network, 27.5 mW the SRAMs and 0.019 mW leakage (an estimate, as
       for ``bbc``)

The reset assertion from ``rst_core_n`` reaches every reset pin with
1.579 ns to spare against the 7 ns bound in shift, through the reset tree
of the plan (section Reset tree).

The views are built with ``LEVEL=bbc8`` under ``build/bbc8``:
``make LEVEL=bbc8 gds`` gives ``build/bbc8/layout/final.gds``, and ``make
LEVEL=bbc8 views`` gives ``bbc8.lef``, ``bbc8_slow_func.lib``,
``bbc8_fast_func.lib``, ``bbc8_slow_shift.lib``, ``bbc8_fast_shift.lib``,
``bbc8.v``, ``bbc8_slow.spef``, ``bbc8_fast.spef``, ``bbc8_func.sdc`` and
``bbc8_shift.sdc`` in ``build/bbc8/views``, each written as for ``bbc``.
The latency and clone records are ``runs/latency.rst`` and
``runs/clones_bbc8.rst``.

Open for the chip, beyond the items of ``bbc``: the kit's extra DRC decks
found no marker outside the SRAMs on the ``bbc8`` layout of release 1.1
(runs/drc_extra.rst, run ``drc-extra-bbc8-1``), beside 1,548 NW.b1
markers of the main deck inside the SRAM footprints, and density and fill are left to the chip as for
``bbc``. The clock
skew at the registers (0.365 ns in sign-off) is above the plan's aim of
0.30 ns, which no limit of the specification sets.

