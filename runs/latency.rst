Latency record
==============

The testbench measures each channel's latency from the data itself: for
every channel it finds the output word whose centre sample is the tick
sample, and counts the clk_core cycles from the cycle in which the tick
word was presented at ``smp_data`` to that word's strobe cycle. The
specification's constant (plan, section Latency) is 526 cycles, and the
limit is 650.

We took the figures below from the logs of the release run ``release-1``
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

The eight-channel build (tests/bench_ch8.sh, RTL only) measured 526 cycles
on all eight channels as well. The servo run has a disabled channel and
measures no latency on it; that channel is measured in the other runs.
