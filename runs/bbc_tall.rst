The tall level bbc_tall, release 2.2
====================================

``bbc_tall`` is the six-channel converter of release 2.1 in ``bbc``'s die
turned a quarter (plan, section A derivative in a tall outline). This
record gives the runs that set its floorplan, grid, margins and layout,
from the first synthesis to the sign-off run on a scratch clone with the
bench patch.

========================  ===================================================
run                       what it did
========================  ===================================================
synth-tall                ``make LEVEL=bbc_tall synth`` at commit c3064e0
tall-1                    the flow through routing and the routed repair at
                          commit c20ad1b with the row of turned macros, and
                          ``make trial-route`` on its cloned placement
col-1                     the same flow to the clone stage with the column
                          candidate (``FLOW_LEVEL=bbc_tall_column``,
                          flow/bbc_tall_column.tcl), and ``trial-route``
cross-tall, cross-col     ``scripts/macro_crossings.tcl`` on the placed
                          designs of tall-1 and col-1
trial-sig-tall            ``signoff run signoff/bbc_tall.toml --only
                          routing,macros,grid,antenna,drc`` on tall-1's
                          routed layout
sig-timing-tall           ``signoff run ... --only timing`` on the same
                          layout, for sign-off's extraction
cor-tall                  ``scripts/class_residual.sh`` with
                          ``LEVEL=bbc_tall``, the flow's extraction against
                          sign-off's of sig-timing-tall
tall-2                    the flow again at commit 4704391 with the level's
                          own margins and area growth
relay-22                  bbc, bbc8 and the grade rebuilt on a clean clone
                          of commit ed8ee6b (empty build folder and HOME,
                          4 threads)
sig-tall-1                ``make LEVEL=bbc_tall signoff SIGNOFF_ARGS=--record``
                          on a clean clone of commit 91ec010 with
                          patches/bbc_tb_tall.patch applied (4 threads)
patched-bench             lock, design and bench at ``bbc``, ``bbc8`` and the
                          grade in that clone, with the patch
drc-extra-tall            ``make LEVEL=bbc_tall drc-extra`` on tall-2's layout
========================  ===================================================

Synthesis
---------

The netlist of synth-tall equals ``bbc``'s release 2.1 netlist once the
module name is changed (compared with ``cmp``): 43,706 cells, 9,859
registers and 1,108,503 um2 with the six SRAMs. On the tall core of
1,133.28 x 1,810.62 um that is a starting utilization of 54.0%.

Floorplan candidates
--------------------

Both candidates were taken through the grid, the scan swap, global
placement, the repair and the register copies, and then through a global
route in the class list's own session, with ideal clocks at slow. The
column candidate is ``bbc``'s column of upright macros (channels of
150 um, 45% of the spare width west of it) with the same pins and spare
grid.

.. list-table::
   :header-rows: 1

   * - figure
     - row of turned macros (tall-1)
     - column of upright macros (col-1)
   * - placement, worst setup at slow (estimate)
     - +0.336 ns
     - -1.106 ns
   * - register copies
     - 61 registers, 116 copies
     - 68 registers, 128 copies
   * - placed cell area after the copies
     - 1,003,532 um2
     - 1,015,206 um2
   * - area predicted at the end, goal 1,063,060 um2
     - 1,056,255 um2
     - 1,067,929 um2 (4,869 over)
   * - global route overflow, first routes
     - 3,209 tracks
     - 20,973 tracks
   * - global route overflow, final
     - 0
     - 688 (Metal3 417, Metal5 249)
   * - tightest area
     - 107% at (604.8, 806.4) um, 0.1% of the die over 100%
     - 123% at (907.2, 676.8) um, 3.0% of the die over 100%
   * - wire length, global route
     - 4,164,315 um
     - 5,120,260 um
   * - worst setup at slow after the global route
     - +0.955 ns
     - -0.123 ns
   * - SRAM reads, worst
     - +1.142 ns
     - +0.358 ns
   * - pre-adds, worst
     - +0.955 ns
     - -0.123 ns
   * - products, worst
     - +1.193 ns
     - +0.231 ns
   * - sideband units, worst
     - +1.142 ns
     - +0.542 ns
   * - endpoints under 1.5 ns
     - 1,113
     - 1,511

