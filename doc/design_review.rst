Design review
=============

The plan was reviewed against the statement of work before the RTL was
written, by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second round later worked
further cases through the ring, reset and power-sum behaviour, and a third
what breaks between six and eight channels in the derivative ``bbc8``.
Later rounds reviewed the area and power recovery of release 1.2, the
spare cells and metal revision of releases 1.3 and 1.3.1, and the 160 MHz
grade of release 1.4, and one finding came later from that grade's
sign-off run. Later rounds reviewed the servo hold in every level of
release 2.0 and the one timing basis of release 2.1. Each finding
below changed the plan or the specification, and each has a test or a run
that covers it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 110 x 784 um channel holding a whole filter group (about 4,600
       cells) starts near 85% and passes 100% once scan flops and the SRAM
       hold cells are added
     - high
     - Lanes 0 and 1 sit at the channel mouths in the side regions; the
       channel keeps the operand and write-data registers, the hold cells
       and lane 2; channels about 120 um
     - Placement run record with the local density of each channel and
       side region (no region above 70% at global placement)
   * - 2
     - One capture register per macro is overwritten before the lanes are
       done: lane 2 uses an HB3 read for four cycles, and an HB1 read two
       cycles later replaces its operands
     - medium
     - Per-lane operand registers, loaded only on that lane's reads and
       held until its last use
     - Schedule checker rule "no read replaces an operand still in use",
       failing on its bad table; bit-exact workload run
   * - 3
     - With a distribution register, lane 2's fourth component accumulates
       8 cycles after the address edge
     - medium
     - Lane 2 sits in the channel without a distribution register; lanes 0
       and 1 have one
     - Schedule checker rule "every use of a read accumulates within 7
       cycles", failing on its bad table
   * - 4
     - Abutted SRAMs put the macros' Metal2 line ends 0.05 um apart at each
       seam (rule 0.21 um)
     - medium
     - At least 2 um between macros
     - Floorplan check in CI (macro spacing and orientation); DRC of the
       routed GDS
   * - 5
     - A clk_ring scan chain on scan_out[7] cannot meet the 2.9 ns core
       output budget in func mode
     - medium
     - The ring chain has its own ports (ring_scan_in, ring_scan_out) with
       the ring budget
     - Early sign-off run, sdc check in func and shift
   * - 6
     - At CHANNELS = 6 a pairing of g with g+4 filters channels 4 to 6 and
       never channel 3
     - medium
     - Group g pairs channels g and g + CHANNELS/2; mixers and sideband
       units take CHANNELS/2 channels each
     - Engine test at both sizes; every bench run of both levels, ``bbc``
       at six channels and ``bbc8`` at eight
   * - 7
     - A ring reset alone would retune every channel if the configuration
       lived in clk_ring
     - medium
     - Configuration registers in clk_core, reset only by the core reset;
       the held write data is not cleared by the ring reset
     - Bench run ``ring_reset``: ring reset in mid-traffic, output
       bit-exact and configuration read back unchanged
   * - 8
     - A tick in the first cycle after a core reset would set the frame
       while the SRAM clear is still running
     - medium
     - Ready flag after the 64-cycle clear; earlier ticks are ignored and
       counted
     - Bench run ``core_reset``: tick and valid in the first cycle after the
       core reset; latency from the first accepted tick equals the constant
   * - 9
     - A channel's clock gate would stop its power sums across a tick, so a
       partial sum is reported later as a whole second
     - medium
     - The gate also opens in tick cycles; the snapshot carries a
       channel-off flag; the phase restarts at the tick after enable
     - Bench run ``enable``: channel disabled and enabled in mid-second
   * - 10
     - A ring read during a core reset would return stale data from an
       earlier read
     - medium
     - Core-ready synchronized into clk_ring; status 02 (not available);
       the read slot covers the longest round trip
     - Bench runs ``core_reset`` and ``resets``: ring read during the core
       reset and in the first ring cycle after it

Smaller points, fixed in the plan: the power sums are 16 per sideband unit;
the standard-cell area estimate was raised to about 17.5 um2 a cell; the
word carrying the first ``sb_tick`` goes out with ``sb_valid`` low (stated
in the interface note); hold into the SRAM inputs binds at the slow corner.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - A write accepted by the node just before a core reset is carried out
       into the freshly reset registers after the release, or dropped
       without a report
     - medium
     - The node cancels a pending request when the synchronized core-running
       falls; the core ignores requests until it has seen the request low;
       a write is reported done only after its acknowledge
     - Ring unit test, write pending across a core reset; bench run
       ``resets`` (reset swept over a write)
   * - 12
     - A core reset while clk_ring samples the read holding register gives
       a mixture of old bits and zeros with good status
     - medium
     - The read holding register has no reset; good status only if the
       synchronized core-running is still high after the capture
     - Ring unit test, core reset swept over the cycles of a read
   * - 13
     - Servos and power sums have no defined start, so the first valid
       outputs depend on samples before the tick
     - medium
     - Servos and sums hold their reset values until the first word with
       ``sb_valid``; the snapshots of an incomplete second carry the
       incomplete bit
     - Model self-check and bench run ``workload`` (thresholds and
       snapshots after the first ticks)
   * - 14
     - A host combines the diode-on sum of one second with the diode-off
       sum of the next, because a tick falls between its reads
     - low
     - Each snapshot carries a 6-bit seconds count, returned with every
       read
     - Bench run ``ring`` (snapshot read across a tick)

