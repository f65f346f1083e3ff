Setup gap between the flow and sign-off
=======================================

On release 2.0's layouts the flow read the worst func setup slack at slow
below sign-off at every level: 0.140 against 0.327 ns at the 160 MHz grade
(6.25 ns), 0.505 against 0.559 ns at ``bbc`` and 0.342 against 0.436 ns at
``bbc8`` (flow's final reports of run r20f; sign-off of the release runs
g160-release-3, release-9 and bbc8-release-7). We traced the gap path by
path on those layouts unchanged, in OpenSTA sessions that change one factor
at a time, and named its cause: the input-pin capacitance ranges of the
kit's Liberty release 0.1.4, which the flow reads and release 2.0's
sign-off did not.

Sessions
--------

``scripts/trace_paths.tcl`` loads a routed DEF with one corner's Liberty,
one SPEF and the given constraints, and writes every setup endpoint within
2 ns of slack (``LIST``), then each listed path with its clock tree, input
pins, driver loads and slews (``ENDPOINTS``). A path is traced from the
startpoint that sign-off's worst path to the endpoint had, so that both
sides report the same stages. ``scripts/trace_compare.py`` joins the
endpoint lists (also sign-off's ``sta.tsv``), gives the worst slack by
class, and pairs two path reports stage by stage, splitting each slack
difference into launch clock, data path, capture clock, common-path credit,
uncertainty and setup time. Classes follow ``scripts/class_list.tcl``, each
endpoint in the class of its worst path.

Every session ran in OpenROAD on one core, at slow, from the layout's
``final.def``. The factors:

==================  ==============================================================
factor              settings
==================  ==============================================================
library             0.1.4 from ``flow/libraries.txt``; 0.1.4 with every capacitance
                    range set to its pin's nominal rise or fall value
                    (``trace_compare.py nominal``); 0.1.3, the platform's standard
                    cells and sign-off's copy of the platform's SRAM model
extraction          the flow's ``final_slow.spef`` (one extraction, capacitance
                    times 1.057); sign-off's ``parasitics/slow_1p08V_125C.spef``
constraints         the flow's: ``FLOW_SDC`` with ``scan_en`` left free and its
                    setup paths false, as ``read_constraints`` in ``flow/setup.tcl``
                    does; sign-off's: the func SDC as written
==================  ==============================================================

The flow's final report (``flow/final_report.tcl``) times the grade with
``constraints/bbc_160mhz_flow.sdc``, which is the func SDC with a tighter
transition limit, and ``make class-list`` times it with the func SDC. Both
read 0.140 ns.

The two ends reproduce their figures. The flow's session reads 0.1401,
0.5053 and 0.3418 ns (grade, ``bbc``, ``bbc8``) against the final reports'
0.140, 0.505 and 0.341. The sign-off session (0.1.3, sign-off's SPEF, func
SDC) lists 3,094, 1,997 and 2,754 endpoints within 2 ns of slack, and
matches sign-off's ``sta.tsv`` within 1e-6 ns on every one whose path
starts and ends at a register. Only port paths differ, by up to 0.1 ns
(46 endpoints at the grade, 2 at ``bbc8``, none under 1.17 ns of slack).
Their budgets count from a reference clock pin that the constraints pick
from the clock arrivals, which is the likely cause. We did not trace them
further. Derates (5% early and late), uncertainty (0.2 ns)
and the common-path credit are the same OpenSTA settings on both sides, so
nothing outside the three factors is left to explain.

Endpoints
---------

At each level we took sign-off's 20 worst endpoints and the flow's 20 worst,
with the 5 worst of each class that appears among them
(``trace_compare.py select``). At the grade that gives 44 endpoints: sign-off's
20 worst are all SRAM reads into the pin registers (0.327 to 0.335 ns),
the flow's 20 worst are products, lane 2 pre-adds and sideband sums (0.140
to 0.222 ns). ``bbc`` has 33 (pre-adds, products, lane 2 results, schedule
SRAM addresses) and ``bbc8`` 34 (pre-adds, products, sidebands, SRAM reads,
and the pre-adds fed from the pin registers).

Grade
-----

