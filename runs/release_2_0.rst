Release 2.0 layouts
===================

Release 2.0 lays out ``bbc``, ``bbc8`` and ``bbc_160mhz`` anew from the RTL
with the servo hold, in release 1.2's dies with its pins, SRAM places, grid
and bands. The flow takes three changes on the way: the extraction after
routing is fitted per corner to sign-off's (``runs/parasitics.rst``), the
routed hold repair ends in a session that loads the fast corner alone, and
every constant input has a tie cell of its own value beside it. The layouts
below are those of runs r20f-bbc, r20f-bbc8 and r20f-g160 (flow of commit
7f502f1); the sign-off runs sig3-bbc, sig3-bbc8 and sig3-g160 judged them
and wrote ``runs/signoff.csv``.

Synthesis
---------

The hold RTL synthesizes at 7.142 ns to 96 and 159 more cells than release
1.4.1's (7 and 9 more registers), and the starting utilization on the fixed
outlines stays in the band of 54% +/- 0.5 points. The grade starts from
``bbc``'s netlist as before.

=============  ==================  ==================  ========================
level          cells, registers    area (synthesis)    starting utilization
=============  ==================  ==================  ========================
``bbc``        43,706, 9,859       1,108,503 um2       53.9% (1,108,710 um2)
``bbc8``       56,859, 12,854      1,455,823 um2       53.9% (1,456,087 um2)
release 1.4.1  43,610, 9,852 and   1,107,678 and
               56,700, 12,845      1,454,394 um2
=============  ==================  ==================  ========================

Area budget
-----------

The budget was set before the layouts against the room that release 1.4.1
left under the locked goals on placed cell area. The hold's share is the
plan's estimate; the tie cells' share was measured on a trial of the tie
change on release 1.4.1's ``bbc`` (run ties-bbc: 827 tie cells, 6,002 um2,
against 300 tie cells and 309 buffers and inverters on tie nets, 4,539 um2)
and scaled by the flop count for ``bbc8``. The rest is left to the repairs.

=============  ===========  ==============  ============  ================
level          room         hold            tie cells     repair and rest
=============  ===========  ==============  ============  ================
``bbc``        4,884 um2    about 1,300     about 1,500   about 2,100
``bbc8``       4,172 um2    about 1,700     about 2,000   about 500
grade          12,226 um2   about 1,300     about 1,500   about 9,400
=============  ===========  ==============  ============  ================

The first complete layouts (r20a) overran the budget at ``bbc`` and
``bbc8`` by 195 and 841 um2: with the fitted fast extraction the routed
hold repair at a 0.05 ns margin added 738 and 985 hold buffers against 558
and 725 in release 1.4.1. The fitted fast extraction reads hold 0.002 to
0.010 ns below sign-off, where the old one read above it, so the margin
came down to 0.03 ns. At the grade the routed repair with both corners
loaded at its 0.1 ns margin added 1,295 buffers and the fast pass 1,152
more (r20b, r20c), 1,558 um2 over the goal; it now keeps 0.05 ns there.

Runs
----

=========  ==================================================================
run        what it showed
=========  ==================================================================
ties-bbc   the tie change on release 1.4.1's ``bbc``: no repair touched a tie
           net at any stage; five tie nets left beyond their distance at the
           final layout, cured by the split in the last routed pass
r20a       first layouts: ``bbc`` and ``bbc8`` over the area goal (above);
           the grade stopped on a tie cell that the split emptied
r20b       0.03 ns routed hold margin; ties shared within four rows: 157
           loads ended beyond five rows at ``bbc``, so three rows stay
r20c, r20d the grade over its goal at a 0.1 ns margin, under it at 0.05
sig1, sig2 sign-off of r20c: the routed netlist unreadable to its netlist
           reader (a tie net and its cell had one name), 597 tie nets
           without parasitics, and 94 pins moved, since ``place_pins``
           follows the netlist. Pins now come from release 1.2's reference
           and tie nets have names of their own (r20e: SIGNOFF PASS at
           ``bbc`` and ``bbc8``, 29 passed each, own checks passed)
r20e       42 and 57 spare clusters at ``bbc`` and ``bbc8``: a keep-out box
           around a whole lane-2 path took in two tiles. Keep-outs now
           surround each cell of the trial's worst paths
r20f       the release layouts: 44, 59 and 44 clusters
=========  ==================================================================

Slack by stage
--------------

Worst setup at slow and hold, in ns, from the stage reports (the flow's
estimate up to the clock tree, its fitted extraction after routing, both
corners loaded), against release 1.4.1's layouts.

