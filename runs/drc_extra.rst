The kit's extra DRC decks on the release layout
===============================================

The sign-off configuration leaves the kit's extra DRC rules out, as the
sign-off command does at any release of over 10,000 cells. ``make
drc-extra`` runs the command's DRC group alone on the final layout, from a
copy of the configuration with ``extra_rules`` switched on and every
time-out tripled (``patience = 3``, so 9 hours for a deck). The command
cuts the kit's extra deck into six parts that each run on one core, beside
the main deck. It started at 19:06 on the layout of build/flow and ended at 20:10, whose
DEF is byte for byte that of the release run ``release-1`` and whose GDS
KLayout's comparison found equal to it in every cell and shape.

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - time
     - markers
   * - main deck, in three parts (front end, back end, wells)
     - 590
     - 334 to 360 s a part
     - 0 counted
   * - extra1
     - LU.a
     - 592 s
     - 0
   * - extra2
     - LU.d
     - 827 s
     - 0
   * - extra3
     - LU.d1
     - 746 s
     - 0
   * - extra5
     - metal, via, metal fill and slot rules (88)
     - 432 s
     - 0
   * - extra0
     - front-end rules: wells, active, gate, implants, contacts, devices,
       pads, seal ring and their fill (179)
     - 3,675 s
     - 0
   * - extra4
     - LU.c, LU.c1 (extension of an abutted tie beyond its contact)
     - 3,110 s
     - 0

Every extra deck ended with "Number of DRC errors for maximum rule set: 0"
and a report without items. The command's verdict on the DRC group::

    PASS  drc          3 of 3 items passed, 3857 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL bbc_extra (not signed off): 1 passed; not run: lock, design, ...

The verdict is PARTIAL only because ``--only`` left the other checks out,
which the release run passed. Its note "the kit's extra rules were not
run", which every release run prints, is absent here.

The main deck's well tables wrote 1,032 NW.b1 markers (NWell regions of
different nets closer than 1.8 um), every one of them inside the footprint
of one of the SRAMs. The command reads the kit's SRAM as a black box and
does not count markers inside it, and both this run and the release run
passed with 0 violations.

The two long decks ran the kit's rules flat on one core: extra0 holds most
of the front-end rules, and extra4 spends its time in the latch-up rules'
step-by-step enlargement of the tie regions (``ext_enlarge_inside``). The
earlier runs were stopped after 48 and 50 minutes, before these decks
would have ended (52 and 61 minutes here). The whole run took 64 minutes of wall time, with
four extra decks at a time beside the main deck on six cores.

No marker was found, so the layout scripts and the release layout stay as
they are. Density was not checked.

Eight-channel macro (run drc-extra-bbc8-1)
------------------------------------------

``make LEVEL=bbc8 drc-extra`` ran the same decks on the layout of
``build/bbc8``, whose netlists, DEF and views are byte for byte those of the
release run ``bbc8-release-1`` and whose GDS KLayout's comparison found
equal to it in every cell and shape. It ran on seven cores (CPUs 0 to 6)
beside the release runs, from 23:44 to 01:18, 5,598 s in all.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 5598 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL bbc8_extra (not signed off): 1 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - deck
     - ended after
     - markers
   * - main deck (front end, back end, wells; 862 rules with the extra decks)
     - 1,146 to 1,598 s
     - 0 counted
   * - extra1, extra2
     - 743 s, 996 s
     - 0
   * - extra5, extra3
     - 2,124 s, 2,383 s
     - 0
   * - extra4
     - 3,874 s
     - 0
   * - extra0
     - 5,385 s
     - 0

