Release 2.1: one timing basis
=============================

Release 2.1 changes no function. It puts synthesis, equivalence, the flow,
the report scripts, the hand-off views and sign-off on one Liberty release,
the kit tree's 0.1.4 (``flow/libraries.txt``, the plan's section One
timing basis), renews the views by corner and mode, measures the clock
trees by corner and mode, and sets each level's routed margins from the
flow's residual against sign-off by endpoint class. ``bbc`` gets a new
clock tree for its skew aim; ``bbc8`` and the grade keep release 2.0's
layouts byte for byte.

Library
-------

``scripts/compare_liberty.py`` compared the platform's copies (0.1.3) with
the kit tree (0.1.4) arc by arc at slow, typical and fast, for the standard
cells and the SRAM (``runs/library.rst``). Delay and transition tables
agree within 0.3% and 0.7%, the design's flip-flop and clock-gate
constraint tables are identical, and 0.1.4 gives each input pin a
capacitance range about 10% either side of its nominal value, which the
timer reads (the top for late paths, the bottom for early ones,
``scripts/cap_range_probe.tcl``). The choice of 0.1.4 and its reasons were
committed (1030293) before any timing run on the new basis.

Basis on release 2.0's layouts
------------------------------

Before any layout changed, the new basis ran on release 2.0's three
layouts as the release runs had rebuilt them.

Sign-off's timing with 0.1.4 at every corner (runs cor-sig-bbc,
cor-sig-bbc8, sig-g160-kit, ``--only timing``):

==============================  ===================  ===================  ===================
figure (release 2.0 basis)      ``bbc``              ``bbc8``             grade
==============================  ===================  ===================  ===================
setup, func, slow               +0.391 (+0.559)      +0.264 (+0.436)      +0.172 (+0.327)
setup, shift, slow              +1.099 (+1.129)      +1.357 (+1.378)      +1.166 (+1.243)
hold, fast                      +0.089 (+0.097)      +0.080 (+0.085)      +0.048 (+0.075)
hold, slow                      +0.204 (+0.224)      +0.119 (+0.130)      +0.100 (+0.124)
==============================  ===================  ===================  ===================

The grade's setup gap between the flow and sign-off (0.187 ns) was traced
path by path (``runs/grade_gap.rst``, run trace-g160). The capacitance
ranges explain 0.204 ns of it and the extraction gives back 0.017 ns. The
delay tables, the SRAM model, the constraints, derates and common-path
credit explain nothing. The ranges cost the grade's logic paths 0.23 to
0.29 ns but its SRAM reads only 0.024 ns, and sign-off's worst path there
was an SRAM read, so the whole effect showed. At ``bbc`` and ``bbc8`` the
ranges explain 3.2 and 1.8 times the gap, and sign-off's extraction, which
reads about 5% more on long nets, takes most of it back.

The own clock report on each corner's own extraction (run clk-basis), in
func and shift, which gave the same clock figures:

=============  ======  ==========================  ===========  ======================
level          corner  register insertion, ns      skew, ns     worst clock-tree pin
=============  ======  ==========================  ===========  ======================
``bbc``        slow    2.262 / 2.421 / 2.695       0.433        0.255 ns
``bbc``        fast    0.883 / 0.962 / 1.137       0.253        0.146 ns
``bbc8``       slow    2.593 / 2.757 / 2.979       0.386        0.319 ns
``bbc8``       fast    1.025 / 1.113 / 1.248       0.223        0.193 ns
grade          slow    2.005 / 2.173 / 2.402       0.397        0.386 ns (limit 0.75)
grade          fast    0.861 / 0.929 / 1.054       0.194        0.204 ns (limit 0.75)
=============  ======  ==========================  ===========  ======================

Insertion is minimum, mean and maximum. Release 2.0 recorded 0.426 ns for
``bbc`` from the typical SPEF at slow; on the new basis it is 0.433 ns,
and the attempts below count from that. The grade's constraints limit
clock-path transitions to 0.75 ns in func; its shift constraints set no
limit, so shift transitions are reported there and not judged.

The views by corner and mode ran on the same layouts (run views-basis).
Release 2.0's views fail the new view check, since they have no shift
models. Their func models did carry arcs on ``scan_in`` and
``ring_scan_in``: the view sessions read the flow's constraints, which
free the scan enable, before the mode's. The views now read their mode's
constraints alone, and ``scan_en`` and ``test_mode`` have no arc in any
model, since each mode holds them constant.

