Baseband converter integration notes
====================================

``bbc`` is delivered as one flat hard macro with six channels, ``bbc8``
with eight, ``bbc_160mhz`` is ``bbc`` closed at 160 MHz in the same die,
and ``bbc_tall`` is ``bbc`` as a macro of its own in ``bbc``'s die turned a
quarter, for a slot taller than wide. Each needs two clocks, two resets and
one supply pair, and none has an analog pin. These notes give what the chip
needs to place, feed, clock, test and time a macro. The ports, ring packets
and registers are in the interface note, and the reasons behind the numbers
are in the plan.

The table gives release 2.2, the current release, and the sections below
refer to it for every figure that differs by level. Its timing, power and
drop figures come from the sign-off runs sig4-bbc, sig4-bbc8, sig4-g160 and
sig-tall-1, and its clock, scan and power-split figures from run own-23,
which rebuilt the four layouts byte for byte and ran the own checks and
sign-off's power, drop and clock checks on them (run record "Release 2.2: figures for the integration notes").
The reset slack is ``make reset-slack`` on the same layouts
(run records "Release 2.1: one timing basis" and "The tall level
bbc_tall, release 2.2").
``bbc_tall`` is signed off on a scratch clone whose testbench carries the
branch for its top, which the locked bench does not yet have
(run record "The tall level bbc_tall, release 2.2").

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
   * - ``clk_core`` sinks: registers, SRAMs
     - 9,857, 6
     - 12,932, 8
     - 9,903, 6
     - 9,845, 6
   * - ``clk_core`` insertion at the registers, slow and fast (min / mean
       / max)
     - 2.286 / 2.443 / 2.597 ns, 0.941 / 1.003 / 1.079 ns
     - 2.593 / 2.757 / 2.979 ns, 1.025 / 1.113 / 1.248 ns
     - 2.005 / 2.173 / 2.402 ns, 0.861 / 0.929 / 1.054 ns
     - 2.101 / 2.197 / 2.324 ns, 0.828 / 0.881 / 0.928 ns
   * - ``clk_core`` register skew at slow (the plan's aim is 0.40 ns)
     - 0.311 ns
     - 0.386 ns
     - 0.397 ns
     - 0.223 ns
   * - ``clk_core`` insertion at the SRAMs, slow
     - 2.379 to 2.530 ns
     - 2.602 to 2.836 ns
     - 1.702 to 2.059 ns
     - 2.145 to 2.211 ns
   * - ``clk_ring`` insertion at its 178 registers, slow and fast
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
   * - ``rst_core_n`` assertion slack at the reset pins, func and shift
       (bound 7 ns, 6 ns at ``bbc_160mhz``)
     - +2.489 and +1.449 ns
     - +2.384 and +1.562 ns
     - +2.071 and +1.253 ns
     - +3.980 and +2.637 ns
   * - ``clk_core`` scan chains, ``scan_in[k]`` to ``scan_out[k]``
     - 1,233 (chain 0), 1,232 (chains 1 to 7)
     - 1,617 (chains 0, 2, 4, 6), 1,616 (1, 3, 5, 7)
     - 1,238 (chains 0 to 6), 1,237 (7)
     - 1,231, 1,231, 1,230, 1,231, 1,232, 1,229, 1,231, 1,230 (chains 0 to 7)
   * - spare cells: clusters, cells, of which flops
     - 44, 720, 48
     - 59, 964, 64
     - 44, 720, 48
     - 44, 720, 48
   * - workload power, typical estimate
     - 85.1 mW
     - 109.4 mW
     - 96.4 mW
     - 82.2 mW
   * - of which clock network, registers, logic and SRAMs; leakage
     - 12.66, 36.15, 14.75 and 21.49 mW; 0.013 mW
     - 16.79, 46.12, 18.97 and 27.57 mW; 0.018 mW
     - 12.72, 40.66, 18.86 and 24.12 mW; 0.014 mW
     - 12.15, 35.63, 12.92 and 21.49 mW; 0.013 mW
   * - static IR drop, worst rail
     - 0.171%
     - 0.147%
     - 0.115%
     - 0.197%

Changes in release 2.2
----------------------

Release 2.2 adds ``bbc_tall`` and changes no layout of the other levels:
``bbc``, ``bbc8`` and ``bbc_160mhz`` rebuild release 2.1's databases, DEF
and GDS byte for byte (runs relay-22 and own-23). Every view now begins
with a ``Level:`` line beside its corner, mode, Liberty release and source
run, and the view files and Liberty libraries carry the level in their
names. A chip must read again:

- the grade's views, which are now ``bbc_160mhz_slow_func.lib`` and so
  on, with the libraries named ``bbc_160mhz_<corner>_<mode>`` in place of
  ``bbc_<corner>_<mode>``, so that the grade and ``bbc`` can be read in one
  session. The cell stays ``bbc`` and every arc is unchanged;
- nothing else of ``bbc`` or ``bbc8``: their views differ from release
  2.1's only in the added header line.

``bbc_tall`` is the six-channel converter bit for bit (RTL, bench figures,
registers, ring, latency), with the cell name ``bbc_tall`` and its own
views. Against ``bbc`` it differs in its die, its core margins, the places
of its pins along the same edges (section Abstract), the number and length
of its supply straps (section Supply), and its clock and timing figures
(table above).

Earlier releases
----------------

A chip that carries an earlier release takes the current views of its
level. What each release changed for the chip:

- 1.2: smaller dies, new pin places (kept since and compared with the
  release 1.2 abstract by the own checks), fewer supply straps, a new clock
  tree with the bank clock gates.
- 1.3: spare cells in every layout (section Spare cells), new scan chain
  lengths, netlist and GDS.
- 1.3.1: ``bbc_eco1``, a metal-only revision of release 1.3's ``bbc``
  (Metal1 to Metal5 and Via1 to Via4) that adds the servo hold. A chip on
  release 1.3's masks keeps it as release 1.4.1 builds it.
- 1.4 and 1.4.1: the grade ``bbc_160mhz`` (section The 160 MHz grade).
- 2.0: the servo hold at every level, in all layers; new layouts.
- 2.1: every view and the sign-off on the kit tree's Liberty release 0.1.4,
  timing models by mode, SPEF by corner (section Hand-off views), and a
  new clock tree at ``bbc``.
- 2.2: above.

Abstract
--------

The LEF (``<level>.lef``) has the die as its outline, every signal pin on
the die edge and one obstruction over the whole die on Metal1 to TopMetal1,
so the chip can route over the block only on TopMetal2. The block has no
shape on TopVia2, TopMetal2 or above (own TopMetal2 check). The cell names
of the LEF, Liberty and GDS are ``bbc`` (also for ``bbc_160mhz``), ``bbc8``
and ``bbc_tall``, so ``bbc8`` and ``bbc_tall`` can stand in one chip with
either six-channel macro.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``smp_data[31:0]``, ``smp_valid``, ``smp_tick``, ``smp_diode``,
       ``clk_core``, ``rst_core_n``
     - Metal3
   * - east
     - ``sb_data`` (24 bits, 32 in ``bbc8``), ``sb_valid``, ``sb_tick``
     - Metal3
   * - north
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``,
       ``ring_din[7:0]``, ``ring_din_start``, ``ring_dout[7:0]``,
       ``ring_dout_start``, ``clk_ring``, ``rst_ring_n``,
       ``ring_scan_in``, ``ring_scan_out``
     - Metal2
   * - south
     - none
     -

The pins lie within these spans of their centres:

.. list-table::
   :header-rows: 1

   * - span
     - ``bbc`` and ``bbc_160mhz``
     - ``bbc8``
     - ``bbc_tall``
   * - pins, west, east and north
     - 37, 26, 40
     - 37, 34, 40
     - 37, 26, 40
   * - west, y
     - 627.90 to 1,126.86 um
     - 713.58 to 1,272.18 um
     - 872.34 to 963.06 um
   * - east, y
     - 308.70 to 816.90 um
     - 379.26 to 876.54 um
     - 896.70 to 938.70 um
   * - north, x
     - 20.64 to 1,814.88 um
     - 20.64 to 1,925.28 um
     - 87.84 to 1,068.96 um
   * - ``clk_core`` (west), y
     - 627.90 um
     - 713.58 um
     - 872.34 um
   * - ``clk_ring`` (north), x
     - 1,603.68 um
     - 1,873.44 um
     - 178.56 um

``bbc``, ``bbc8`` and ``bbc_160mhz`` keep the pin places of release 1.2.
``bbc_tall`` places its pins by data-flow group: ``clk_core``, the sampler
inputs and ``rst_core_n`` together on the west edge, the sideband outputs
opposite them on the east edge, and on the north edge the ring ports with
``clk_ring``, ``rst_ring_n`` and the ring scan pins at x = 169.92 to
190.08 um, the scan outputs with ``scan_en`` and ``test_mode`` at x =
574.08 to 582.72 um and the eight scan inputs spread over the width. Each
pin is 0.2 um wide and reaches 0.72 um into the die. Each pin's exact shape
is in the LEF and in ``tests/cases/pins/``, against which the own checks
compare the LEF's outline and pins. The LEF carries the antenna areas of
every pin, so the chip's router can check the nets that it brings to them.

Inside the die, the rows stop 11.34 um from the north and south edges and
11.52 um from the east and west edges (``bbc_tall``: 11.52 um west,
11.88 um east, 11.34 um south and 13.56 um north), so no cell of the block
lies near the boundary. The chip should keep its own cells 10 um clear of
the west, east and north edges, to leave its router room to reach the pins
on Metal2 and Metal3. The south edge has no pin and needs no more than the
kit's spacing rules.

Supply
------

VDD and VSS are pins on TopMetal1 straps that run north to south over the
full core height. They are joined by via stacks to the Metal1 rails of every
row and, over the SRAMs, to Metal5 straps that cross the macros' Metal4
supply pins. The block has no core ring. Every strap is 2.2 um wide, the
straps of one net are 75.6 um apart, the first VSS strap is at x = 24.02 um
and each VDD strap lies 37.8 um east of a VSS strap.

.. list-table::
   :header-rows: 1

   * - item
     - ``bbc`` and ``bbc_160mhz``
     - ``bbc8``
     - ``bbc_tall``
   * - VSS straps, y
     - 24, 10.71 to 1,145.97 um
     - 28, 10.71 to 1,312.29 um
     - 15, 10.71 to 1,822.18 um
   * - VDD straps, y
     - 24, 11.12 to 1,145.56 um
     - 27, 11.12 to 1,311.88 um
     - 15, 11.12 to 1,822.59 um

The chip must connect every strap, by TopMetal2 straps running east to
west that cross them with TopVia2 arrays. Where two of its TopMetal2 lines
are wider than 5 um and run side by side for more than 50 um, they must be
5 um apart (the kit's TM2.bR).

The block's static drop on the workload (table at the top) was computed
with every TopMetal1 pin shape taken as an ideal source. The specification
allows 3% per rail, so the rest, at least 2.8%, is left to the chip's grid
from its pads to the straps. A chip grid that joins only some straps, or
crosses them far apart, raises the block's own share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - runs
   * - ``clk_core``
     - west
     - 7.142 ns (140 MHz; 6.25 ns, 160 MHz, at ``bbc_160mhz``), 40 ns in
       scan shift
     - the data path, the registers and the core side of the ring crossings
   * - ``clk_ring``
     - north
     - 40 ns (25 MHz)
     - the ring node and its scan chain

The two clocks are asynchronous, and the chip needs no phase relation
between them. Every path between them passes a two-flop synchronizer or is
qualified by one, and is bounded to 7 ns inside the block, 6 ns at
``bbc_160mhz`` (plan, section Crossings). The ring slots are sized for a
core period of 7.142 ns against a ring period of 40 ns (plan, section
Slots), so a slower core clock or a faster ring clock needs that sizing
redone. Both clocks must run during either reset. clk_ring may stop once
the last byte of a packet has left the node, but not during either reset.

The insertion delays from the pins to the clock pins on the extracted
layout, and the mean arrival that sign-off reads, are in the table at the
top. The port budgets count from that mean arrival, so the chip balances
its sampler and formatter registers to it.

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
       core is out of reset, and are answered as usual during the clear
   * - ``rst_ring_n``
     - the ring node, which forwards nothing during the reset and for the 8
       cycles of its delay after it; a packet in progress is lost
     - the node leaves reset two clk_ring edges after the pin rises, so a
       packet should start no earlier than the third cycle after the
       release (the testbench starts its first one 12 cycles after it); the
       configuration and the data path are not affected

The interface note (section Resets) gives the outcome of a reset that meets
a ring write. The assertion of ``rst_core_n`` reaches every reset pin
within its bound (table at the top) through the reset tree of the plan
(section Reset tree).

Scan and test
-------------

The scan flops are stitched into eight chains in ``clk_core`` and one of
178 flops in ``clk_ring`` (``ring_scan_in`` to ``ring_scan_out``), so no
chain crosses a domain. The spare flops stand in the ``clk_core`` chains.
Shift runs both clocks at 40 ns (25 MHz). The chain lengths are in the
table at the top.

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
hop count of a packet for the block is the number of nodes before it. Every
packet that passes through the block, whatever its hop count, must start at
least 17 clk_ring cycles after the one before.

Port budgets
------------

The budgets are set in each level's func constraints
(``constraints/bbc_func.sdc``, ``bbc_160mhz_func.sdc`` and
``bbc_tall_func.sdc``; ``bbc8`` takes ``bbc``'s) and count from the mean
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
budgets. Every signal port has its own buffer next to the pin, and the
sign-off run's skew between the port registers is in the table at the top.
The resets are not timed against a clock, and their assertion is bounded
from the pin.

SRAMs
-----

The six SRAMs (eight in ``bbc8``) are driven only by the block. Inside the
wrapper their delay select (``A_DLY``) is tied to 1 as the datasheet asks,
the bit mask (``A_BM``) to all ones, and every BIST input to 0. No SRAM pin
reaches the block's ports.

Latency
-------

Every channel leaves 526 clk_core cycles after its sample's word is
presented at ``smp_data``, after every core reset, at every level
(run record "Latency record"): 3.76 us at 140 MHz and 3.29 us at 160 MHz. The
formatter and the delay model can take this as a constant. One output word
leaves every 32 cycles.

Spare cells
-----------

Every layout holds spare cells, so that a later change of function can be
made in metal only. They stand in small clusters on a regular grid over the
standard-cell area, with a few more at the register file (plan, section
Spare cells and a metal revision). Each cluster holds one or two scan
flops, gates, a buffer, a delay cell, an antenna diode and its own tie
cells, with every input tied and every output open. The spare flops are
live and stand in the scan chains, and every spare cell draws leakage.

The 160 MHz grade
-----------------

``bbc_160mhz`` is ``bbc``'s RTL, netlist and spare cells closed with
clk_core at 160 MHz, a drop-in replacement for ``bbc`` in the same
footprint for a sampler faster than 35 Msps. It takes a sample every 4
clk_core cycles as at 140 MHz, so 40 Msps, and gives one word per 32
cycles, 5 Msps a channel. Its NCO step for a frequency f is f / 40 MHz x
2^32. The port budgets stay in nanoseconds, and the crossings and reset
pins are bounded at 6.0 ns. The chip times and checks the grade with its
own views at 160 MHz, since those of ``bbc`` do not serve, and a chip that
keeps 140 MHz keeps ``bbc``. The grade's layout was not signed off at any
other period.

Power
-----

The workload power in the table at the top is that of the testbench's
workload at the typical corner (1.20 V, 25 C), from the sign-off run, and
its split from run own-23. It is an estimate: it rests on the typical
models and on the activity of one workload run, and the SRAMs' share comes
from their Liberty model.

Hand-off views
--------------

``make LEVEL=<level> views`` writes the views of a level into its build
folder's ``views`` (``build/flow`` for ``bbc``, ``build/bbc8``,
``build/g160`` for ``bbc_160mhz`` and ``build/tall`` for ``bbc_tall``), and
``make LEVEL=<level> gds`` the GDS as ``layout/final.gds`` beside it.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - LEF abstract
     - ``<level>.lef``
   * - Liberty, func, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``<level>_slow_func.lib``, ``<level>_fast_func.lib``
   * - Liberty, shift, slow and fast
     - ``<level>_slow_shift.lib``, ``<level>_fast_shift.lib``
   * - netlist
     - ``<level>.v``
   * - SPEF, slow and fast
     - ``<level>_slow.spef``, ``<level>_fast.spef``
   * - SDC, functional and shift
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
   * - latency and clone records
     - ``runs/latency.rst``, ``runs/clones*.rst`` (committed)

Each Liberty library is named ``<level>_<corner>_<mode>`` and holds the
cell of the level. The chip times functional operation with the func
models and scan shift with the shift models, setup with the slow model and
hold with the fast one, each with its mode's SDC and its corner's SPEF for
a flat run. Each model was written in a session of its own, with only its
corner's libraries and that corner's extraction loaded, from its mode's
constraints without the driving cells, so that no driver of the slow
library is counted into its arcs. In both modes every data input carries
setup and hold arcs and every data output a clock-to-output arc, and the
models carry the insertion delay of both clocks (``make check-views`` fails
on a timed port without an arc). The two modes differ mainly at
``rst_core_n`` and ``rst_ring_n``, which test mode takes past their
synchronizers. ``scan_en`` and ``test_mode`` have no arc in any model,
since each mode holds them constant, so the chip must keep them static
within a mode.

The SPEFs are the flow's one extraction with the kit's rules, which are
nominal only, scaled to each corner as sign-off scales its own (1.057 at
slow, 0.830 at fast) and written under ``*C_UNIT 1 PF``. The SDC views hold
their mode's constraints alone. Every view begins with a comment naming its
level, corner, mode, Liberty release and source run, and the fast views
also say that the SRAM's fast model is characterized at -55 C and the
standard cells' at -40 C, since the kit has no SRAM model at -40 C. The
timer takes the top of each input pin's capacitance range for late paths
and the bottom for early ones, so a chip timed with the layout tool
platform's 0.1.3 copies of the libraries would read setup about 0.15 to
0.17 ns better at slow than these figures, and hold a little better.

Open for the chip
-----------------

- The kit's extra DRC decks are not part of the release run. Separate runs
  of all six on the release layouts found no marker outside the SRAMs
  (run record "The kit's extra DRC decks on the release layout"; release 2.1's three layouts and ``bbc_tall`` in
  run drc-extra-tall).
- The kit's well rules, run on the merged GDS with the SRAMs' own layout
  in (``make drc-wells``), write no marker at any level (run wells-1). The
  sign-off command's DRC reads the SRAMs as black boxes; its well check
  writes NW.b1 markers inside the footprints of the SRAMs that stand back
  to back, and of the end macros of ``bbc_tall``'s row; its verdict does
  not count them, and the kit's rules do not find them in the GDS.
- The block has fill cells in every free site, but no metal fill. Density
  and fill were not checked in the block and are left to the chip.
- The chip's ring, sampler and formatter logic must meet the port budgets
  above, and its clock tree the insertion delays.
