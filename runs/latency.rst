Latency record
==============

The testbench measures each channel's latency from the data itself: for
every channel it finds the output word whose centre sample is the tick
sample, and counts the clk_core cycles from the cycle in which the tick
word was presented at ``smp_data`` to that word's strobe cycle. The
specification's constant (plan, section Latency) is 526 cycles, and the
limit is 650.

The figures below come from the logs of the release run ``release-1``
(``make release`` in a clean clone of commit 0d6730e, whose RTL is that of
commit 3ecf4b4), on the release layout: the bench on the RTL, and the
gate-level runs on the synthesized and on the final netlist, each from
three random start states and from all ones. The runs ``resets`` (two
seeds) and ``ring`` exercise resets and the ring and measure no latency.

.. list-table::
   :header-rows: 1

   * - netlist
     - runs that measure latency
     - channels 0 to 5 (cycles)
     - spread
     - frame (cycles)
   * - RTL
     - workload, core_reset (before and after the reset), enable, errors,
       lowlevel, ring_reset, servo
     - 526 each
     - 0
     - 32
   * - synthesized
     - the same, four starts each (28 runs)
     - 526 each
     - 0
     - 32
   * - final (routed)
     - the same, four starts each (28 runs)
     - 526 each
     - 0
     - 32

A few log lines of the final netlist's workload run::

    workload: channel 0 latency 526 cycles
    workload: channel 5 latency 526 cycles
    FIGURE frame_cycles 32
    FIGURE latency_cycles 526
    FIGURE latency_spread_cycles 0

The servo run has a disabled channel and measures no latency on it; that
channel is measured in the other runs.

Eight-channel macro
-------------------

For ``bbc8`` the figures come from the logs of the full sign-off run
``bbc8-signoff-1`` (``signoff run signoff/bbc8.toml --record`` on commit
878b394, the layout of run bbc8-5): the bench on the RTL, each run on its
eight-channel case, and the gate-level runs on the synthesized and on the
final netlist from three random start states and from all ones.

.. list-table::
   :header-rows: 1

   * - netlist
     - runs that measure latency
     - channels 0 to 7 (cycles)
     - spread
     - frame (cycles)
   * - RTL
     - workload, core_reset (before and after the reset), enable, errors,
       lowlevel, ring_reset, servo
     - 526 each
     - 0
     - 32
   * - synthesized
     - the same, four starts each
     - 526 each (32 measurements a channel, 28 for channel 5)
     - 0
     - 32
   * - final (routed)
     - the same, four starts each
     - 526 each (32 measurements a channel, 28 for channel 5)
     - 0
     - 32

The servo case disables channel 5, which is measured in the other runs.

Release 1.2
-----------

The figures of release 1.2 come from the logs of the sign-off runs with
the record written (``signoff run signoff/LEVEL.toml --record`` at commit
66cf38f, on the layouts r12-bbc-5 and r12-bbc8-8, which the release runs
repeat byte for byte): the bench on the RTL and the gate-level runs on the
synthesized and final netlists, each from three random start states and
from all ones. The bench has one more run, ``lowlevel`` on the case
``sums``, which measures latency too.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - channel measurements
     - latency (cycles)
     - spread
   * - ``bbc``
     - RTL
     - 53
     - 526 each
     - 0
   * - ``bbc``
     - synthesized, four starts a run
     - 212
     - 526 each
     - 0
   * - ``bbc``
     - final (routed), four starts a run
     - 212
     - 526 each
     - 0
   * - ``bbc8``
     - RTL
     - 71
     - 526 each
     - 0
   * - ``bbc8``
     - synthesized, four starts a run
     - 284
     - 526 each
     - 0
   * - ``bbc8``
     - final (routed), four starts a run
     - 284
     - 526 each
     - 0

Every run that measures latency printed ``FIGURE latency_spread_cycles 0``,
and every frame was 32 cycles.

Releases 1.3 and 1.3.1
----------------------