Eight-channel derivative
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - The reset's assertion path misses its 7.0 ns bound at eight channels:
       at six it was the block's worst path in shift (+0.181 ns), through a
       buffer chain across the die, and scaled to the larger die it comes
       to about -0.7 ns
     - high
     - A planned reset tree: synchronizer and bypass at the centroid of
       the 11,687 reset pins, five cells deep, built after global placement
       and before the copies, held through every repair (plan, section
       Reset tree)
     - Run record of ``bbc8`` (section Reset): +2.26, +1.80 and +2.12 ns in
       shift at placement, clock tree and route; sign-off +1.579 ns in shift
       and +2.125 ns in func
   * - 12
     - One SRAM column leaves thin bands at eight channels
     - high
     - The crossings were counted on a first placement (55 nets across the
       column against 553 Metal5 tracks, at most 353 nets into a 714-track
       channel mouth), so one column stayed; global routing then overflowed
       inside the channels, which were widened from 150 to 160 um in the
       same outline
     - Run record of ``bbc8`` (runs, crossing count); global route overflow
       0 and a clean router on the final layout
   * - 13
     - No die-area bound for ``bbc8``, so the outline could be stretched
     - medium
     - The limits bound the die area to 3,010,000 to 3,140,000 um2, and
       ``signoff/bbc8.toml`` narrows it to the fixed die of 3,089,805 um2;
       the floorplan stops when the starting utilization is more than half
       a point from 54%
     - Sign-off goals of ``bbc8``; ``make LEVEL=bbc8 check-floorplan``
       (aspect 1.598)
   * - 14
     - A wrapper's hierarchy prefix would break every name-based query
     - medium
     - No wrapper: ``rtl/bbc.sv`` names the top ``bbc8`` when the build
       defines BBC8, so every instance path is that of ``bbc``; each level
       has its own build folder, design description and sign-off guard
     - Sign-off of ``bbc8``: sdc, crossings and equiv pass; the
       six-channel rebuild after the change gave the DEF, netlists and views
       of release 1.0 byte for byte
   * - 15
     - Eight channels rested on one workload run: 20 ring addresses that
       answer 03 at six channels are registers at eight, the status field
       reads 8, the snapshot select reaches all 32 snapshots and the mixer
       lanes are fully busy, and none of it was run
     - medium
     - Every bench run of ``bbc8`` runs at eight channels on its own case
       from the model (``workload_ch8``, ``servo_ch8``, ``errors_ch8``,
       ``enable_ch8``, ``lowlevel_ch8``); the bench's register map, reset
       values and status follow CHANNELS; the interface note gives the
       addresses of both macros
     - ``signoff run signoff/bbc8.toml``: bench (ten runs), coverage,
       mutants and gatesim. The ``ring`` run reads all 85 registers at
       eight channels and the 20 added addresses as 03 at six, and
       ``lowlevel_ch8`` reads all 32 snapshots exactly

The review counted 28 addresses for finding 15. The register map has 20
addresses that are registers at eight channels and answer 03 at six; the
28 counts the eight writable ones among them once more, for their writes.

The mutant check first caught none of the mutants on either level after the
top's name became a macro, because the sign-off command finds the top
module by its literal name in the source. The top now names both modules
literally in two branches of one define, and both levels pass again.

Area and power recovery
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Removing the pin, write, mouth or crossing registers joins a wire of
       about 400 um to the pre-add, whose path was already the worst at
       placement, and a group's cells do not fit in its channel
     - high
     - None of these registers is removed or moved in time; the pin
       registers only take a bank gate, and the schedule table is
       unchanged. The two registers that go are the sideband's ``value``
       and ``s3_square``, which sit between the unit's own engine
       registers and its quantizer
     - Run records of release 1.2 (worst paths at placement: the mouth
       lane's pre-add at -0.958 ns before repair in ``bbc``, none in
       ``bbc8``; +0.389 and +0.359 ns after routing); schedule checker in
       CI; bench latency 526 at both levels; hold at the SRAM inputs at
       least +0.079 ns (``bbc``) and +0.081 ns (``bbc8``) at fast in
       release-4 and bbc8-release-2
   * - 17
     - The area target had no source for most of it and nothing checked it
     - high
     - An inventory and budget per level before any RTL change (run record
       "Area and power recovery: inventory and budget"), and goals on
       ``cell_area_um2`` at 10% below release 1.1 in both sign-off
       configurations
     - Sign-off goals of both levels in release-4 and bbc8-release-2:
       1,047,662 um2 (goal 1,063,060) and 1,370,164 um2 (goal 1,389,519)
   * - 18
     - The power list relied on items that save nothing here
     - medium-high
     - Power by unit and by kind before the change; the registers' clock
       pins, half of all power, are the source, through gates on banks
       that load in few cycles; goals on ``power_mw`` at 5% below release
       1.1
     - Sign-off power and goals of both levels in release-4 and
       bbc8-release-2: 85.28 mW (goal 111.8) and 107.64 mW (goal 143.6),
       typical estimates
   * - 19
     - A shared sideband engine's timing rule was incomplete
     - medium
     - No shared engine: the budget reaches both targets without it. The
       gated banks keep every update in its cycle, so every deadline of
       the unit holds as before. The unit bench now compares every
       threshold, snapshot and nibble in every cycle and moves enables
       and targets at all 32 frame offsets; there is no slot to assert,
       and the assertion that no word or snapshot falls on a settle cycle
       stays
     - ``tests/units/run.sh`` at four and three channels a unit, in CI;
       it failed on a snapshot bank loading one cycle early (a snapshot
       of sideband 0 off by 0x2d48b8), on ``s3_on`` without its hold (a
       nibble 0011 for 0000), on the servo bank one cycle late, on an
       off-low gate that misses the restart, and on moves that skip an
       offset, where the old bench passed the first two
   * - 20
     - An added gate that stays closed in reset leaves its registers
       unreset in two-state simulation, and new mutants can get no test in
       the locked bench
     - medium
     - Every bank gate's enable is its load condition ORed with the core
       reset, inside ``bbc_bank_gate``, and it replaces the bank's hold
       multiplexers; no isolation enables; a new survivor gets a case
       folder written by the model
     - Mutant and gate-level checks of both levels; the case ``sums``
       catches two new survivors (section Surviving mutants); the
       ``servo`` runs pass on RTL and netlists

