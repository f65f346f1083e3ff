Parasitics of the flow against sign-off
=======================================

The flow times its layouts with the platform's estimate values
(``setRC.tcl``) up to global routing and with one OpenRCX extraction after
detailed routing, read for both corners. Sign-off extracts the routed
layout once with the kit's cut resistances and scales the capacitance by
corner: its SPEF files differ only in ``*C_UNIT`` (1.12 at slow, 1.0 at
typical, 0.88 at fast), and resistance is the same at every corner. We
compared the two on release 1.4.1's routed layouts (commit a7e2eab) net by
net and endpoint by endpoint, fitted per-corner values on ``bbc`` and the
160 MHz grade, and checked the fit on ``bbc8``, which the fit does not use.

Runs
----

=========  ==================================================================
run        what it did
=========  ==================================================================
par-bbc    ``bbc``: placement estimate on the placed and on the final
           database, global-route estimate from the routed database's guides,
           the flow's extraction, all against sign-off's slow and fast SPEF;
           worst slack by class in single-corner sessions
par-g160   the same on the grade
par-bbc8   ``bbc8`` with the fitted values only: extraction, placement and
           global-route estimates, and slack by class
=========  ==================================================================

Net ratios are sign-off over flow, per net, for the total capacitance
(ground and coupling) and the sum of resistors, on nets of 5 um or more
(48,891 nets at ``bbc``, 51,216 at the grade, 64,042 at ``bbc8``). Nets are
grouped by the layer that carries most of their routed length in the final
DEF, and by length. Slack comes from an OpenROAD session reading the final
DEF with one corner's Liberty and one SPEF, the functional constraints and
OCV, as sign-off does. With sign-off's SPEF it gave sign-off's own worst
figures (``bbc`` hold at fast 0.091 ns against 0.0907, ``bbc8`` setup at
slow 0.588 against 0.5876).

What differs
------------

- Resistance. Sign-off's resistance is 5.8 times the flow's (median; 7.2 on
  nets under 20 um, 2.2 over 300 um). ``setRC.tcl`` sets the estimate's via
  resistance with ``set_layer_rc -via ... 2.0E-3`` (kOhm), and this also
  writes 0.002 into the technology's cut layers, which the extraction then
  reads in ohms. Sign-off uses the kit's 20 ohms per cut. With the kit's cut
  resistances put back before the extraction, the ratio is 1.004 (p10 1.002,
  p90 1.007). A fit of sign-off's resistance to length by layer and cut count
  gives 0.44 ohm/um on Metal2 to Metal5 and 20.0 ohm per cut, with a
  residual under 0.2%.
- Capacitance of the extraction. At slow the ratio is 1.058 (p10 0.960, p90
  1.119), at fast 0.831, where the corner scale alone would give 1.12 and
  0.88. The layout tool's extraction reads about 0.03 fF more per cut and per
  pin than sign-off's with the same rules, so short nets read 1.011 at slow
  and nets over 300 um 1.125. The difference is systematic in both corners
  and on all three layouts.
- Estimates. Both estimates use one set of values for both corners, so
  their fast capacitance is about 1.25 times sign-off's fast extraction.
  Their resistance is 2.4 to 2.5 times too low.

``bbc``, sign-off over flow, before the fit:

=====================  ==============  ==============  ==============
net group              extraction      placement est.  global-route
                       C slow / fast   C slow / fast   C slow / fast
=====================  ==============  ==============  ==============
all (median)           1.058 / 0.831   1.055 / 0.829   1.032 / 0.811
all (p10 to p90)       0.96 to 1.12    0.75 to 1.47    0.80 to 1.42
Metal2                 1.027 / 0.807   0.980 / 0.770   0.975 / 0.766
Metal3                 1.067 / 0.838   1.107 / 0.870   1.065 / 0.837
Metal4                 1.120 / 0.880   1.011 / 0.794   1.017 / 0.799
Metal5                 1.114 / 0.876   1.229 / 0.966   1.323 / 1.039
under 20 um            1.011 / 0.795   1.039 / 0.817   1.001 / 0.787
over 300 um            1.125 / 0.884   1.229 / 0.966   1.275 / 1.002
resistance (median)    5.787           2.464           2.356
=====================  ==============  ==============  ==============

The grade's figures are within 0.03 of these (extraction 1.056 and 0.830,
placement 1.023 and 0.804, resistance 5.758). The placement estimate's
spread is that of Steiner length against routed length, which no scale
removes.

Fit
---

``scripts/fit_parasitics.py`` reads the final DEF, the flow's SPEF, sign-off's
slow and fast SPEF and, optionally, estimate SPEF files. It prints the files
and net counts it read, the nets left out with the reason, the ratio tables,
and with ``--fit`` the layer values by corner. It exits 1 on a missing file,
an unparsed SPEF line, or fewer than 2,000 compared nets. It was seen to fail
on a SPEF with a broken ``*RES`` header (``unparsed line: *RESX``), on a
missing DEF, and on a SPEF cut to 500 nets (``495 nets compared, fewer than
2000``).

The values fitted, as means of the ``bbc`` and grade fits:

- extraction: the kit's cut resistances restored, and the capacitance of one
  extraction scaled by 1.057 at slow and 0.830 at fast;
- placement estimate: ``set_wire_rc -signal`` per corner, the platform's values
  times the median ratio (capacitance 1.798E-04 pF/um at slow and 1.413E-04 at
  fast, resistance 5.143E-03 kOhm/um at both).

The flow of release 2.0 takes the extraction values (``flow/config.tcl``,
section PARASITICS, and ``extract_corners`` in ``flow/setup.tcl``): every
extraction after routing restores the cut resistances, writes the raw SPEF
and one copy a corner with ``*C_UNIT`` set to the corner's scale, and reads
each copy with ``read_spef -corner``. The fast Liberty view is written from
the fast copy in a session that loads the fast corner alone. The hand-off
SPEF holds the typical capacitance, as sign-off's extraction does before its
corner scale.

The estimates before routing keep the platform's single set. Two trials on
release 2.0's RTL, through placement and its repair only (runs par-est1 and
par-est2, on 4 threads each), measured what per-corner estimates cost:

=====================================  ================  ================
movable area after the repair stage    ``bbc``           ``bbc8``
=====================================  ================  ================
platform values (same RTL)             989,269 um2       1,286,901 um2
par-est1: fitted resistance and        991,891 um2       1,288,975 um2
capacitance, 20 ohm vias               (+2,622)          (+2,074)
par-est2: platform resistance,         991,473 um2       1,287,812 um2
capacitance by corner                  (+2,204)          (+911)
=====================================  ================  ================

The worst setup slack after the repair stage read 0.425 and 0.787 ns
(``bbc``, par-est1 and par-est2) against 0.796 ns with the platform's values,
and release 1.4.1's layouts, made with the platform's values, met setup at
sign-off by 0.528 and 0.588 ns. Against area room of about 2,000 um2 after
the hold and the tie cells, the estimates' error is left to the repair on the
fitted extraction after routing, which sign-off compares.

After the fit (extraction, sign-off over flow):

=========  ========================  ========================
layout     C slow (p10 to p90)       C fast (p10 to p90)
=========  ========================  ========================
bbc        1.001 (0.91 to 1.06)      1.001 (0.91 to 1.06)
grade      0.999 (0.91 to 1.06)      1.000 (0.91 to 1.06)
bbc8       1.000 (0.91 to 1.06)      1.001 (0.91 to 1.06)
=========  ========================  ========================

Resistance is 1.004 everywhere. The length dependence stays: on ``bbc8``
nets under 20 um read 0.956 and nets over 300 um 1.062 at both corners, since
one scale cannot follow the per-pin offset.

On ``bbc8`` the placement estimate with the fitted wire values reads 1.012
at slow and 1.011 at fast (p10 0.72, p90 1.41). Its resistance came out at
0.725 of sign-off's, because that run also set the layer fit's 20 ohm vias,
which the placement estimate counts too. The proposed change keeps the
platform's via values, and that combination was not run.

The layer fit did not carry over to the global-route estimate. With the
fitted layer capacitance (1.58E-04 to 2.00E-04 pF/um at slow) and 20 ohm vias,
``bbc8``'s global-route estimate read 0.716 of sign-off's capacitance at both
corners, against 1.033 and 0.812 with the platform's values. The cause was
not found. The proposal therefore scales the platform's layer capacitance by
1.03 at slow and 0.81 at fast and keeps its resistance. That is not run
either.

Slack by class
--------------

Worst slack per class in ns: setup at slow and hold at fast, one corner per
session. "flow" is the flow's own extraction, "fitted" the extraction with
the cut resistances restored and the corner's scale.

=================  ======  ======  ======  ======  ======  ======
class              bbc                     bbc8
-----------------  ----------------------  ----------------------
setup at slow      sign-off flow   fitted  sign-off flow   fitted
=================  ======  ======  ======  ======  ======  ======
worst              0.528   0.728   0.591   0.588   0.718   0.669
SRAM read          0.739   0.808   0.768   0.665   0.718   0.701
after SRAM         .       .       .       0.588   0.786   0.669
pre-add            0.528   0.728   0.591   0.628   0.816   0.705
product            0.886   0.992   0.911   0.919   1.004   0.939
accumulate         0.693   0.940   0.775   0.725   0.964   0.826
sideband           0.879   0.936   0.879   0.899   0.962   0.884
clock gates        0.879   1.361   1.110   0.957   1.351   1.157
ports in           1.760   1.912   1.819   1.563   1.720   1.621
=================  ======  ======  ======  ======  ======  ======

=================  ======  ======  ======  ======  ======  ======
hold at fast       sign-off flow   fitted  sign-off flow   fitted
=================  ======  ======  ======  ======  ======  ======
worst (SRAM in)    0.091   0.102   0.081   0.098   0.113   0.096
after SRAM         0.106   0.135   0.115   0.115   0.136   0.121
pre-add            0.117   0.127   0.123   0.128   0.137   0.135
product            0.115   0.144   0.123   0.111   0.113   0.110
accumulate         0.138   0.141   0.138   0.128   0.127   0.127
sideband           0.111   0.120   0.109   0.107   0.122   0.107
clock gates        0.344   0.362   0.341   0.387   0.400   0.376
ports in           0.115   0.114   0.110   0.147   0.151   0.148
ports out          0.191   0.197   0.188   0.180   0.186   0.177
reset removal      0.501   0.518   0.500   0.227   0.238   0.226
=================  ======  ======  ======  ======  ======  ======