The well tables wrote 1,548 NW.b1 markers, every one inside the footprint
of one of the eight SRAMs (checked against the macros' places in the DEF),
as on the six-channel layout. The command reads the kit's SRAM as a black
box and does not count them. No marker was found, so the ``bbc8`` layout
stays as released. Density was not checked.

Release 1.2, six channels (run drc-extra-2)
-------------------------------------------

``make drc-extra`` on the layout of r12-bbc-5, whose DEF is byte for byte
that of the release run release-4 and whose GDS KLayout's comparison found
equal to it in every cell and shape. It ran on CPUs 7 to 14 beside the
release runs and took 4,293 s of wall time.

.. list-table::
   :header-rows: 1

   * - deck
     - time
     - markers
   * - main deck: front end, back end, wells
     - 421, 397 and 294 s
     - 0, 0 and 1,032 (NW.b1, all inside SRAM footprints)
   * - extra1 (LU.a)
     - 545 s
     - 0
   * - extra2 (LU.d)
     - 895 s
     - 0
   * - extra3 (LU.d1)
     - 922 s
     - 0
   * - extra5 (metal, via, fill and slot rules)
     - 497 s
     - 0
   * - extra0 (front-end rules)
     - 4,116 s
     - 0
   * - extra4 (LU.c, LU.c1)
     - 3,083 s
     - 0

::

    PASS  drc          3 of 3 items passed, 4293 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every extra deck ended with "Number of DRC errors for maximum rule set: 0".
The main deck's well table wrote the same 1,032 NW.b1 markers as in release
1.1, 258 in each of the four SRAMs that stand back to back with another one
(group 0's A and group 1's B, group 1's A and group 2's B), and none in the
two outer ones. Each is a sliver of PWell 1.66 um wide and 18.92 um tall in
the macro's array band on its back edge, next to the 2 um gap. The command
reads the kit's SRAM as a black box and does not count them, so the verdict
counts 0 violations. A chip DRC that runs the kit's deck flat with the SRAM
layout in will report the same markers, unless it treats the SRAMs as black
boxes as well. The two rows at the macros' pin edges that release 1.2's
first sign-off run had found (NW.b1 outside the footprints) are gone with
the 2.5 um keep-out.

Release 1.2, eight channels (run drc-extra-bbc8-2)
--------------------------------------------------

``make LEVEL=bbc8 drc-extra`` on the layout of r12-bbc8-8, whose DEF is
byte for byte that of the release run bbc8-release-2 and whose GDS
KLayout's comparison found equal to it in every cell and shape. It ran on
CPUs 0 to 6 at low priority beside the release runs and the CI run, and
took 7,614 s of wall time.

.. list-table::
   :header-rows: 1

   * - deck
     - time
     - markers
   * - main deck: front end, back end, wells
     - 886, 515 and 483 s
     - 0, 0 and 1,548 (NW.b1, all inside SRAM footprints)
   * - extra5 (metal, via, fill and slot rules)
     - 722 s
     - 0
   * - extra3 (LU.d1)
     - 1,196 s
     - 0
   * - extra1 (LU.a)
     - 2,014 s
     - 0
   * - extra2 (LU.d)
     - 2,802 s
     - 0
   * - extra4 (LU.c, LU.c1)
     - 6,385 s
     - 0
   * - extra0 (front-end rules)
     - 7,214 s
     - 0

::

    PASS  drc          3 of 3 items passed, 7614 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every extra deck ended with "Number of DRC errors for maximum rule set: 0".
The well table wrote 1,548 NW.b1 markers, 258 in each of the six SRAMs
that stand back to back with another one and none in the two outer ones,
the same slivers in the array band by the 2 um gap as at six channels. The
command does not count them; a flat chip DRC with the SRAM layout in will
see them (section of ``bbc`` above).

Release 1.3, six channels (run drc-extra-3)
-------------------------------------------

``make drc-extra`` on the release 1.3 layout of ``bbc`` (the GDS of
``runs/release_1.3.sha256``), two to four cores shared with other runs,
ended after 3,451 s::

    PASS  drc          3 of 3 items passed, 3451 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

All six extra decks wrote no marker, and the main deck's front and back
tables none either. The well table wrote the same 1,032 NW.b1 markers
inside the four back-to-back SRAMs as in release 1.2; the spare cells added
none.

A first attempt of this run and of the ``bbc8`` one was stopped after
about ten minutes, when the machine ran short of memory during the release
runs, and both were started again once the release runs of release 1.3 had
ended.

Release 1.3, eight channels (run drc-extra-bbc8-3)
--------------------------------------------------

``make LEVEL=bbc8 drc-extra`` on the release 1.3 layout of ``bbc8``, four
cores shared with other runs, ended after 5,473 s::

    PASS  drc          3 of 3 items passed, 5473 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every extra deck ended with "Number of DRC errors for maximum rule set: 0",
the front and back tables had no marker, and the well table wrote the same
1,548 NW.b1 markers inside the six back-to-back SRAMs as in release 1.2.

Release 1.3.1, the revision (run drc-extra-eco1-1)
--------------------------------------------------

``make LEVEL=bbc_eco1 drc-extra`` on the revision's GDS, five cores shared
with other runs, ended after 3,710 s::

    PASS  drc          3 of 3 items passed, 3710 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every extra deck ended with "Number of DRC errors for maximum rule set: 0",
the front and back tables had no marker, and the well table wrote the same
1,032 NW.b1 markers inside the SRAM footprints as release 1.3, whose base
layers the revision keeps.

Release 1.4, the 160 MHz grade (run drc-extra-g160-1)
-----------------------------------------------------

``make LEVEL=bbc_160mhz drc-extra`` on the grade's release layout (the GDS
of runs/release_1.4.sha256), sharing the machine with the release runs and
CI, ended after 4,234 s::

    PASS  drc          3 of 3 items passed, 4234 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every extra deck ended with "Number of DRC errors for maximum rule set: 0",
the front and back tables had no marker, and the well table wrote the same
1,032 NW.b1 markers inside the SRAM footprints as ``bbc``.