Spare cells and the metal revision
----------------------------------

The plan's section on spare cells and the metal revision (releases 1.3 and
1.3.1) was reviewed in the same way, against the specification, the
interface note, the RTL, flow, sign-off configurations and run records of
release 1.2 and the locked limits, and rewritten with the fixes below.
Figures marked "estimate" are arithmetic from those files.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - With the hold written into the RTL, make synthesizes, places and
       routes the start of ``bbc_eco1`` again from the new RTL. Its digest
       then cannot match release 1.3's, or [frozen] compares with a layout
       that is not on masks and passes. The locked bench no longer matches
       either
     - high
     - Release 1.3's RTL, bench and scripts stay as they are, and
       ``bbc`` and ``bbc8`` rebuild release 1.3 byte for byte. The hold is
       a patch in ``eco/`` that make applies to a copy, from which the
       revision takes its reference synthesis, bench, latency, mutants and
       coverage. ``bbc8`` takes the hold when the patch is merged at its
       next all-layer release
     - ``scripts/eco_copy.sh``, which fails when the patch does not apply
       whole and without offsets; the start held to the digests of
       ``runs/release_1.3.sha256`` (``make LEVEL=bbc_eco1 final``);
       ``make release`` and ``make LEVEL=bbc8 release`` holding their
       database, DEF and GDS to those digests (runs release-5 and
       bbc8-release-3); the lock check and the copy's bench and
       unit benches in CI (``make eco-ci``)
   * - 22
     - Spares of 1.5 to 2.5% of the placed cell area are 15,700 to
       26,200 um2 at ``bbc`` (estimate), against 15,398 um2 of room under
       its goal of 1,063,060 um2 (19,355 um2 at ``bbc8``), before the new
       placement changes the rest. Counting the spares on top would raise
       the goal
     - high
     - The spares count in ``cell_area_um2`` and the goals stay. The spare
       area is the room under the goal with a margin: 44 clusters of
       9,529 um2 at ``bbc`` and 59 of 12,739 um2 at ``bbc8``, with no
       register farther than about 250 um from a cluster. More spares need
       area recovered first
     - Goals on ``cell_area_um2`` in both sign-off configurations:
       1,058,176 um2 at ``bbc`` in runs sp_bbc and r13-bbc, 1,385,347 um2
       at ``bbc8`` in run r13-bbc8; run record "Spare cells, release 1.3" with the spare
       area and the farthest register of each level
   * - 23
     - With the spare flops' clocks tied low, a revision joins one to the
       nearest ``clk_core`` leaf, which then drives 9 pins against the
       Liberty limit of 8. Making room puts sinks behind a buffer (about
       0.1 ns, estimate) where hold at fast had +0.079 ns. ``scan_en`` has
       the same limit, and the stitch step stops on a scan flop whose
       clock is tied
     - high
     - The spare flops are live in the base layout: clock on ``clk_core``
       before the tree is built, reset on the core reset before the reset
       tree, scan enable on ``scan_en``, stitched into the chains, D tied
       low. A revision moves only D and Q, and the chains keep their
       lengths
     - ``flow/spares.tcl``; sign-off's fanout, slew and hold checks and
       the own scan shift check on release 1.3 (runs r13-bbc and r13-bbc8
       passed the sign-off checks with hold +0.091 and +0.098 ns at fast; the scan shift in
       ``make release`` and ``make LEVEL=bbc8 release``, runs release-5 and bbc8-release-3)
       and on ``bbc_eco1`` (run eco1-sig; the first revision failed the
       fanout limit on two nets and was redone with spare buffers,
       run record "Metal revision 1 of bbc, release 1.3.1")
   * - 24
     - [frozen] rejects any added or moved cell, so a long revision net
       that breaks the antenna rule has no cure, and the flow's repairs
       and fill, called in the revision stage, add or move cells
     - medium
     - An antenna diode in each cluster. ``flow/metal_eco.tcl`` runs only
       routing commands and none of the flow's repairs or fill steps. The
       spares are fixed but not dont_touch
     - [frozen], the goals of no cell added, removed, resized or moved,
       and the antenna check in the sign-off of ``bbc_eco1`` (run
       eco1-sig: 0 changes, 0 cells, antenna passed, no diode needed)
   * - 25
     - [frozen] reads the database while the masks come from the GDS. A
       revision whose database keeps the base layers can still stream a
       GDS that differs on them (another kit version, a changed merge or
       fill step), and nothing compared the GDS
     - medium
     - The own checks compare the revision's GDS with release 1.3's on
       every layer except Metal1 to Metal5 and Via1 to Via4
       (``scripts/compare_gds.py``), and any difference fails. The GDS is written without time stamps,
       so that a rebuilt layout gives the same bytes
     - The own checks of ``bbc_eco1`` on the revision (14 base layers
       equal, Metal1 to Metal5 and Via1 to Via4 changed);
       the comparison seen failing on an altered GDS (run record "Flow
       checks on bad inputs")

Smaller points, taken into the plan and the notes: the interface and
integration notes give ``control`` bit 3 by level and release, because
release 1.3 ignores it on a write and a host that wrote it set stops the
servos on release 1.3.1. The clusters keep out of the rows beside the SRAM
pin edges and away from the worst setup paths of a trial placement. The
control clusters at the register file hold what a new control bit for
every channel needs.

The review found these to hold: gating the servo bank's load with the hold
is atomic, the hold adds no clock-domain crossing, its reset and shift
behaviour follow the rule of the bank gates, and the hold's path into the
gate has several nanoseconds of setup margin (estimate).

The 160 MHz speed grade
-----------------------

The plan's section on the 160 MHz grade of the six-channel macro (release
1.4) was reviewed against the specification, the interface note, the run
records, the lane and filter-group RTL, the constraints, flow and sign-off
configuration, the locked limits, and the kit's SRAM and standard-cell
timing models at slow and fast, and rewritten with the fixes below.
Figures marked "estimate" are arithmetic from those files.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 26
     - The SRAM read's margin was half what the first plan stated: the pin
       registers are scan flops after the swap, with about 0.31 ns of setup
       at slow, so a read needs about 6.0 to 6.1 ns of the 6.25 ns
       (estimate), and an earlier SRAM clock moves the loss to the stage
       after the pin registers
     - high
     - The read budget is stated with the scan flop's setup and OCV, each
       read is taken with the stage after it against 2 x 6.25 ns, and the
       SRAM clock pin's arrival is set against its pin registers from a
       clock-built trial
     - The class lists of runs g160-base and g160-t7 give every SRAM's
       read slack, clock offset, data time, setup, onward slack and pair
       slack (run record "The 160 MHz grade, release 1.4"): release 1.3's reads needed 5.99 to
       6.27 ns before the offset, with the SRAMs 0.08 to 0.25 ns late;
       release 1.4 hangs the SRAM clock pins two buffers up the tree
       (``cts_sram_clock_levels``), which clocks five of them 0.20 to
       0.26 ns ahead and leaves the reads +0.342 to +0.605 ns, the pairs
       +0.987 ns or more; sign-off run g160-sig passes setup at +0.354 ns
   * - 27
     - A new synthesis at 6.25 ns gains little, and one that grows by
       more than about 12,500 um2 stops the fixed outline's utilization
       check (estimate)
     - medium
     - The first trial starts from release 1.3's synthesized netlist with
       layout measures only; a new synthesis only where the class list
       shows mapping as the cause, inside 54% +/- 0.5 points
     - The level copies bbc's synthesized netlist (``SYNTH_FROM`` in the
       Makefile); its floorplan starts at 53.9% (``make LEVEL=bbc_160mhz
       check-floorplan``); no class list showed mapping as a cause, and
       no new synthesis was made
   * - 28
     - The failing set at 6.25 ns was unknown: every path under 0.892 ns
       of slack at 7.142 ns could fail, the records gave only the worst
       path per stage, and the plan's classes left out the 211 clock-gate
       enables
     - medium
     - A timing run only, before any change, with the failing endpoints
       by class (count, worst and total negative slack); the means and
       area budget follow from it; gate branches kept shallow
     - Run g160-base: 101 endpoints fail on release 1.3's layout (worst
       -0.376 ns, total -8.592 ns), none of them a gate enable, a port, a
       bound or a recovery; the class list is renewed at placement, clock
       tree and route of each trial (run record "The 160 MHz grade, release 1.4"); trial 7 has no
       failing endpoint after the clock tree and none of the 211 gate
       enables fails at any stage
   * - 29
     - The power figure and the bench would run at the 140 MHz period, and
       the ring unit bench had never run at a ring-to-core ratio of 6.4 to
       1
     - medium
     - The bench, gate-level runs and power workload of the grade run at
       6.25 ns; the ring unit bench also at the grade's ratio
     - designs/bbc_160mhz.json gives clk_core 6.25 ns, so sign-off runs
       the bench, the gate-level runs and the workload at 6.25 ns (run
       g160-sig: power 95.81 mW at 6.25 ns, the period check passes); the
       ring unit bench runs at 7.142 and 6.25 ns in CI (``ring-bench``).
       At 6.25 ns the locked bench's enable run fails on the RTL and both
       netlists: it allows a ring read 100 core cycles, and a read takes
       about 106 at 6.4 to 1 (estimate); in release 1.4 it was a listed
       miss in tb/pending, with the coverage and mutant checks that need
       it. Findings 30 and 31 closed it: in release 1.4.1 the enable run
       and every gate-level run pass at 6.25 ns (run g160-release-2)