The row wins on every figure, and we keep it. In the column, every sample
and result between the bands and the channels turns round the column's
ends, since nothing crosses an upright macro north to south: 284 to 539
nets a macro pair go round through 349 um of strips. The long turns cost
the pre-adds and products their slack and fill Metal3 and Metal5 at the
channel mouths (the tightest area lies at the east mouth of channel 0).

Crossing count
--------------

``scripts/macro_crossings.tcl`` counts, for each placed design, the nets
with pins in two slots of logic along the block (strips, bands and
channels), the nets with pins on both sides across it, and the nets
entering each channel at its mouths, against the tracks that can carry
them.

.. list-table::
   :header-rows: 1

   * - figure
     - row (cross-tall)
     - column (cross-col)
   * - Metal5 supply straps over a macro
     - 68, taking 408 of 1,867 tracks
     - 14, taking 84 of 153 tracks
   * - nets crossing each macro pair along the block
     - 241, 149, 139, 227
     - 539, 374, 330, 284
   * - tracks that carry them
     - 1,459 Metal5 tracks over the macros
     - none over the macros; 1,453 Metal2 and Metal4 tracks in the strips
   * - nets with pins on both sides across the block
     - 3 (south and north)
     - 13 (west and east)
   * - nets at the channel mouths
     - 249, 260, 270 south; 103, 130, 158 north (645 tracks a mouth)
     - 98, 186, 141 west; 189, 230, 154 east (714 tracks a mouth)

Grid and the routed trial
-------------------------

The first grid over the turned row came from the grid generator's macro
grid, with straps over each macro. It refused the turned macros whatever
halo it was given, with rows 2.88 um from the macro, and ran only with the
rows cut back to 40 um, where its Metal5 straps missed most pins (the
message is kept in tools/README.rst). The straps of the turned macros are
therefore drawn by flow/sram_straps.tcl after the core grid, on the
macros' own pins with the grid generator's via arrays. Per macro: 68
straps, 34 of each net; in all 5,328 pin via arrays and 374 TopMetal1 vias.
The check of the grid stage found every supply shape connected, and the
floorplan check counts, on the first macro, 412 VDD and 476 VSS pin vias
and 34 TopMetal1 vias of each net on its straps. Without the VSS strap
vias (tests/floorplan_check.sh) the check fails on all six macros.

tall-1 routed with no violation after seven iterations of the detailed
router, in about half a minute of router time; the antenna repair put 140
jumpers on 139 nets. The turned pins leave the macros on short Metal2
stubs with the Via2 outside, and the router's checker and sign-off found
nothing at them. trial-sig-tall:

::

  PASS  grid         7 of 7 items passed, 58 s
  PASS  macros       7 of 7 items passed, 64 s
  PASS  antenna      1 of 1 items passed, 66 s
  PASS  routing      6 of 6 items passed, 285 s
  PASS  drc          3 of 3 items passed, 628 s
  figures: wire_length_um=3.2193e+06

Residuals and margins
---------------------

sig-timing-tall gave setup +0.957 ns and hold +0.083 ns on tall-1's
layout, where the flow's own report had +0.962 and +0.081. cor-tall times
the layout with the flow's extraction and with sign-off's, one corner a
session, and compares the classes. The largest optimistic residuals:

::

  corner check  mode   residual  level and class
  slow   setup  func     +0.153  bbc_tall other u_regs
  fast   hold   func     +0.003  bbc_tall other top
  slow   hold   func     +0.015  bbc_tall from pin_register
  slow   setup  shift    +0.152  bbc_tall other u_group
  fast   hold   shift    +0.003  bbc_tall other top
  slow   hold   shift    +0.015  bbc_tall from pin_register