Correlation and margins
-----------------------

``scripts/class_residual.sh`` timed each release 2.0 layout with the
flow's extraction and with sign-off's, Liberty 0.1.4, one corner a
session, and compared the worst slack of every endpoint class (runs cor-bbc,
cor-bbc8, cor-g160, ``runs/correlation.rst``). The largest optimistic
residual (flow minus sign-off) of any class and the margin each level now
keeps in its own level file:

==================  =================  =================  =================
check               ``bbc``            ``bbc8``           grade
==================  =================  =================  =================
setup, slow, func   +0.246, margin     +0.219, margin     +0.105, margin
                    0.25               0.22               0.11
setup, slow, shift  +0.251             +0.219             +0.136
hold, fast          +0.007, margin     +0.011, margin     +0.013, margin
                    0.03               0.03               0.03
hold, slow          +0.021, margin     +0.024, margin     +0.027, margin
                    0.03               0.03               0.05
==================  =================  =================  =================

The large setup residuals sit on long nets (the register file's selects,
the clock gate enables, the reset complement), which sign-off's extraction
reads about 6% higher than the flow's fitted scale does, and on classes
with 0.8 ns or more of slack. The flow repairs one session with the scan
enable free at the func period, so its setup margin serves both modes; no
shift path comes within 1 ns at sign-off. The flow's routed setup at slow
(bbc 0.309, bbc8 0.341, grade 0.141 ns before the routed repair) is above
every new margin, so the routed repair adds nothing at setup. The hold
margins stand as they were, above every class residual.

On ``bbc``'s new layout, against the extraction of its sign-off run
sig4-bbc, the largest optimistic residuals are +0.244 ns at slow setup in
func (+0.249 in shift), +0.008 ns at fast hold and +0.025 ns at slow hold
(run cor21-bbc), each under its margin. The worst endpoints read +0.313
against +0.204 ns at setup and +0.057 against +0.054 ns at fast hold.

Skew at ``bbc``
---------------

On the new basis the registers of ``bbc`` spread 0.433 ns at slow. The
latest sit behind the large bank gates beside the SRAM groups (the 64
``pin2_b`` registers of group 0, 0.74 ns below their gate), the earliest
behind the register file's small gates (one buffer under each gate). The
tree builder kept 0.280 ns of skew at the clock tree under its 0.25 ns
limit, which it counts with a reserve for routing, and routing added the
rest.

=========  ===========================  ====================  =============
attempt    change (flow/bbc.tcl)        register skew, slow   setup, flow
=========  ===========================  ====================  =============
basis      release 2.0's tree           0.433 ns              +0.505 ns
1          tree skew limit 0.15 ns      0.311 ns              +0.311 ns
=========  ===========================  ====================  =============

Attempt 1 (run skew1-bbc) met the aim, so no second attempt was made. The
tree builder kept 0.156 ns at the clock tree. The tree took 200 um2 more,
and the routed hold repair, which had added 390 hold buffers to release
2.0's tree, added none. The cost is setup at slow, which the flow now reads
0.2 ns lower.

Area budget
-----------