Worst slack in ns at slow, func, by session. "flow" and "sign-off" are the
two ends, every other row changes the factors named.

================================================  ========  ========================================
session                                           worst     endpoint
================================================  ========  ========================================
flow (0.1.4, flow extraction, flow constraints)   0.1401    ``g_group[1]...u_lane.product[26]``
library 0.1.4 with nominal capacitance            0.3442    SRAM read into ``pin01_b[1][1]``
library 0.1.3                                     0.3442    the same
func constraints                                  0.1401    ``product[26]``
sign-off extraction                               0.1724    ``g_group[1].u_group.u_lane2.sum_1[16]``
sign-off (0.1.3, sign-off extraction, func)       0.3272    SRAM read into ``pin01_b[0][8]``
sign-off with 0.1.4                               0.1724    ``sum_1[16]``
sign-off with 0.1.4 at nominal capacitance        0.3272    ``pin01_b[0][8]``
sign-off with the flow's extraction               0.3442    SRAM read into ``pin01_b[1][1]``
================================================  ========  ========================================

Worst slack by class (ns):

===================  ======  ==============  ==========  ========
class                flow    0.1.4 nominal   sign-off    sign-off
                             capacitance     extraction
===================  ======  ==============  ==========  ========
product              0.1401  0.4119          0.1925      0.4546
pre-add              0.1569  0.3856          0.1724      0.4016
sideband             0.1610  0.4489          0.1789      0.4679
SRAM read            0.3201  0.3442          0.2923      0.3272
clock gates          0.5798  0.7311          0.4925      0.6287
===================  ======  ==============  ==========  ========

The ranges cost the logic classes 0.23 to 0.29 ns and the SRAM reads only
0.024 ns. With the ranges the worst endpoint is a product at 0.140 ns.
Without them every logic class has 0.386 ns or more, and the SRAM read,
whose 5.55 ns macro arc hardly depends on its load, is the worst (0.344 ns
with the flow's extraction, 0.327 ns with sign-off's).

Stage by stage
--------------

The product path ``coef_1[5]`` to ``g_group[1].u_group.g_mouth[1].u_lane.product[26]``,
26 stages, in ns and fF. "nominal" is the flow's session with the ranges at
their nominal value, and "sign-off" is sign-off's session. The flow's own
worst path to this endpoint starts at ``coef_1[1]`` (0.1401 ns).

=====================  ========  ========  ================  ========
part                   flow      nominal   sign-off          sign-off
                                           extraction only
=====================  ========  ========  ================  ========
launch clock           2.2267    2.2041    2.2753            2.2528
data path              5.4460    5.2401    5.4299            5.2243
capture clock          2.0242    2.0442    2.0791            2.0991
common-path credit     0.1362    0.1158    0.1391            0.1188
setup time             -0.3386   -0.3363   -0.3385           -0.3363
slack                  0.1991    0.4295    0.2246            0.4546
driver loads, sum      339.6     317.4     338.3             316.2
=====================  ========  ========  ================  ========

The ranges act like a second on-chip variation. OpenSTA loads each driver
with the top of its pins' ranges on late paths and the bottom on early
ones. The clock input, for example, drives 82.25 fF on the launch path and
79.93 fF on the capture path in the flow's session, and 81.21 fF on both
at nominal. On this path the launch clock gets 0.023 ns later, the capture
clock 0.020 ns earlier and the data path 0.206 ns slower, while the larger
early-late split of the shared clock path gives back 0.020 ns of credit.
The net delays move by less than 0.002 ns, so it is the cell delays that
the loads change.

Data path of the same product path (load in fF, stage delay in ns from one
driver output to the next):