Found after the review of the 160 MHz grade
-------------------------------------------

The grade's sign-off run found finding 30, and its runs found finding 31;
finding 29 had run the ring unit bench at the grade's clock ratio, but not
the register checks of the full bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 30
     - The full bench counts its ring-read allowance in core cycles: it
       holds a read back only when an event write is due within 100 core
       cycles, and a read takes up to 112 core cycles at 6.4 ring cycles a
       core cycle, so the enable run's event write for word 123 starts 6
       cycles late at 6.25 ns and the grade cannot reach SIGNOFF PASS
     - high
     - The window in time: 17.75 ring cycles at the bench's ring period,
       in core cycles, rounded up (100 at 7.142 ns as before, 114 at
       6.25 ns); nothing else in the bench changes. The sign-off command
       takes no pending row for a changed locked file, so the revised bench
       stood as ``tb/read_window.patch`` (commit 90761bf) until the lock
       took it; commit 8bad9d5 copies it from the lock with the refreshed
       hold patch
     - Runs bw-bbc, bw-bbc8 and bw-eco1: the bench and gate-level runs of
       the released levels pass with the 100-cycle window, with logs equal
       to release 1.4's and ``bbc``'s coverage and mutants unchanged. Runs
       bw-sweep and bw-g160: every event write now starts on time, but the
       enable run still fails at 6.25 and 6.3 ns on the RTL and both
       netlists for all three seeds, through the case (finding 31). CI on
       commit 8bad9d5 with the bench from the lock: the released levels'
       bench logs equal those of bw-bbc, bw-bbc8 and bw-eco1. Closed in
       release 1.4.1 (commit a7e2eab): release run g160-release-2 gives
       the grade SIGNOFF PASS under the release bars, its enable run
       passing with the 114-cycle window on the RTL and both netlists, and
       release-8, bbc8-release-6 and eco1-release-4 pass with the
       100-cycle window and no figure moved
   * - 31
     - The enable case's third second cannot hold its reads and its write
       at the grade's clock ratio: eight power reads after output tick 3
       and channel 2's control write 864 core cycles after that tick, in a
       second of 1,024 cycles, with a read of about 109 core cycles at
       6.25 ns; no window passes at 6.25 or 6.3 ns (runs bw-sweep,
       bw-g160)
     - high
     - The six-channel case reads channel 4's power (50 to 53) after the
       fourth tick instead of the third; every other read, event,
       stimulus, expected word, mask and configuration stays, and the
       eight-channel case, which runs only at 7.142 ns, stays byte for
       byte. The case generator refuses a case whose second cannot hold
       its reads and event writes at the highest ring-to-core ratio at
       which a level runs it. The case folders are locked, so the change
       stood as ``tests/enable_reads.patch`` (commit ce5d55f) until the
       lock took it; commit a7e2eab applies it and removes the patch
     - Run er-refuse: the generator refuses release 1.4's read list at
       6.25 ns ("a read ends 66 core cycles after the next tick") and
       passes every other case. Runs er-sweep, er-g160, er-bbc, er-eco1
       and er-units on a clone with the patch: the enable run passes at
       6.0 to 7.142 ns on the RTL and at 6.25 ns on both netlists, seeds 1
       to 3; the grade's bench, gatesim, coverage (99.435% and 98.098%)
       and mutants (28 of 30, 17 of 20) pass; ``bbc`` and ``bbc_eco1``
       keep their figures (run record "The bench's ring-read window"). Closed in release
       1.4.1 (commit a7e2eab), where the case is the specification's:
       ``tests/model_check.sh`` runs the check on every case and sees it
       refuse release 1.4's list with its message; CI on a7e2eab passed
       with the grade's bench 15 of 15; release run g160-release-2 gives
       SIGNOFF PASS with bench 15 of 15, gatesim 22 of 22, coverage
       99.435% and 98.098% and mutants 28 of 30 and 17 of 20, and
       ``tb/pending`` is empty