A dot marks a class with no endpoint inside the window (2 ns of setup
slack, 1 ns of hold). On the grade the
fitted extraction reads setup 0.364 against 0.354 at sign-off (pre-add 0.444
against 0.399, clock gates 0.945 against 0.826) and hold 0.103 against 0.108
(ports in 0.116 against 0.118). With the flow's own extraction the grade's
setup read 0.368, close to sign-off, because its worst path is the SRAM read,
where the macro's own delay dominates. The grade's hold with the flow's own
extraction had not ended when this was written.

Port hold at fast: in single-corner sessions the fitted fast extraction puts
the input ports at 0.110, 0.116 and 0.148 ns against sign-off's 0.115, 0.118
and 0.147 (``bbc``, grade, ``bbc8``). With both corners loaded in one
session, as in the flow, ``bbc``'s input ports read 0.097 with the flow's
SPEF and 0.084 with the per-corner fitted SPEF files, 0.018 and 0.031 ns
early. That session also read ``bbc``'s worst setup at slow as 0.378 against
0.591 in its own session. The fast port hold agrees with sign-off within
0.02 ns only when the fast corner is alone in the session.

Margins
-------

- Setup margin 0.1 ns in the repair after routing at every level
  (``eco_setup_margin``). With the fitted extraction the worst slow path
  still reads 0.063 ns (``bbc``), 0.010 ns (grade) and 0.081 ns (``bbc8``)
  better than at sign-off, because the long nets keep about 6% less
  capacitance. The stages before routing keep their margins (0.0 ns, 0.1 ns
  at the grade), since their estimates are not the extraction that was
  compared.
- Hold margins stay as they are (``hold_margin`` 0.1, ``eco_hold_margin``
  0.05, 0.1 at the grade). The fitted fast extraction reads the worst hold
  0.002 to 0.010 ns below sign-off, so it errs to the safe side, but no
  layout has been rebuilt with it. Less margin can be tried once a rebuilt
  layout's fast residual confirms this.
- The routed repair runs in two passes (``flow/eco.tcl``). The first, with
  both corners loaded, mends slew, setup and hold; the second
  (``flow/eco_hold.tcl``) loads only the fast corner, mends the hold that is
  left with the same margin, and writes the final layout. The final timing
  report (``flow/final_report.tcl``) loads both corners again. The fast
  Liberty view runs with the fast corner alone, as before.

On release 2.0's layouts
------------------------

The release layouts (runs r20f, flow of commit 7f502f1) were timed in the
flow's way, one corner a session with the fitted extraction (``make
class-list``), and by sign-off (runs sig3-bbc, sig3-bbc8, sig3-g160):

=============  ========================  ========================
level          setup at slow (ns)        hold at fast (ns)
               flow / sign-off           flow / sign-off
=============  ========================  ========================
``bbc``        0.506 / 0.559             0.087 / 0.097
``bbc8``       0.342 / 0.436             0.079 / 0.085
grade          0.140 / 0.327             0.052 / 0.075
=============  ========================  ========================

The fitted flow now reads both checks below sign-off, by 0.05 to 0.09 ns
for setup at ``bbc`` and ``bbc8`` and 0.006 to 0.023 ns for hold, where
release 1.4.1's flow read setup up to 0.2 ns above sign-off. At the grade
the flow reads setup 0.187 ns below sign-off; its worst endpoints were not
compared path by path, so the cause (the timer's handling of the common
clock path under OCV is one candidate) is open. Input port hold at fast,
read in one session from the flow's fast copy and from sign-off's fast
SPEF on the same layout, differs by 0.008 ns at ``bbc``, 0.012 ns at
``bbc8`` and under 0.001 ns at the grade. The flow's final report
(``flow/final_report.tcl``) loads both corners and reads the same or a
little lower (0.505, 0.341 and 0.140 ns at slow). With the flow reading
below sign-off, the routed setup margin of 0.1 ns, set from release
1.4.1's residual, is more than these layouts need; it stays for this
release; no level's routed repair had a path under it.

Not compared
------------

- The global-route estimate of the route stage was read from the routed
  database's guides. It was not rerun from the clock-tree database.
- The proposed estimate values (platform vias with the scaled wire values, and
  the scaled layer capacitance) were not run on any layout.
- Clock nets were fitted with the signal nets' extraction scale. The clock
  gates' setup residual (0.23 ns at ``bbc``, 0.20 ns at ``bbc8``) was not
  looked into.
- The shift mode, the typical corner, hold at slow and setup at fast were not
  compared.
- The fit's residual on release 2.0's own layouts is in the release's run
  record (``runs/release_2_0.rst``).