=============================  ================  ========  ========  ========  ========  ========  ========
driver                         cell              load (fF)                      stage delay (ns)
-----------------------------  ----------------  ----------------------------  ----------------------------
..                             ..                flow      nominal   sign-off  flow      nominal   sign-off
=============================  ================  ========  ========  ========  ========  ========  ========
``coef_1[5]$_DFF_P_/Q``        sg13g2_sdfrbpq_1  33.69     32.73     33.45     0.5145    0.5082    0.5108
``_52463_/Y``                  sg13g2_o21ai_1    7.04      6.64      6.42      0.2040    0.1988    0.1983
``_52464_/X``                  sg13g2_a21o_2     24.93     22.88     22.76     0.2996    0.2916    0.2907
``_52469_/Y``                  sg13g2_xnor2_1    12.44     11.91     11.68     0.2384    0.2320    0.2302
``_52470_/Y``                  sg13g2_nand2b_1   21.54     20.28     20.91     0.3117    0.3002    0.3041
``_52471_/Y``                  sg13g2_inv_2      35.25     33.06     32.89     0.2046    0.1913    0.1926
``rebuffer23653/X``            sg13g2_buf_1      44.70     42.44     42.91     0.3525    0.3376    0.3399
``_52934_/Y``                  sg13g2_a22oi_1    5.11      4.85      4.72      0.2156    0.2080    0.2081
``_52935_/Y``                  sg13g2_o21ai_1    12.42     12.01     12.14     0.1601    0.1555    0.1563
``_52937_/X``                  sg13g2_or2_1      8.27      7.57      7.37      0.2342    0.2283    0.2282
``_52938_/Y``                  sg13g2_nand2b_1   6.27      5.71      5.69      0.1214    0.1154    0.1148
``_52939_/Y``                  sg13g2_xnor2_1    11.77     10.17     10.03     0.2237    0.2097    0.2086
``_52979_/Y``                  sg13g2_a21oi_1    7.44      6.87      6.64      0.2083    0.1963    0.1935
``_53008_/Y``                  sg13g2_nor2_1     6.77      6.34      6.15      0.1049    0.0998    0.0979
``_53045_/Y``                  sg13g2_nand2b_1   6.46      5.90      5.69      0.1669    0.1611    0.1591
``_53046_/Y``                  sg13g2_xnor2_1    5.76      5.46      5.41      0.1822    0.1774    0.1761
``_53048_/X``                  sg13g2_and2_1     10.09     9.33      9.19      0.1683    0.1628    0.1619
``_53050_/Y``                  sg13g2_nand2b_1   11.42     10.62     10.66     0.2019    0.1939    0.1938
``_53051_/Y``                  sg13g2_nor2_1     8.42      7.73      7.61      0.1707    0.1610    0.1598
``_53086_/Y``                  sg13g2_nand3b_1   8.26      7.65      7.55      0.2197    0.2095    0.2079
``_53297_/Y``                  sg13g2_nor2_1     3.48      3.33      3.29      0.1285    0.1245    0.1237
``_53298_/X``                  sg13g2_a21o_2     20.58     18.75     18.52     0.2366    0.2299    0.2289
``_53302_/Y``                  sg13g2_nor2b_1    7.20      6.81      6.61      0.0913    0.0867    0.0855
``_53316_/Y``                  sg13g2_nor2_1     10.12     9.02      8.78      0.1606    0.1486    0.1459
``_53325_/Y``                  sg13g2_nand2b_1   6.62      6.06      5.92      0.1548    0.1455    0.1433
``_53326_/Y``                  sg13g2_xnor2_1    3.51      3.33      3.17      0.1707    0.1662    0.1642
=============================  ================  ========  ========  ========  ========  ========  ========

Every stage loses 0.004 to 0.015 ns to loads 3% to 16% above nominal. The
extraction changes a load by under 1 fF here.

The lane 2 pre-add ``comp2[1]`` to ``g_group[1].u_group.u_lane2.sum_1[16]``
(26 stages) and sign-off's worst path, the SRAM read
``g_group[0].u_group.u_sram_b`` to ``pin01_b[0][8]``, in ns:

=====================  ========  ========  ========  ========  ========  ========
part                   pre-add                       SRAM read
---------------------  ----------------------------  ----------------------------
..                     flow      nominal   sign-off  flow      nominal   sign-off
=====================  ========  ========  ========  ========  ========  ========
launch clock           2.1838    2.1622    2.2082    1.8577    1.8432    1.8983
data path              5.3373    5.1462    5.1300    5.5529    5.5512    5.5565
capture clock          1.8979    1.9206    1.9644    1.9379    1.9643    1.9965
common-path credit     0.0637    0.0545    0.0561    0.0637    0.0545    0.0561
setup time             -0.3336   -0.3311   -0.3307   -0.3210   -0.3204   -0.3206
slack                  0.1569    0.3856    0.4016    0.3201    0.3540    0.3272
=====================  ========  ========  ========  ========  ========  ========