The runs of finding 30 showed a second limit, in the case and not in the
bench. The enable case reads eight power registers after its third tick
and writes a control register 864 core cycles after that tick, in a
second of 1,024 cycles. At 6.4 ring cycles a core cycle a read takes
about 109 core cycles, so the eighth read either goes before the write
and makes it late, or follows it and runs into the next tick, whatever
the window. At 6.35 ns it just fits, and the revised window's quarter ring
cycle of margin holds it back for two of three seeds. A scratch copy of
the case that reads four of the eight registers after the fourth tick
instead (run bw-case) passes at 6.0 to 7.142 ns with either bench, and
with the revised bench every bench, gate-level, coverage and mutant check
of the grade passed on it (run bw-full, a measurement). That change is
finding 31. It stood as a patch with the generator's schedule check until
the specification's locked case took it, and release 1.4.1 holds it.

The servo hold in every level
-----------------------------

The plan's section on the servo hold in every level (release 2.0) was
reviewed as first written, with the locked files and release 1.4.1's
sources, scripts and records. Figures marked estimate are arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - Neither the hold RTL nor the bench that tests it could land first:
       the released bench masked a ``control`` read to 0x7 and writes
       random data to every writable register, so the hold RTL fails it
       unless all six random bit-3 values are 0 (about 1 in 64,
       estimate), the patched bench fails on the old RTL, and a changed
       locked bench takes no pending row
     - high
     - The lock took the patched bench first; one commit merges the hold
       into the RTL, model, bench and unit bench, copies the bench and the
       limits from the lock, adds the hold cases, and takes ``bbc_eco1``
       out of the Makefile, CI and sign-off configurations
     - ``signoff lock`` (LOCK PASS); the bench at ``bbc``, ``bbc8`` and
       the grade with the hold as its twelfth run (runs hold-sig6,
       hold-sig8). The ring unit bench's register reference still held a
       3-bit ``control`` after that commit and failed in CI on 7f502f1;
       with it fixed, CI passed on 07b0bea (run ci-07b0bea)
   * - 33
     - The eight-channel hold case could not be written (the LO list had
       six entries), and holding channels 0 to 2 alone would leave slot 3
       of each sideband unit and the east unit never held at eight
       channels, where a stuck-at-0 mutant would survive
     - medium
     - ``case_hold`` takes eight LO values; at eight channels it holds
       channel 3 from the start and channel 7 (slot 3 of the east unit)
       from the start, cleared twice and set twice around bursts of its
       own. The generator refuses a case in which a held channel reads no
       threshold that a run without the hold would show
     - ``hold_ch8`` at ``bbc8`` (run hold-sig8, 12 runs passed);
       ``tests/model_check.sh`` sees the check refuse the six-channel case
       without the hold bits of its events and ``hold_ch8`` with a model
       in which channel 7 ignores its hold; ``make hold-mutants`` plants
       a slot-3 fault at eight channels
   * - 34
     - A parasitic fit from the slow comparison alone would make the fast
       corner worse: scaled to slow, the flow's single set of wires would
       read about 1.25 times sign-off's fast extraction (estimate), and a
       residual taken at slow would remove the ECO's hold margin
     - medium
     - The comparison and the fit are made per corner, the residual is
       given on ``bbc8``, which the fit does not use, the setup margin
       comes from the slow residual and the hold margins from the fast
       one, and the fast Liberty view is written from the fast corner's
       parasitics
     - the correlation record (run record "Parasitics of the flow against sign-off", runs par-bbc,
       par-g160, par-bbc8: capacitance 1.000 at both corners on ``bbc8``
       after the fit, resistance 1.004); on the release 2.0 layouts the
       flow's single-corner reading against sign-off is setup 0.506
       against 0.559 ns and hold 0.087 against 0.097 ns at ``bbc``, and
       input port hold at fast agrees within 0.012 ns at every level;
       sign-off hold at fast +0.097, +0.085 and +0.075 ns (runs sig3-bbc,
       sig3-bbc8, sig3-g160)
   * - 35
     - The area and power goals stood only in the levels' own sign-off
       configurations, which the lock does not compare, and the room
       under them after release 1.4.1 is 4,884, 4,172 and 12,226 um2
       against about 1,300 and 1,700 um2 for the hold (estimate)
     - medium
     - The goals are in each level's locked limits, and each level's area
       budget for the hold, the tie cells and the repair is set against
       the room before its layout runs
     - sign-off goals of the three release 2.0 layouts under the locked
       limits: 1,058,864, 1,387,118 and 1,101,217 um2 and 84.3, 108.4 and
       95.4 mW (runs sig3-bbc, sig3-bbc8, sig3-g160); the budget and the
       runs that overran it first are in the run record "Release 2.0 layouts"
   * - 36
     - A tie cell beside its loads contradicts the shared macro ties: at
       the 11.24 um pin pitch a group of eight spans about 79 um, so a
       check with a distance of a few rows fails on every such group
       (about 48 nets at ``bbc``, estimate)
     - medium
     - The check's distance is stated per kind of load (five rows, 18.9
       um, for standard cells; half the group's span plus 18.9 um for
       macro pins); the shared tie moves to the middle of its group; the
       tie cells count in the area budget
     - ``make check-ties`` and the own checks on the three final layouts
       (863, 1,087 and 879 tie cells, no repeater on a tie net); the check
       seen failing on release 1.4.1's grade layout with 52 failing nets,
       an inverter on the tie-high net among them, and on its ``bbc`` and
       ``bbc8`` with 52 and 65 (run record "Release 2.0 layouts")