Release 2.1 (runs drc-extra-bbc-21, drc-extra-bbc8-21, drc-extra-g160-21)
--------------------------------------------------------------------------

``bbc8`` and the grade keep release 2.0's layouts, whose GDS the release
runs bbc8-release-8 and g160-release-4 rebuilt byte for byte, and
``bbc``'s layout is the one that release-10 rebuilt byte for byte. ``make
LEVEL=bbc8 drc-extra`` ran on four cores and ``make LEVEL=bbc_160mhz
drc-extra`` on two, beside the sign-off and release runs; with two cores
the command ran the kit's extra rules as one deck on one core. ``make
drc-extra`` for ``bbc`` ran on seven cores after a first start on one core
had been stopped to free memory for the release runs::

    PASS  drc          3 of 3 items passed, 3883 s     (bbc)
    PASS  drc          3 of 3 items passed, 6238 s     (bbc8)
    PASS  drc          3 of 3 items passed, 9889 s     (grade)
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every extra deck ended with "Number of DRC errors for maximum rule set: 0",
the front and back tables had no marker, and the well tables wrote 1,032,
1,548 and 1,032 NW.b1 markers, every one inside an SRAM footprint (marker boxes
compared with the macros' places in the DEF), as in the earlier releases.

Release 2.2, the tall level (run drc-extra-tall)
------------------------------------------------

``make LEVEL=bbc_tall drc-extra`` on the layout of tall-2, which the
sign-off run sig-tall-1 rebuilt byte for byte (runs/layout_bbc_tall.sha256).
It ran on CPUs 8 to 14 beside that sign-off run and the CI run, and took
2,743 s of wall time.

.. list-table::
   :header-rows: 1

   * - deck
     - time
     - markers
   * - main deck: front end, back end, wells
     - 411, 379 and 550 s
     - 0, 0 and 1,548 (NW.b1, all inside SRAM footprints)
   * - extra1 (LU.a)
     - 647 s
     - 0
   * - extra2 (LU.d)
     - 922 s
     - 0
   * - extra3 (LU.d1)
     - 1,005 s
     - 0
   * - extra5 (metal, via, fill and slot rules)
     - 550 s
     - 0
   * - extra0 (front-end rules)
     - 2,540 s
     - 0
   * - extra4 (LU.c, LU.c1)
     - 1,944 s
     - 0

::

    PASS  drc          3 of 3 items passed, 2743 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every extra deck ended with "Number of DRC errors for maximum rule set: 0".
The well table wrote 258 NW.b1 markers in each of the six SRAMs, all in
the band along the macro's back edge (the west 18.92 um of each A in R90,
the east 18.92 um of each B in MXR90), and none outside a footprint. At
``bbc`` only the four macros that stand back to back with another one
have them; here the two end macros of the row, whose back edges face
rows about 2.9 um away, have them as well. Why the end macros now carry
them was not traced. The command reads the SRAMs as black boxes, so the
verdict counts 0 violations. The kit's well rules on the merged GDS, with
the SRAM layout in, write none (next section).

Release 2.2: the well rules on the merged GDS (run wells-1)
-----------------------------------------------------------

The NW.b1 markers of the runs above come from the sign-off command's DRC,
which reads the SRAMs as black boxes. ``make drc-wells``
(``scripts/drc_wells.py``) runs the kit's own DRC runner, KLayout 0.30.8,
with only its well table on the merged GDS that ``make gds`` writes, in
which each SRAM cell holds the kit's full layout (865,828 shapes, the same
count as the kit's GDS of the macro). The four layouts were rebuilt on a
new machine from commit ea260dc, byte for byte against their
``runs/layout_<level>.sha256``, and each check ran on one core.

.. list-table::
   :header-rows: 1

   * - layout
     - time
     - markers
   * - ``bbc``
     - 220 s
     - 0
   * - ``bbc8``
     - 303 s
     - 0
   * - ``bbc_160mhz``
     - 210 s
     - 0
   * - ``bbc_tall``
     - 223 s
     - 0

Each log shows the rule NW.b1 run. The same table on ``bbc``'s GDS in
the runner's flat mode (366 s) also wrote no marker. On the kit's GDS of
the SRAM alone, on two of them 2 um apart facing back edge to back edge
(as the column stands them), pin edge to pin edge, and side by side at
either end, and on windows of ``bbc``'s GDS around a back-to-back pair,
an end macro's back edge and a group's channel, it wrote none either
(these runs were made by hand with the same runner and table and are not
kept as scripts). On
two NWell boxes 1 um apart with no tie it wrote one NW.b1 marker, which
is also the failing case of ``tests/wells_check.sh``.

So neither the macro's own layout, nor two macros' wells across the 2 um
gap, nor the cells around them break NW.b1 in the GDS that the chip
receives: a chip DRC that reads the SRAMs' layout flat with the kit's
deck finds none. Where the sign-off command's markers come from inside
its black boxes was not looked into; its verdict counts none.
