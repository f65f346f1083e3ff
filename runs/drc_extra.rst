The kit's extra DRC decks on the release layout
===============================================

The sign-off configuration leaves the kit's extra DRC rules out, as the
sign-off command does at any release of over 10,000 cells. ``make
drc-extra`` runs the command's DRC group alone on the final layout, from a
copy of the configuration with ``extra_rules`` switched on and every
time-out tripled (``patience = 3``, so 9 hours for a deck). The command
cuts the kit's extra deck into six parts that each run on one core, beside
the main deck. We started it at 19:06 on the layout of build/flow, whose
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
     - not finished
     -
   * - extra4
     - LU.c, LU.c1 (extension of an abutted tie beyond its contact)
     - not finished
     -

Each finished extra deck ended with "Number of DRC errors for maximum rule
set: 0" and an empty report. The main deck's well tables wrote 1,032
NW.b1 markers (NWell regions of different nets closer than 1.8 um), every
one of them inside the footprint of one of the SRAMs. The command reads the
kit's SRAM as a black box and does not count markers inside it, and the
release run's DRC check passed with 0 violations.

The two open decks run the kit's rules flat on one core. extra4 spends its
time in the latch-up rules' step-by-step enlargement of the tie regions
(``ext_enlarge_inside``), and the earlier, stopped run of it had not
reached its first rule after 45 minutes. Neither deck writes its log or
report before it ends, so no partial result exists.

Status at the last update of this record: both decks still running after
54 minutes, with no result.