The figures of release 1.3 come from the logs of the sign-off runs that
wrote the record (``signoff run signoff/LEVEL.toml --record`` on the
layouts r13-bbc and r13-bbc8, which the release runs ``release-5`` and
``bbc8-release-3`` repeat byte for byte), and those of release 1.3.1 from
run eco1-sig on the revision, whose bench is the patched copy's with the
hold run added. Each gate-level run starts from three random states and
from all ones.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - channel measurements
     - latency (cycles)
     - spread
   * - ``bbc``
     - RTL, synthesized, final
     - 53, 212, 212
     - 526 each
     - 0
   * - ``bbc8``
     - RTL, synthesized, final
     - 71, 284, 284
     - 526 each
     - 0
   * - ``bbc_eco1``
     - the copy's RTL, its synthesis, the revision's final netlist
     - 59, 236, 236
     - 526 each
     - 0

Every run that measures latency printed ``FIGURE latency_spread_cycles 0``,
and every frame was 32 cycles. The spare flops and the revision's spares
lie outside the data path, so the latency is that of release 1.2.

The 160 MHz grade (release 1.4)
-------------------------------

``bbc_160mhz`` has the RTL and the synthesized netlist of ``bbc``, so its
latency in cycles is that of ``bbc``; at 6.25 ns the 526 cycles are
3,287.5 ns (3.29 us), against 3.76 us at 7.142 ns. The figures below come
from the logs of the sign-off run ``g160-sig`` (``signoff run
signoff/bbc_160mhz.toml --record``, trial 7's layout), with every run at
6.25 ns.

.. list-table::
   :header-rows: 1

   * - netlist
     - runs that print the latency figures
     - channels 0 to 5 (cycles)
     - spread
     - frame (cycles)
   * - RTL
     - workload, core_reset (before and after the reset), lowlevel,
       lowlevel with the case ``sums``, ring_reset
     - 526 each
     - 0
     - 32
   * - synthesized and final (routed)
     - the same five runs, four starts each, on both netlists (40 runs)
     - 526 each
     - 0
     - 32

The enable run also printed 526 cycles for every channel on the RTL
before it stopped at the event write that its own schedule started late
(runs/bbc_160mhz.rst, section The bench at 6.25 ns).

In release 1.4.1 the enable case fits at 6.25 ns, and the release run
``g160-release-2`` (``make LEVEL=bbc_160mhz release`` on a clean clone of
commit a7e2eab, release 1.4's layout rebuilt byte for byte) printed the
latency of every channel in 8 of the 11 bench runs on the RTL (workload,
core_reset, enable, errors, lowlevel, lowlevel with the case ``sums``,
ring_reset, servo) and in 32 of the 44 gate-level runs on each netlist
(the same eight, four starts each): all 53 lines on the RTL and 212 on
each netlist read 526 cycles, and all 45 runs that print the figures give
a spread of 0 and a frame of 32 cycles.

In release 2.0 every level runs twelve bench runs, the hold case the
twelfth. The release runs release-9, bbc8-release-7 and g160-release-3
(clean clones of commit 210adbf) printed a channel's latency 59, 79 and
59 times on the RTL and 472, 632 and 472 times in the gate-level runs on
the synthesized and final netlists; every line reads 526 cycles, and
every run that prints the figures gives a spread of 0.

In release 2.1 the release runs release-10, bbc8-release-8 and
g160-release-4 (clean clones of commit 1c43d77) printed a channel's latency
59, 79 and 59 times on the RTL and 472, 632 and 472 times in the gate-level
runs on the synthesized and final netlists; every line reads 526 cycles,
and no run printed a spread other than 0.

In release 2.2 the tall level ``bbc_tall`` runs the same twelve bench
runs with the bench's branch for its top (patches/bbc_tb_tall.patch). Its
sign-off run sig-tall-1 (a clean clone of commit 91ec010 with the patch)
printed a channel's latency 59 times on the RTL and 472 times in the
gate-level runs on the synthesized and final netlists; every line reads
526 cycles, and every one of the 54 runs that print the figures gives a
spread of 0, as at ``bbc``.