flow/bbc_tall.tcl sets the setup margin to 0.16 ns and keeps both hold
margins at 0.03 ns, as at the other levels; at ``bbc`` the setup residual
was 0.246 ns. The residual is smaller here because the longest nets are
shorter: the row puts the pin registers and lanes into channels beside
their macros. tall-2 ran the flow with these margins and the level's own
area growth and gave the same layout byte for byte as the clone of
sig-tall-1, which ran with 4 threads where tall-2 ran with 8
(runs/layout_bbc_tall.sha256). The routed repair skips setup when the
worst slack is over the margin, which it is by 0.8 ns with either margin;
its hold pass found 5 SRAM input pins under the 0.03 ns margin (worst
-0.012 ns at an address pin) and added 197 hold buffers and resized 30
cells, for +0.080 ns.

Clock tree, reset and area
--------------------------

The tree takes bbc's limit of 0.15 ns. The own clock report on tall-2's
layout with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - register insertion min / mean / max (ns)
     - register skew (ns)
     - SRAM skew (ns)
     - worst tree transition (ns)
   * - slow
     - 2.101 / 2.197 / 2.324
     - 0.223
     - 0.066
     - 0.186
   * - fast
     - 0.828 / 0.881 / 0.928
     - 0.100
     - 0.039
     - 0.085

Both modes give the same figures, and the constraints set no clock-path
transition limit, so the transitions are reported. ``bbc`` had 0.311 ns
of skew at slow on its release 2.1 layout.

``make LEVEL=bbc_tall reset-slack``, the core reset's worst slack:

=========  ========  =========
stage      func      shift
=========  ========  =========
placement  +3.305    +2.862
tree       +3.694    +2.367
final      +3.980    +2.637
=========  ========  =========

The synchronizer and bypass stand at the centroid of their flops, as at
the other levels. The worst shift path ends at a lane's clock-gate enable.

Placed cell area by stage (tall-2), against the goal of 1,063,060 um2:

=======================  ============  ============
stage                    area (um2)    to come
=======================  ============  ============
placement, with copies   1,003,532     47,653
clock tree               1,049,754     1,431
routing                  1,049,759     1,426
routed repair            1,051,185     0
=======================  ============  ============

The layout ends with 11,875 um2 of room, against 6,878 um2 at ``bbc``.

Spare cells
-----------

The grid is five by eight tiles of about 227 um, and four control clusters
stand at the register file: 44 clusters, 720 cells, 48 flops and
9,529 um2, as at ``bbc``. ``scripts/report_spares.tcl`` on tall-2's
layout puts 8 clusters west of the row, 24 over its width in the bands and
channels, 8 east of it and 4 at the register file, and the farthest
register 224.8 um (Manhattan) from a cluster centre. The spares draw
0.54 mW at the typical corner (estimate).

The other levels
----------------

The shared flow files changed (config, floorplan, grid, spares, tie
placement, area checks). relay-22 rebuilt ``bbc``, ``bbc8`` and the grade
on a clean clone, and ``sha256sum --check runs/layout_<level>.sha256``
passed for the database, DEF and GDS of each.

The bench patch at every level
------------------------------

In the clone of sig-tall-1, which carries the patch and lies beside the
lock, ``signoff run signoff/<level>.toml --only lock,design,bench`` at
``bbc``, ``bbc8`` and ``bbc_160mhz`` (run patched-bench) failed the lock
alone, on the patched bench, and passed design (14 of 14) and bench (16 of
16) at each. A first trial of the patch on a clone outside the project's
folder (lock N/A there, since no lock stands beside it) gave the same
bench figures at all four levels, and coverage and mutants at ``bbc_tall``
equal to ``bbc``'s; without the patch the tall bench does not build.

::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 1 of 70 locked files are missing or changed: tb/bbc_tb.sv
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        16 of 16 items passed, 48 s

Sign-off
--------