One timing basis for flow, views and sign-off
---------------------------------------------

The plan's section on one timing basis (release 2.1) was reviewed as
first written, with both Liberty releases on the machine and release
2.0's records, flow settings, view, routed-repair and clock-report
scripts, own checks, sign-off configurations and integration notes. No
timing tool was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 37
     - The Liberty views leave the shift mode out: both are written from
       the functional constraints, so the chip never times the scan
       inputs against the macro's clock insertion in shift
     - high
     - Models at slow and fast for func and for shift, each from its own
       corner's extraction and mode's constraints; a check that fails on
       a port timed in a mode without an arc in that mode's models
     - ``scripts/check_views.py`` in the own checks of every level
       (97, 105 and 97 timed ports, each with arcs in both modes); seen
       failing on release 2.0's views, which have no shift models. Release
       2.0's func models did carry the scan inputs' arcs, because the views
       took the flow's freed scan enable; the views now read their mode's
       constraints alone (run record "Release 2.1: one timing basis")
   * - 38
     - The views and the clock figures mixed a change of basis with a
       change of layout: the hand-off SPEF was the unscaled typical
       extraction, clock nets were never compared, and ``bbc``'s skew was
       read from that SPEF at slow
     - high
     - The clock report, the library change and the views ran first on
       release 2.0's layouts; clock nets joined the extraction comparison;
       the skew attempts count from the figure on the new basis
     - runs cor-sig-bbc, cor-sig-bbc8 and sig-g160-kit (sign-off timing
       with 0.1.4), clk-basis and views-basis on release 2.0's layouts: skew
       0.433, 0.386 and 0.397 ns at slow; the run record "Correlation of the flow's timing with sign-off's" with
       clock and signal nets apart
   * - 39
     - A margin set from the worst endpoint alone leaves other classes
       short
     - high
     - Each routed margin is at least the largest optimistic residual of
       any endpoint class at its corner and mode, measured with the chosen
       library
     - runs cor-bbc, cor-bbc8 and cor-g160 (run record "Correlation of the flow's timing with sign-off's"):
       setup at slow 0.246,
       0.219 and 0.105 ns (0.251, 0.219, 0.136 in shift), hold 0.007 to
       0.013 ns at fast and 0.021 to 0.027 at slow; margins 0.25, 0.22 and
       0.11 ns for setup, 0.03 (0.05) for hold; sign-off hold at every
       level in the release runs
   * - 40
     - Reading the area at placement comes too early: release 2.0's first
       layouts overran the room in the routed hold repair
     - medium
     - Budget per stage from release 2.0's growth after placement, the
       clock tree, global routing and the routed pass with both corners;
       a layout predicted over its goal stops before detailed routing
     - the flow's area lines in every level's logs, the stop seen on
       ``tests/cases/area/over_goal.tcl``; sign-off's area goal at every
       level (run record "Release 2.1: one timing basis")
   * - 41
     - A layout meant to be kept was re-laid by any shared change, since
       ``bbc`` had no level file and one digest file served all levels
     - medium
     - ``bbc`` has ``flow/bbc.tcl``; a change for one level goes into its
       own file; ``make release`` checks ``runs/layout_<level>.sha256``
     - runs relay0-bbc8 and relay0-g160 rebuilt release 2.0's layouts byte
       for byte after the shared changes; the release runs of all three
       levels from clean clones against their own digests

A derivative in a tall outline
------------------------------