=============  ==================  ==================  ==================
stage          ``bbc``             ``bbc8``            grade (6.25 ns)
=============  ==================  ==================  ==================
placement      +0.257 (-0.175)     -0.975 (-0.892)     +0.029 (-0.005)
repair         +1.107 (+0.855)     +0.799 (+0.791)     +0.247 (+0.273)
register copy  +1.107 (+0.856)     +0.820 (+0.809)     +0.247 (+0.273)
clock tree     +1.003 (+0.699)     +0.694 (+0.626)     +0.168 (+0.254)
final setup    +0.505 (+0.516)     +0.341 (+0.613)     +0.140 (+0.341)
final hold     +0.087 (+0.094)     +0.080 (+0.102)     +0.052 (+0.116)
=============  ==================  ==================  ==================

Release 1.4.1's figures are in brackets. The final setup reads lower than
before because the extraction now carries the kit's via resistance.
Register copies: 69, 76 and 92 registers copied (67, 78 and 88 in release
1.4.1), with their records in each build's ``clones.rst``.

Sign-off
--------

``make LEVEL=... signoff SIGNOFF_ARGS=--record`` on the r20f layouts (runs
sig3-bbc, sig3-bbc8, sig3-g160) gave SIGNOFF PASS at every level, 29
passed each, with the record written, and OWN CHECKS PASS (scan shift,
four-state runs, TopMetal2, ties, pins against release 1.2, clock report).
Against release 1.4.1's release runs (release-8, bbc8-release-6,
g160-release-2):

==============================  ===================  ===================  ===================
figure                          ``bbc``              ``bbc8``             grade
==============================  ===================  ===================  ===================
setup, func, slow               +0.559 (+0.528)      +0.436 (+0.588)      +0.327 (+0.354)
setup, shift, slow              +1.129 (+1.439)      +1.378 (+1.200)      +1.243 (+1.456)
hold, fast                      +0.097 (+0.091)      +0.085 (+0.098)      +0.075 (+0.108)
hold, slow                      +0.224 (+0.241)      +0.130 (+0.279)      +0.124 (+0.318)
port skew                       0.109 (0.111)        0.151 (0.116)        0.157 (0.102)
placed cells, um2               1,058,864            1,387,118            1,101,217
                                (1,058,176)          (1,385,347)          (1,103,774)
workload power, mW              84.28 (84.48)        108.40 (107.90)      95.36 (95.81)
IR drop                         0.118% (0.147%)      0.146% (0.170%)      0.114% (0.141%)
register skew, slow (clock      0.426 (0.394)        0.365 (0.453)        0.379 (0.283)
report)
mutants, all and control        28/30, 17/20         27/30, 17/20         28/30, 17/20
coverage, lines and branches    99.435%, 98.098%     99.435%, 98.098%     99.435%, 98.098%
==============================  ===================  ===================  ===================

Release 1.4.1's figures are in brackets. The hold figures at slow came down
because the routed repair now keeps 0.03 ns at fast in place of 0.05 and
0.1, which costs fewer delay cells, and each level keeps at least 0.075 ns
at fast. The surviving mutants are those listed in the design review
(section Surviving mutants) with their numbers moved by the new draw:
28, 29, 101, 102 and 106 at ``bbc`` and the grade; 1, 30, 31, 99, 104 and
111 at ``bbc8``.

Ties
----

``scripts/check_ties.tcl`` on the release layouts and on release 1.4.1's:

=============  ============================  =================================
level          release 2.0 (r20f)            release 1.4.1
=============  ============================  =================================
``bbc``        863 ties, 6,263 um2; passes   300 ties, 2,177 um2; 52 nets fail
``bbc8``       1,087 ties, 7,889 um2; passes 400 ties, 2,903 um2; 65 nets fail
grade          879 ties, 6,379 um2; passes   52 nets fail, among them
                                             ``FAIL _34212_: _67744_
                                             (sg13g2_tiehi) drives
                                             rebuffer215/A (sg13g2_inv_8)``
=============  ============================  =================================

In the release layouts the farthest standard-cell load is 18.9 um or less
from its tie (limit 18.9 um), no tie net drives a buffer or inverter, and
no stage after placement changed a tie net (each stage compares them).

Not done
--------

- Reset slack (``make reset-slack``) was not rerun on the new layouts; the
  sign-off slack check holds the 7.0 and 6.0 ns bounds and reset recovery.
- The kit's extra DRC decks (``make drc-extra``) were not run on the new
  layouts.
- ``bbc``'s register skew is 0.426 ns against the 0.40 ns aim; no attempt
  was made to bring it down.

Release runs
------------

Release 2.0 is commit 210adbf. ``make release`` on clean clones of it
rebuilt the three r20f layouts byte for byte, proved the routed netlists
equal to the RTL and gave SIGNOFF PASS under the release bars with the
record compared and OWN CHECKS PASS (runs release-9, bbc8-release-7 and
g160-release-3, ``runs/release.rst``).