The SRAM read has one stage, so the ranges reach it through the clock tree
alone (0.034 ns). Sign-off's extraction puts more capacitance on the clock
nets than the flow's fitted one (the clock input 85.09 against 81.21 fF,
the root buffer's net 111.87 against 106.87 fF), and the clock arrivals
come out 0.03 to 0.06 ns later. On the SRAM read the launch moves by
0.055 ns and the capture by 0.032 ns, so the read loses 0.027 ns to the
extraction, while the logic paths gain 0.015 to 0.024 ns.

Split by level
--------------

Worst slack in ns, changing one factor after the other from the flow to
sign-off. Each step is the worst slack after it less the one before.

=====  ======  ========  ======  ===========  ==========  ===========  ==========  =====
level  flow    sign-off  gap     capacitance  delay       constraints  extraction  other
                                 ranges       tables and
                                              SRAM model
=====  ======  ========  ======  ===========  ==========  ===========  ==========  =====
bbc    0.5053  0.5593    0.0540  +0.1707      -0.0002     +0.0002      -0.1167     0
bbc8   0.3418  0.4364    0.0946  +0.1719      -0.0001     +0.0001      -0.0773     0
grade  0.1401  0.3272    0.1871  +0.2041      +0.0000     +0.0000      -0.0170     0
=====  ======  ========  ======  ===========  ==========  ===========  ==========  =====

Taken in the other order, from sign-off towards the flow, the kit's 0.1.4
costs sign-off 0.1684, 0.1720 and 0.1548 ns and the flow's extraction gains
it 0.1167, 0.0773 and 0.0170 ns. The capacitance ranges alone move the worst
slack by more than each level's gap: 3.2, 1.8 and 1.1 times the gap at
``bbc``, ``bbc8`` and the grade. The delay tables of the two releases give
the same slack within 0.0002 ns on every traced endpoint, and the flow's
constraints change none by more than 0.0005 ns.

The levels differ in what offsets the ranges. At ``bbc`` and ``bbc8`` the
worst paths are pre-adds with long nets driven by small gates (at ``bbc``
an ``sg13g2_a22oi_1`` drives 85 fF at a 1.1 ns edge on the worst path), on
which sign-off's extraction reads about 5% more capacitance than the flow's
fitted one. That costs 0.09 and 0.07 ns on the class and hides most of the
ranges. At the grade sign-off's worst class is the SRAM read, which the
ranges barely touch, and its logic paths carry little extraction residual,
so nearly the whole of the ranges' 0.20 ns shows.

Sign-off on the kit's Liberty
-----------------------------

Run sig-g160-kit: ``signoff run signoff/bbc_160mhz.toml --only timing`` on
release 2.0's grade layout with the sign-off configuration that lists the
kit's 0.1.4 for every corner and the SRAM models. SIGNOFF PARTIAL, the 8
timing checks passed:

::

    PASS  slack        42 of 42 items passed, 488 s
    figures: period_ns=6.25 setup_slack_ns=0.17242 hold_slack_ns=0.047897 ...

Setup at slow func is 0.1724 ns at ``sum_1[16]``, as the session with 0.1.4
and sign-off's extraction predicted (0.172419). Every register endpoint
within 2 ns of slack agrees with that session within 1e-6 ns. With one library on both sides the
grade's flow reads its worst setup 0.032 ns below sign-off, which is the
extraction alone.

Hold at fast fell from 0.075 ns (g160-release-3) to 0.048 ns in both
modes. The bottom of the ranges on early paths would do that, but we did
not trace it.

What the trace leaves for the margins
-------------------------------------

With 0.1.4 on both sides what remains is the extraction. From the sessions
with 0.1.4 and sign-off's extraction (sign-off itself was run with 0.1.4 at
the grade only), worst setup at slow by class in ns, and the flow's reading
less sign-off's (positive where the flow is optimistic):

