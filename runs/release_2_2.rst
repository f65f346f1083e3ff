Release 2.2: figures for the integration notes
==============================================

Run own-23
----------

The integration notes give every figure that differs by level once, in
their opening table. Their clock, scan-chain and power-split figures had
been those of release 1.1 in several sections, and nothing in the records
gave the current ones, so run own-23 rebuilt the four layouts and read them
again.

On a new machine, ``make LEVEL=<level> views`` rebuilt ``bbc`` on 8
threads and ``bbc8``, ``bbc_160mhz`` and ``bbc_tall`` on 4 each, from commit
c68b325 with only documents changed in the tree. Every database, DEF and GDS
matched its ``runs/layout_<level>.sha256`` (all twelve ``OK``). The own
checks (``tests/own_checks.sh`` as ``make signoff`` calls it) and
``signoff run --only power,ir,clocks`` then ran on each layout, the tall
level's in a clone with ``patches/bbc_tb_tall.patch`` applied, since the
locked bench cannot build its top (without it: "the bench does not build").

=============================  ============  ============  ============  ============
figure                         ``bbc``       ``bbc8``      grade         ``bbc_tall``
=============================  ============  ============  ============  ============
own checks                     PASS          PASS          PASS          PASS
power, ir, clocks              PASS          PASS          PASS          PASS
workload power, mW             85.05         109.44        96.35         82.19
clock network, mW              12.66         16.79         12.72         12.15
registers, mW                  36.15         46.12         40.66         35.63
logic, mW                      14.75         18.97         18.86         12.92
SRAMs, mW                      21.49         27.57         24.12         21.49
leakage, mW                    0.013         0.018         0.014         0.013
IR drop                        0.171%        0.147%        0.115%        0.197%
port skew, ns                  0.125         0.151         0.157         0.042
``clk_core`` registers         9,857         12,932        9,903         9,845
``clk_core`` tree buffers      2,293         3,326         2,369         2,379
``clk_ring`` tree buffers      34            37            31            33
=============================  ============  ============  ============  ============

The totals, drop and port skew equal those of sig4-bbc, sig4-bbc8,
sig4-g160 and sig-tall-1, and the insertion delays of the clock report
equal the opening table's. The scan check's traced lengths::

    bbc      1233 1232 1232 1232 1232 1232 1232 1232 178
    bbc8     1617 1616 1617 1616 1617 1616 1617 1616 178
    grade    1238 1238 1238 1238 1238 1238 1238 1237 178
    tall     1231 1231 1230 1231 1232 1229 1231 1230 178

The fast views were read for the trap of a view written with several
corners loaded: ``bbc_fast_func.lib`` gives ``sb_valid`` 1.078 ns from
``clk_core`` at the smallest load and slew, ``bbc_slow_func.lib`` 2.622 ns,
so each view carries its own corner's clock-to-output.

Power is a typical-corner estimate from activity without cell delays.

The equivalence runs' pulse guard
---------------------------------

The project's equivalence runs had the checker's guard against new pulses
on clocks, clears and crossings turned off. On ``bbc``'s placed netlist:

=============================================  ===================================
setting                                        verdict
=============================================  ===================================
guard on                                       no answer (several clocks)
guard on, registers paired one to one          no answer (the register copies
                                               cannot be paired)
guard on, crossings judged as a best effort    EQUIVALENT, guard kept
guard off (until now)                          EQUIVALENT, no pulse looked for
=============================================  ===================================

The runs now keep the guard on and judge crossings as a best effort
(``tools/README.rst`` gives the settings and messages). With it, the
placed, the folded clone and the folded routed netlists of all four levels
were proved EQUIVALENT (twelve proofs, each within three minutes on 3 or 4
threads). The crossings themselves are judged by the sign-off command's
crossing check.
