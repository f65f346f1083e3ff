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

Surviving mutants
-----------------

The mutant check of the sign-off command (``--only design,bench,mutants``)
first left seven mutants alive. We answered each with a test where one can
reach it:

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
reaches them. We checked the sequence of the reset test by leaving the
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