The plan's section on the tall level (release 2.2) was reviewed as first
written, with the SRAM and technology LEFs, release 2.1's floorplan, grid,
level and bench files and its records. No flow was run for the review;
positions were worked in core coordinates with the row centred.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 42
     - The locked bench cannot build the tall top: it instantiates
       ``bbc8`` under ``BBC8`` and ``bbc`` otherwise, and setting ``BBC8``
       builds eight channels
     - high
     - The tall top has a define of its own (``BBC_TALL``) in the top's
       source; the bench's design line gains one branch for it as a patch
       against the locked bench (patches/bbc_tb_tall.patch), applied on a
       scratch clone until the lock takes it
     - the patch on a scratch clone: lock, design and bench at all four
       levels (design and bench pass, bench figures of ``bbc_tall`` equal
       to ``bbc``'s), coverage and mutants at ``bbc_tall`` (99.4% lines,
       28 of 30 and 17 of 20 mutants, as at ``bbc``); without the patch the
       tall bench does not build; the bench items and gate-level runs of
       run sig-tall-1 (run record "The tall level bbc_tall, release 2.2")
   * - 43
     - Two turned SRAMs get TopMetal1 straps of one net only: a turned
       macro is 64.36 um wide and the straps of each net repeat every
       75.6 um, and the macro grid's Metal5 straps stop at the macro edge
     - high
     - Each macro's Metal5 straps run across its back keep-out and, at a
       pair standing back to back, onto the other macro, where the same
       net's straps meet; the row is placed so that both end macros reach
       both nets; the floorplan check counts both nets' pin vias and
       TopMetal1 vias on every macro
     - the floorplan check on every placed design of the level, seen
       failing on a copy without the VSS strap vias
       (tests/floorplan_check.sh, in CI); sign-off's macros and grid items
       in runs trial-sig-tall and sig-tall-1; IR drop in sig-tall-1
   * - 44
     - The core margins were off the site and row grid, so the core would
       snap to 2,360 sites by 478 rows or every cell would sit off the
       tracks
     - high
     - Margins of whole sites and rows: 11.52 um west, 11.88 um east,
       11.34 um south, 13.56 um north; die, core, sites and rows unchanged
     - the floorplan check holds die, core and margins and their track
       grid on every placed design of the level (core 1,133.28 x
       1,810.62 um, die 1,156.68 x 1,835.52 um); sign-off's die goals
   * - 45
     - Macro B in R270 reverses its bit order, and about 128 nets more run
       the length of every channel
     - medium
     - A in R90 (DEF W) and B in MXR90 (DEF FW), both with bit 0 at the
       south end
     - the floorplan check holds the orientations and finds bit 0 south of
       bit 63 on every macro; the crossing count and both global-route
       trials (runs tall-1 and col-1)
   * - 46
     - Keep-outs and the spare cells' pin band were set in die axes, so
       the channels would narrow to 129.84 um of rows, the mouths keep
       2.5 um and the spare band lie across the north mouths
     - medium
     - Keep-outs and the pin band in the macro's own frame: 2.5 um beside
       the long edges, 10.08 um at the short ends, the band beside the pin
       edges inside the channels
     - the floorplan check (no cell in a keep-out, no spare in a band) on
       every placed design of the level; the spare record in
       run record "The tall level bbc_tall, release 2.2"; global route of tall-1 with no overflow, its
       tightest area 107% in the middle channel

Surviving mutants
-----------------

The mutant check of the sign-off command (``--only design,bench,mutants``)
first left seven mutants alive. Each got a test where one can reach
it:

- The ``lowlevel`` case runs every IF on noise of a third of an LSB with
  every servo target at 255, so the thresholds settle at 0 or 1 and the
  sideband values sit a few LSB from 0. Its words are compared bit-exactly,
  and a change of a few LSB in one Hilbert input then flips codes. Channel 1
  takes two loud tones in the first 300 frames, and all 24 power snapshots
  are read exactly at two pairs of ticks.
- The ``lowlevel`` run turns channel 5 off and feeds an off-frame tick in
  the cycle before a minimum-length core reset, then checks the control
  registers and the event counters before it runs the case.
- The ``ring`` run sends a status read 9 to 12 ring cycles behind a write
  to an unknown or read-only address and expects status 01. Behind a write
  to a target it expects 02, because that write keeps the node busy.

With the same draw, the sign-off run ``signoff run signoff/bbc.toml --only
design,bench,mutants`` gave these counts before and after the new tests.
The ten bench runs take about 9.5 s together on the RTL.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught after
     - bar
   * - all modules
     - 26 of 30
     - 28 of 30
     - 26
   * - control logic
     - 17 of 20
     - 18 of 20
     - 14

The four that remain are listed below with the reason that no short test
reaches them. The sequence of the reset test was checked by leaving the
reset out once, and the run then failed on the control register of
channel 5 and on the missing-word and off-frame counters.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - mutant
     - change
     - reason
     - result
   * - 24
     - ``g_group[1].u_group.g_mouth[0].lane2_q[2]`` inverted (newest Q
       sample of the Hilbert filter of channel 1)
     - Large signals hide a change of a few LSB in the 2-bit codes, and the
       power sums drop the 9 low bits
     - caught by ``lowlevel``
   * - 28
     - ``on_low[11]`` stuck at 0 where channel 1 upper picks its diode-on
       sum
     - The earlier cases read that snapshot exactly only while it stayed
       below 2048
     - caught by ``lowlevel`` (exact snapshot read)
   * - 110
     - ``known_now`` stuck at 1 in the node's decision to act
     - A packet to an unknown address then starts a handshake. Its status
       stays 03 and its data 0, so the change shows only in the next packet
     - caught by ``ring``
   * - 23
     - bit 37 of a diode-on power sum (bit 17 of the high half) stuck at 0
     - Reaching bit 37 takes 2^23 full-scale words of one diode state in
       one second, about 268 million clk_core cycles. That is far beyond
       the 40 seconds that all bench runs may take together
     - survives, no short test reaches it
   * - 31
     - bit 14 of the ignored-tick counter (0x62) stuck at 0
     - Ticks are ignored only in the 64 clear cycles after a core reset,
       and the same reset clears the counter, so it never counts past
       about 66
     - survives, unreachable
   * - 100
     - ``u_input.ev_tick_offframe`` without reset
     - The flag's input contains ``framed_q``, which the reset clears at
       once, so the first clk_core edge inside any reset loads 0 while the
       counters are still held. The internal reset spans at least one edge
       in functional mode. Only a test-mode pulse shorter than one clock
       cycle, far below the specified minimum reset length, could keep
       the flag
     - survives ``lowlevel``, which resets in the cycle after an off-frame
       tick
   * - 102
     - ``g_channel[5].u_nco.advance_enable`` without reset
     - The reset clears ``step_active``, and only a restart loads a new
       step. A restart comes at a tick word, which is also a word slot and
       reloads ``advance_enable`` there. So the stale value meets a zero
       step or a restart, and the phase never changes
     - survives ``lowlevel``, which resets with channel 5 off