sig-tall-1 ran ``make LEVEL=bbc_tall signoff SIGNOFF_ARGS=--record`` on a
clean clone of commit 91ec010 with patches/bbc_tb_tall.patch applied, an
empty build folder and HOME, and 4 threads. The clone rebuilt synthesis,
the layout, the views and the GDS; its database, DEF and GDS equal
tall-2's byte for byte (runs/layout_bbc_tall.sha256). Every check passed
but the lock, which fails as it must while the bench carries the branch
that the lock has not taken:

::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 1 of 70 locked files are missing or changed: tb/bbc_tb.sv
  PASS  slack        42 of 42 items passed, 269 s
  PASS  clocks       16 of 16 items passed, 474 s
  PASS  power        4 of 4 items passed, 729 s
  PASS  ir           2 of 2 items passed, 975 s
  PASS  lvs          10 of 10 items passed, 986 s
  PASS  drc          3 of 3 items passed, 1041 s
  PASS  gatesim      24 of 24 items passed, 1049 s
  PASS  rtl          7 of 7 items passed, 1105 s
  PASS  mutants      2 of 2 items passed, 1293 s
  PASS  goals        12 of 12 items passed, 0 s
  SIGNOFF FAIL bbc_tall (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed (OWN CHECKS PASS): nine chains shifted end to end
(1,229 to 1,232 flops in ``clk_core``, 178 in ``clk_ring``), no unknown
control output after reset on the RTL or the netlist, nothing on
TopMetal2, 829 tie cells with the farthest standard-cell load 18.5 um
away, every timed port with an arc in its mode's models, the pins equal
to the reference, and the clock report at both corners and modes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bbc_tall`` (sig-tall-1)
     - ``bbc`` (sig4-bbc, release 2.1)
   * - setup slack at slow, func and shift
     - +0.957 and +2.512 ns
     - +0.204 and +1.201 ns
   * - hold slack at fast and slow
     - +0.083 and +0.211 ns
     - +0.054 and +0.200 ns
   * - core reset recovery at slow, func and shift
     - +3.937 and +3.983 ns
     - (``make reset-slack``: +2.489 and +1.449 ns)
   * - port register skew, ``clk_core`` at slow
     - 0.042 ns
     - 0.125 ns
   * - mean ``clk_core`` arrival, slow and fast
     - 2.110 and 0.841 ns
     - 2.349 and 0.959 ns
   * - placed standard-cell area, goal 1,063,060 um2
     - 1,051,185 um2
     - 1,056,182 um2
   * - workload power, goal 111.8 mW (typical estimate)
     - 82.19 mW
     - 85.05 mW
   * - static IR drop, VDD and VSS
     - 0.098% and 0.197%
     - 0.171% at most
   * - wire length
     - 3,219,290 um
     - 3,677,350 um
   * - coverage, lines and branches; mutants, all and control
     - 99.435%, 98.098%; 28 of 30, 17 of 20
     - the same
   * - bench: frame, latency, spread (RTL, synthesized and final netlists)
     - 32 cycles, 526, 0
     - the same

The worst setup path is an SRAM read into its pin register (group 0,
macro B, bit 0), and the worst hold an SRAM data input at fast. The worst
VSS drop lies at a clock leaf buffer in the east strip, level with the row.
Sign-off's voltage lists name standard-cell terminals only, none of the
macros; among cells over the row's width and height (the channels beside
the macros) the worst drop is 1.18 mV on VDD, at a hold buffer in
channel 0 beside macro A of group 0 (the worst on the die), and 1.59 mV
on VSS in channel 2. The tall layout has 12% less wire than ``bbc``'s and 0.75 ns more
setup slack; the gain was not traced path by path.
In the same clone, ``make LEVEL=<level> views check-views`` wrote the
views of all three levels under their level's names, every view with its
``Level:`` line, and the view check passed at each (97, 105 and 97 timed
ports with an arc in both modes); the grade's libraries are now
``bbc_160mhz_slow_func`` and so on, with the cell ``bbc``.
