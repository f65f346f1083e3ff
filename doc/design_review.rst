Design review
=============

The plan was reviewed against the statement of work before the RTL was
written, by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second round later worked
further cases through the ring, reset and power-sum behaviour. Each finding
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
     - Engine test at both sizes; the project's reduced-size bench test at
       the other size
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
     - The node cancels a pending request when the synchronized core-ready
       falls; the core ignores requests until it has seen the request low;
       a write is reported done only after its acknowledge
     - Ring unit test, write pending across a core reset; bench run
       ``resets`` (reset swept over a write)
   * - 12
     - A core reset while clk_ring samples the read holding register gives
       a mixture of old bits and zeros with good status
     - medium
     - The read holding register has no reset; good status only if the
       synchronized core-ready is still high after the capture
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