At eight channels the same draw rule gives other mutants. The first run of
``signoff run signoff/bbc8.toml --only design,bench,mutants`` left mutant
106 alive, a missing restart when channel 6 is enabled again, and the
``enable_ch8`` case now turns channel 6 off and on, which catches it. The
run ``mut8_fix`` then caught 27 of 30 in all modules (bar 26) and 18 of 20
in control logic (bar 14). Mutants 27, 31, 99 and 107 are the six-channel
survivors 23, 31, 100 and 102 above, for the same reasons. One is new:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test reaches it
     - runs
   * - 1
     - ``g_channel[7].u_nco.enable`` stuck at 1 in
       ``advance_enable <= enable``, so the phase of channel 7 keeps
       running while the channel is off
     - A disabled channel's nibble is 0000, and what it mixes is left open.
       When the channel is enabled again its phase restarts at the next
       accepted tick, and the specification leaves open at which sample
       within that span the enable takes effect, so the model masks those
       words. A stalled or running phase is not visible in any checked
       word
     - survives ``enable_ch8``, which turns channels 6 and 7 off and on

Release 1.2 gates the clocks of rarely loaded register banks in place of
their hold multiplexers and changes the sideband unit, which moves the draw
at both levels. On that RTL the runs ``mutC_bbc`` and ``mutC_bbc8``
(``signoff run signoff/bbc.toml --only lock,design,bench,mutants``, and
the same for ``bbc8``) left the new survivors in the table below. The
release 1.1 survivors that are still drawn keep their reasons from above
under new numbers. The ignored-tick counter bit is 29 at six channels and
31 at eight, the off-frame flag is 100 at both, the channel 5
``advance_enable`` is 105 and 110, and the channel 7 NCO enable is still 1.
The bit 37 power-sum mutant is no longer drawn.

Two of the new survivors change the diode-on high half of a power sum,
which moves only after its low half carries. No earlier case carries.
Their seconds are 32 or 64 frames long, and a word adds at most 2^14, so
only a second of 64 full-scale words would reach 2^20. The new case ``sums`` (``sums_ch8`` at eight channels), run as
``+test=lowlevel +case=sums``, puts a full-scale square wave on every IF,
in the upper sideband of the even channels and the lower sideband of the
odd ones, with the diode toggling every five words. Its ticks 0, 1 and 2
come at frames 0, 3000 and 3128. In the long second both low halves of
each loud sideband carry once (about 9% above 2^20, and the model stops
with an error otherwise). Every power snapshot is read exactly after
tick 1, and those of the loud sidebands again after tick 2, where a high
half that missed its restart would show. The new run takes about
4 s, and all bench runs took 18.2 s (``bbc``) and 23.5 s (``bbc8``) in the
runs ``benchC_bbc`` and ``benchC_bbc8``, within the 40 s budget.

The runs ``mutD_bbc`` and ``mutD_bbc8`` repeat the mutant check with the
new run. The draw is the same, since the RTL did not change.

.. list-table::
   :header-rows: 1

   * - level and draw
     - caught before (``mutC``)
     - caught after (``mutD``)
     - bar
   * - ``bbc``, all modules
     - 28 of 30
     - 28 of 30
     - 26
   * - ``bbc``, control logic
     - 16 of 20
     - 17 of 20
     - 14
   * - ``bbc8``, all modules
     - 27 of 30
     - 27 of 30
     - 26
   * - ``bbc8``, control logic
     - 15 of 20
     - 17 of 20
     - 14

.. list-table::
   :header-rows: 1
   :widths: 10 30 34 26

   * - mutant
     - change
     - reason
     - result
   * - 99 (both levels)
     - ``settle && s3_diode`` inverted in the load of ``u_on_high_gate``
       of channel 1 lower (sideband 3), so the diode-on high half takes the
       carries of diode-off words and takes its own one word late
     - Shows only after a low half carries within one second
     - caught by ``sums`` and ``sums_ch8`` (snapshot 0x47 after tick 1)
   * - 95 (``bbc8``)
     - ``restart`` stuck at 1 in the load of ``u_on_high_gate`` of
       channel 7 lower (sideband 15), so the high half adds the pending
       carry in every cycle of the channel clock
     - As above
     - caught by ``sums_ch8`` (snapshot 0x5f after tick 1)
   * - 101 (``bbc``), 103 (``bbc8``)
     - ``!rst_n`` stuck at 0 in the bank gate of the diode-on high half of
       channel 2 lower (sideband 5), so the gate stays closed during reset
     - The register behind the gate has an asynchronous reset. The gate
       matters only while the internal core reset is low without having
       fallen, which happens only at the start of a simulation. The mutant
       runs start from all ones, so the synchronizer's output falls with
       the pin, and every later reset falls as well. The bench holds
       ``test_mode`` at 0 and has no other way to hold the internal reset
       low without an edge
     - survives, unreachable
   * - 28 (``bbc``), 30 (``bbc8``)
     - ``word_slot`` inverted in the set of ``u_mixer_west.word_valid``,
       so the flag rises in the first cycle after the core reset instead of
       at the first framed word
     - Until a word frames the input, ``frame_cycle`` holds at 0, and
       ``framed`` falls only with a reset. At three channels per lane the
       select position is then 3, out of range, so nothing is selected
       whatever the flag holds. At four the position is 0, and the early
       selects load the staged product of channel 0 from the sample
       register, which holds its reset value 0 until the first word slot.
       The first framed word overwrites that product before any write. A
       one-off proof, which is not among the checks, of the lane behind the
       input block (bank gates taken as clock enables, ``scan_en`` at 0,
       any other inputs and resets) found the outputs equal at three and at
       four channels per lane
     - survives, equivalent
