Baseband converter interface
============================

The baseband converter (``bbc``) takes four 8-bit IF streams from the
sampler interface, mixes each of its channels to baseband, decimates by 8,
forms the upper and lower sidebands and hands 2-bit sideband samples to the
VDIF formatter. Every channel leaves at one fixed latency after every core
reset, and no output can be stalled. This note gives what is seen at the
ports and in the registers, to the level that a testbench can check.

The RTL has one parameter, ``CHANNELS``, which may be 6 or 8. Two hard
macros are built from it: ``bbc`` with CHANNELS = 6 and ``bbc8`` with
CHANNELS = 8. They have the same ports, clocks, resets, packet format and
latency. Only the width of ``sb_data``, the channel and sideband addresses
of the register map and the channel count in the status register differ.
H stands for CHANNELS/2 below.

The third macro, ``bbc_160mhz``, is the six-channel ``bbc`` with clk_core
at 160 MHz (6.25 ns) and the sampler at 40 Msps. Its ports, registers and
function are those of ``bbc``, and every time in clk_core cycles stays as
given here, so times in seconds scale with the clock. The fourth,
``bbc_tall``, is ``bbc`` in a die turned a quarter under a cell name of its
own, with the ports, registers and function of ``bbc``.

From release 2.0 every level has the servo hold, bit 3 of ``control``
(section Servo hold). Before it, only ``bbc_eco1`` of release 1.3.1, a
metal revision of the six-channel ``bbc``, had it. The table at the end of
section Register ring gives the bit by level and release.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 140 MHz (7.142 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smp_data``
     - in
     - 32
     - clk_core
     - sampler word, bits 8k+7:8k carry IF k (two's complement)
   * - ``smp_valid``
     - in
     - 1
     - clk_core
     - word strobe, one cycle in four
   * - ``smp_tick``
     - in
     - 1
     - clk_core
     - one-second tick, qualified by ``smp_valid``
   * - ``smp_diode``
     - in
     - 1
     - clk_core
     - noise-diode state, qualified by ``smp_valid``
   * - ``sb_data``
     - out
     - 4*CHANNELS
     - clk_core
     - sideband word, channel c in bits 4c+3:4c (24 bits in ``bbc``, 32
       in ``bbc8``)
   * - ``sb_valid``
     - out
     - 1
     - clk_core
     - output word strobe, one cycle in 32
   * - ``sb_tick``
     - out
     - 1
     - clk_core
     - marks the word that carries the tick sample
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 25 MHz (40 ns), asynchronous to clk_core
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_din``
     - in
     - 8
     - clk_ring
     - ring byte in
   * - ``ring_din_start``
     - in
     - 1
     - clk_ring
     - first byte of a packet
   * - ``ring_dout``
     - out
     - 8
     - clk_ring
     - ring byte out
   * - ``ring_dout_start``
     - out
     - 1
     - clk_ring
     - first byte of a packet
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, resets follow their pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - clk_core
     - scan chains of clk_core
   * - ``ring_scan_in``, ``ring_scan_out``
     - in, out
     - 1
     - clk_ring
     - scan chain of clk_ring

``scan_en`` and ``test_mode`` are held low in functional operation. The scan
outputs are driven low until the chains are stitched in the layout flow.

Sampler input
-------------

A word is taken in every cycle where ``smp_valid`` is high and the input
phase expects one. The first ``smp_valid`` after the core is ready sets the
input phase: from then on a word is expected every fourth cycle. The first
word after ready that carries ``smp_tick`` with ``smp_valid`` in phase sets
the frame phase: it becomes word 0 of a frame, and the sample that it
carries gets sample index 0. Each frame is 32 cycles and carries 8 words
(sample indices 8f to 8f+7 in frame f).

.. list-table::
   :header-rows: 1

   * - event
     - effect on the data
     - counted in
   * - no ``smp_valid`` in an expected cycle (once the phase is set)
     - the word enters as four zero samples, the frame keeps its length
     - missing-word counter
   * - ``smp_valid`` in a cycle where no word is expected
     - the word is ignored
     - misplaced-word counter
   * - ``smp_tick`` with ``smp_valid`` before the core is ready
     - ignored
     - ignored-tick counter
   * - ``smp_tick`` on an in-phase word other than word 0, once framed
     - ignored, no ``sb_tick`` and no snapshot follow from it
     - off-frame-tick counter

``smp_tick`` and ``smp_diode`` are read only in cycles where a word is taken.
``smp_tick`` without ``smp_valid`` is not a tick. A tick that lands on word
0 once framed is an ordinary tick. In normal operation ticks come exactly
35,000,000 words apart, so every tick lands on word 0.

Sideband output
---------------

One word leaves per frame. ``sb_data`` changes only in the strobe cycle of
each frame and holds its value for the 31 cycles after it. ``sb_valid`` is
high in the strobe cycle of every frame whose word depends only on samples
taken after the first accepted tick, and low otherwise. ``sb_tick`` is high
in the strobe cycle of the word whose centre sample is a tick sample.

Channel c occupies ``sb_data[4c+3:4c]``: bits 4c+1:4c carry the upper
sideband and bits 4c+3:4c+2 the lower sideband, each in 2-bit offset binary
(00 strongly negative, 01 weakly negative, 10 weakly positive, 11 strongly
positive). A disabled channel's nibble is 0000.

The word that carries the first ``sb_tick`` after framing goes out with
``sb_valid`` low, because its response still reaches back before the tick.
``sb_valid`` first rises 14 frames later and then stays high in every
strobe cycle until the next core reset.

The latency of a sample is the number of clk_core cycles from the cycle in
which its word is presented at ``smp_data`` to the strobe cycle of the
output word whose centre sample it is. It is the same for every channel and
after every reset, and the same in ``bbc`` and ``bbc8``. The value,
``LATENCY_CYCLES``, is derived in the plan (section Latency). Every sample
with an index that is a multiple of 8 is the centre sample of exactly one
output word.

Register ring
-------------

The ring runs on ``clk_ring``. Bytes and start flags pass from ``ring_din``
to ``ring_dout`` with a delay of exactly 8 clk_ring cycles. A packet is 9
bytes, with ``ring_din_start`` high on byte 0 only.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - command: bits 7:6 operation (01 write, 10 read, 00 and 11 none), bits 5:0 hop count
   * - 1
     - register address
   * - 2 to 7
     - data, 48 bits, least significant byte first
   * - 8
     - status, sent as 00

The node forwards byte 0 with the hop count decremented by one (modulo 64).
The node acts on a packet whose hop count arrives as 0 and whose operation is
a read or a write. It then replaces the status byte, and for a read the data
bytes, as they pass. A packet with another hop count or operation passes
unchanged but for the hop count.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 01
     - done: the write was carried out, or the read data is valid
   * - 02
     - not available: the core was in reset, the node was busy, or a
       write or read did not complete in its slot; a write with this status
       was not carried out, or acted only until the core reset that failed
       it, and read data is 0 (data bytes that had already
       left when the node saw a core reset carry no valid value)
   * - 03
     - no such register: a write changes nothing, read data is 0

Packets through the block, whatever their hop count, must start at least
17 clk_ring cycles apart (start to start). A packet addressed to the node
while it is still busy with the previous one gets status 02. A start flag
ends the packet before it. Of that packet's bytes still in the node, all
but the next to leave pass unchanged, its status byte included, so the host
gets no answer. Its write is carried out only if its byte 7 arrived before
the start flag. Where both 02 and 03 apply, the status is 02.

The registers live in the clk_core domain. A write is carried out in
clk_core after byte 7 has been received, and is reported as done only when
the core's acknowledge has returned before byte 8 leaves. A read copies the
addressed register into a holding register in clk_core after byte 1 has been
received; the node returns it from byte 2 onwards. The slot is sized for the
longest round trip through both synchronizers (plan, section Register
ring).

Registers
---------

s = 2c + k names the sideband of channel c (k = 0 upper, 1 lower).
Unused high bits read as 0 and are ignored on a write, and bytes 6 and 7
of a write are ignored. Addresses of channels at or above CHANNELS, and
addresses not listed, answer with status 03. A write to a read-only
register also answers 03 and changes nothing. The node decides on 03 from
the address alone and starts no crossing, so it is free for the next packet
as soon as the status byte has passed.

The channel and sideband registers take these addresses in the two macros:

.. list-table::
   :header-rows: 1

   * - register
     - ``bbc`` (CHANNELS = 6)
     - ``bbc8`` (CHANNELS = 8)
   * - ``step``
     - 0x00 to 0x05
     - 0x00 to 0x07
   * - ``control``
     - 0x08 to 0x0D
     - 0x08 to 0x0F
   * - ``target``
     - 0x10 to 0x1B
     - 0x10 to 0x1F
   * - ``threshold``
     - 0x20 to 0x2B
     - 0x20 to 0x2F
   * - ``power``
     - 0x40 to 0x57 (24 snapshots)
     - 0x40 to 0x5F (32 snapshots)

So the 20 addresses 0x06, 0x07, 0x0E, 0x0F, 0x1C to 0x1F, 0x2C to 0x2F and
0x58 to 0x5F are registers in ``bbc8`` and answer 03 in ``bbc``, for a read
and, where the register is writable in ``bbc8``, for a write. The counters
and the status register have the same addresses in both.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00 + c
     - ``step``
     - 32
     - RW
     - 0
     - NCO phase step per input sample; a write takes effect at the next
       tick word, together with a phase restart
   * - 0x08 + c
     - ``control``
     - 4
     - RW
     - IF select c mod 4, enable 1, hold 0
     - bits 1:0 IF select, bit 2 channel enable, bit 3 servo hold; take
       effect at the next word
   * - 0x10 + s
     - ``target``
     - 8
     - RW
     - 82
     - servo target: share of outer states in 1/256 (82 is 32%)
   * - 0x20 + s
     - ``threshold``
     - 16
     - RO
     - 1024
     - present quantizer threshold T
   * - 0x40 + 2s + d
     - ``power``
     - 48
     - RO
     - 0
     - snapshot of the power sum of sideband s with the diode off (d = 0)
       or on (d = 1): bits 39:0 sum, bits 45:40 seconds count, bit 46
       incomplete, bit 47 channel off
   * - 0x60
     - ``missing``
     - 16
     - RW
     - 0
     - missing-word counter, saturates; any write clears it
   * - 0x61
     - ``misplaced``
     - 16
     - RW
     - 0
     - misplaced-word counter, as above
   * - 0x62
     - ``ignored_ticks``
     - 16
     - RW
     - 0
     - ignored-tick counter, as above
   * - 0x63
     - ``offframe_ticks``
     - 16
     - RW
     - 0
     - off-frame-tick counter, as above
   * - 0x64
     - ``status``
     - 8
     - RO
     -
     - bit 0 ready, bit 1 framed, bits 7:4 CHANNELS (8 in ``bbc8``, 6 at
       the other levels)

Requests that meet on one register or resource:

- A write of ``step`` is held as pending and loaded into the NCO at the next
  tick word, where the channel's phase restarts at 0. A read returns the
  last value written. Two writes before a tick: the later one is loaded.
- A write of ``control`` or ``target`` takes effect from the next word or
  sample after the write completes in clk_core. Which sample that is depends
  on the crossing, so the order against the data is free within one frame.
- A read of a ``power`` snapshot copies the whole 48-bit word in one
  clk_core cycle, so it returns either the old or the new second, never a
  mixture. The seconds count tells which. A host that reads a set of sums
  discards and repeats the set if the counts differ.
- A write of a counter in the cycle where it counts: the write wins, and the
  count of that cycle is lost.
- A packet while the core is in reset gets status 02. A write in flight
  when the core reset is asserted is reported with status 02 and never
  carried out after the reset. If the core had already carried it out, it
  acted until the reset.

The bits of ``control`` differ by level and release:

.. list-table::
   :header-rows: 1

   * - bit
     - ``bbc`` and ``bbc8``, releases up to 1.3; ``bbc_160mhz``, releases
       1.4 and 1.4.1
     - ``bbc_eco1``, release 1.3.1; ``bbc``, ``bbc8`` and ``bbc_160mhz``
       from release 2.0; ``bbc_tall``
   * - 1:0
     - IF select
     - IF select
   * - 2
     - channel enable
     - channel enable
   * - 3
     - ignored on a write, reads 0
     - ``hold``, reset 0, read back
   * - 47:4
     - ignored on a write, read 0
     - ignored on a write, read 0

A host that sets bit 3 when it writes ``control`` runs the servos on the
releases in the first column and stops them on those in the second, so a
host that serves both writes bit 3 only to hold.

Channel enable, NCO and servo
-----------------------------

The phase of channel c advances by ``step`` for every sample (every word
slot, missing words included). The phase restarts at 0 on the tick word
after the channel's enable changes from 0 to 1 (rewriting enable 1 restarts
nothing) and on the tick word after a write of its step: that tick sample
is mixed with phase 0. A disabled channel's phase, threshold and power sums
hold their values, its ``sb_data`` nibble is 0000, and its snapshots are
still taken and its sums cleared at every tick. A restart that falls due
while the channel is disabled still happens at the tick word, loading a
pending step, and the phase then holds 0.

The servos and power sums start at the first output word with ``sb_valid``
high; before that the thresholds keep their reset value and the sums are 0.

Servo hold
----------

A geodetic station keeps the
quantizer thresholds constant through a scan, so that the sample statistics
that the correlator's amplitude correction assumes do not drift within it.
It sets ``hold`` at the start of the scan and clears it after the end.

While ``hold`` of channel c is 1, both servo accumulators of the channel
keep their value, so the thresholds T of both sidebands stay as they are.
The quantizer, the power sums, the snapshots, the NCO and the output run as
before, with the held T. When ``hold`` is cleared, the servos go on from the
held value with the next word. With ``hold`` 0 on every channel, every
output and every ring answer is bit for bit that of ``bbc`` release 1.3.

The servo update of a word takes two clk_core cycles. The first adds the
low ten bits of the increment, and the second, which is the strobe cycle of
the word's ``sb_data``, carries into the high bits and saturates. The hold is
taken in that second cycle and acts on the whole update: a held word leaves
both accumulators unchanged, and its update is dropped, not delayed. The
enable and the targets of a word are taken two cycles earlier, in the cycle
before the first.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a write of ``control`` whose new value is first present in the
       strobe cycle of word q or in the cycle before it
     - ``hold`` decides the update of word q already, while the enable
       written with it acts from word q+1
   * - a write of ``control`` whose new value is first present in one of
       the 30 cycles after the strobe cycle of word q-1
     - ``hold`` and the enable both act from word q
   * - ``hold`` 1 on a disabled channel
     - the servos keep their value for the disable alone; ``hold`` is kept
       and reads back, and when the channel is enabled with ``hold`` still
       1 the thresholds stay as they were
   * - ``hold`` 1 before the servos start (before the first word with
       ``sb_valid`` high)
     - the thresholds keep their reset value, 1024, until ``hold`` is
       cleared
   * - a write of ``target`` while held
     - taken as usual; it acts on the first update after ``hold`` is
       cleared
   * - a write of ``step`` and the phase restart at the next tick word
     - no effect on the servos; the restart changes only the data that
       the held thresholds quantize
   * - a read of ``threshold`` while held
     - the held value, the same at every read
   * - ``rst_core_n``
     - ``hold`` returns to 0 with the other configuration registers, and
       the servos restart from their reset value
   * - ``rst_ring_n`` alone
     - ``hold`` is kept, like every configuration register, and the
       servos stay held

Power snapshots
---------------

A second is the interval from one ``sb_tick`` word to the next; the word
with ``sb_tick`` is the first of its second. In the ``sb_tick`` strobe cycle
every sum is copied to its snapshot and cleared, and the word's own sample
goes into the new second. The seconds count is the number of ``sb_tick``
words since the core reset, modulo 64. The incomplete bit is set when the
sums did not run for every word of the second (the first second after the
start, or a second that started before the sums ran). The channel-off bit is
set when the channel was disabled at any word of the second.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. In ``test_mode`` each synchronized reset follows its
pin.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_core_n``
     - 4 clk_ring cycles (160 ns)
     - all clk_core state and the configuration registers return to their
       reset values; ``sb_data``, ``sb_valid`` and ``sb_tick`` are 0; the
       sampler input takes nothing. After release the SRAMs are cleared for
       64 cycles, then the core is ready and waits for a new input phase
       and tick. The ring keeps forwarding; packets to the node get status
       02 until the core is out of reset, and are answered as usual during
       the clear
   * - ``rst_ring_n``
     - 4 clk_ring cycles (160 ns)
     - the ring node returns to idle; ``ring_dout`` and ``ring_dout_start``
       are 0 during the reset and for the 8 cycles of the forwarding delay
       after it; a packet in progress is lost; the configuration and the
       data path are not affected

The minimum lengths cover the reset synchronizers of both domains and the
core-running synchronizer in clk_ring, so that the node always sees a core
reset. No port accepts a transfer while the logic behind it is in reset.
Both clocks must run during either reset, because the synchronizers between
the domains have no reset and must keep sampling. A write that has already
been requested when the ring reset is asserted is carried out whole, with
its own data, or not at all.