The room under the locked goals after release 2.0 is 4,196, 2,401 and
14,783 um2. Each level file holds the growth that release 2.0's layout
showed after each stage, and the flow predicts the final placed cell area
from it after placement, after the clock tree, before detailed routing
(where a prediction over the goal stops the run) and after the routed pass
with both corners. The stop was seen on ``tests/cases/area/over_goal.tcl``
(10,000 um2 still to come: "area: predicted 1065935 um2 after route is
over the goal of 1063060 um2").

=============  ==========================  ==========  ==========  ==========  ==========
level          stage                       placement   clock tree  global      routed
                                                                   route       repair
=============  ==========================  ==========  ==========  ==========  ==========
``bbc``        growth still to come, um2   52,723      2,929       2,918       15
``bbc``        predicted room, um2         4,196       3,996       4,002       6,877
``bbc8``       growth still to come, um2   72,582      3,155       3,144       7
``bbc8``       predicted room, um2         2,401       2,401       2,401       2,401
grade          growth still to come, um2   52,245      79          79          21
grade          predicted room, um2         14,783      14,783      14,783      14,783
=============  ==========================  ==========  ==========  ==========  ==========

The prediction holds exactly where the layout is release 2.0's. At ``bbc``
the new tree cost 200 um2 at the clock tree and saved the routed hold
buffers, so the layout ends with 6,878 um2 of room.

Layouts
-------

``bbc8`` and the grade were rebuilt after the shared changes (library
setting, level files, area budget, margins) and matched release 2.0's
digests byte for byte (runs relay0-bbc8 and relay0-g160, ``bbc8`` again
after the margins moved into the level files in relay1-bbc8, and the grade
again from a clean clone of da8ae2e in run sig4-g160). ``bbc``'s layout is
attempt 1's, with its digests in ``runs/layout_bbc.sha256``; each level's
digests are in its own file.

Sign-off
--------

``make LEVEL=... signoff SIGNOFF_ARGS=--record`` on the release layouts
(runs sig4-bbc and sig4-bbc8 in the working build, sig4-g160 on a clean
clone of da8ae2e) gave SIGNOFF PASS at every level, 29 passed each, with
the record written, and OWN CHECKS PASS (scan shift, four-state runs,
TopMetal2, ties, views, pins against release 1.2, and the clock report at
slow and fast in func and shift). Against release 2.0's release runs
(release-9, bbc8-release-7, g160-release-3), which read 0.1.3:

==============================  ===================  ===================  ===================
figure                          ``bbc``              ``bbc8``             grade
==============================  ===================  ===================  ===================
setup, func, slow               +0.204 (+0.559)      +0.264 (+0.436)      +0.172 (+0.327)
setup, shift, slow              +1.201 (+1.129)      +1.357 (+1.378)      +1.166 (+1.243)
hold, fast                      +0.054 (+0.097)      +0.080 (+0.085)      +0.048 (+0.075)
hold, slow                      +0.200 (+0.224)      +0.119 (+0.130)      +0.100 (+0.124)
port skew                       0.125 (0.109)        0.151 (0.151)        0.157 (0.157)
placed cells, um2               1,056,182            1,387,118            1,101,217
                                (1,058,864)          (1,387,118)          (1,101,217)
workload power, mW              85.05 (84.28)        109.44 (108.40)      96.35 (95.36)
IR drop                         0.171% (0.118%)      0.147% (0.146%)      0.115% (0.114%)
register skew, slow (own        0.311 (0.426)        0.386 (0.365)        0.397 (0.379)
clock report)
core reset slack, final, func   +2.489, +1.449       +2.384, +1.562       +2.071, +1.253
and shift (``make reset-slack``)
mutants, all and control        28/30, 17/20         27/30, 17/20         28/30, 17/20
coverage, lines and branches    99.435%, 98.098%     99.435%, 98.098%     99.435%, 98.098%
==============================  ===================  ===================  ===================

At ``bbc8`` and the grade the layouts are release 2.0's, so every change
there is the basis: 0.1.4's capacitance ranges take 0.155 to 0.172 ns of
setup at slow and up to 0.027 ns of hold, and the typical library adds
about 1% of power. Release 2.0's register skews in brackets were read
from the typical SPEF at slow. At ``bbc`` the tree with the tighter limit
costs setup and puts the routed hold repair out of work, so hold at fast
falls to +0.054 ns, which the flow read as +0.057 ns. The IR drop at
``bbc`` rises with the larger tree, far under the 3% limit.

Release runs
------------

``make release`` on clean clones of commit 1c43d77 (runs release-10,
bbc8-release-8, g160-release-4, ``runs/release.rst``) rebuilt every layout
byte for byte against its level's digests, proved the routed netlists
EQUIVALENT and gave SIGNOFF PASS under the release bars, 30 passed each
with the record compared, and OWN CHECKS PASS. Their figures equal those
of the sign-off runs above. ``bbc8``'s first run lost its sign-off to the
out-of-memory killer and was run once more from that stage. The kit's
extra DRC decks passed on all three release layouts, the NW.b1 markers of
the well tables all inside the SRAM footprints (``runs/drc_extra.rst``).
CI failed on 747e443 in the model check's case-folder guard, which took the
own check scripts' new inputs for stray cases, and passed on 539d2e7 after
the guard learnt them (721 s).

Not done
--------

- Only one skew attempt was made at ``bbc``, since it met the aim.
- The grade's shift constraints set no clock-path transition limit.