=====  ==============================  ======  ========  ========
level  class                           flow    sign-off  residual
=====  ==============================  ======  ========  ========
bbc    pre-add (worst)                 0.5053  0.3909    +0.114
bbc    clock gates                     1.3637  1.1328    +0.231
bbc    ``u_regs.select_power``         1.4190  1.1728    +0.246
bbc8   pre-add (worst)                 0.3418  0.2644    +0.077
bbc8   clock gates                     0.9899  0.7843    +0.206
bbc8   SRAM writes (``write_a``)       1.1947  0.9759    +0.219
grade  pre-add (worst)                 0.1569  0.1724    -0.016
grade  SRAM read                       0.3201  0.2923    +0.028
grade  clock gates                     0.5798  0.4928    +0.087
=====  ==============================  ======  ========  ========

On the traced paths with a fixed startpoint the pre-adds fed from ``bbc8``'s
pin registers read 0.136 ns optimistic. The routed repair keeps 0.1 ns of
setup margin (``eco_setup_margin``), below the residual of ``bbc``'s
pre-adds and of the clock-gate enables at ``bbc`` and ``bbc8``. Every
clock arrival on the traced paths is 0.02 to 0.07 ns later with sign-off's
extraction, so the clock nets, which were fitted with the signal nets'
scale, carry part of the residual. The classes with the largest residuals
(clock gates, register file selects, SRAM writes) were not traced stage by
stage.

Not compared
------------

- Only setup at slow in func mode. Hold at fast and slow, the shift mode and
  the typical corner were not traced.
- Sessions read the DEF in OpenROAD, one corner each, not the flow's own
  database in the layout tool with both corners. They reproduce the flow's
  figures to the third decimal.
- The standard cells and the SRAM model were changed together between 0.1.3
  and 0.1.4. They give the same slack, so they were not split.
- Sign-off was run with 0.1.4 at the grade only. The figures above for
  ``bbc`` and ``bbc8`` with 0.1.4 come from the sessions.
- Port paths were not traced. They differ by up to 0.1 ns between the
  sign-off session and sign-off.
- No net-by-net comparison of clock nets. The extraction's share is seen in
  the clock arrivals and driver loads of the traced paths only.
- The split of the worst slack depends on the order of the steps where the
  worst endpoint changes class (the grade). The per-class figures do not.

Running it
----------

The cases in ``tests/cases/trace`` hold a path report pair, a report with a
broken stage line, an endpoint list with an unreadable slack and endpoints
that are missing. ``tests/cases/trace/check.sh compare`` runs the comparer
on them, and ``check.sh session`` runs ``scripts/trace_paths.tcl`` on a
routed layout (``LAYOUT``, ``SPEF`` and ``SDC`` set) with an endpoint that
the design lacks and a SPEF that does not exist. Both passed: every bad
input stopped the script with its message, for example::

    trace_compare: tests/cases/trace/unparsed_line.rpt:19: unparsed line: 1    6.0000 ...
    Error: trace_paths.tcl, 149 trace_paths: endpoint g_group[9].u_group.pin2_a[0]$_DFF_PP0_/D not found

The comparer also refused the first ``bbc`` path reports, in which a
warning about the two clocks' common period had landed
(``F.rpt:8: unparsed line: [WARNING STA-1010] ...``). The script now
suppresses that warning before it writes paths.

A level's sessions, from the repository root::

    LAYOUT=build/g160/layout/final.def CORNER=slow SPEF=build/g160/layout/final_slow.spef \
      SDC=constraints/bbc_160mhz_flow.sdc SCAN_EN=free LIST=flow.tsv ENDPOINTS=endpoints.txt \
      REPORT=flow.rpt openroad -no_splash -exit scripts/trace_paths.tcl
    scripts/trace_compare.py select sta.tsv --also flow.tsv > endpoints.txt
    scripts/trace_compare.py classes flow.tsv nominal.tsv signoff.tsv
    scripts/trace_compare.py stages flow.rpt signoff.rpt --endpoints endpoints.txt
