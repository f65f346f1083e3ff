Flow checks on bad inputs
=========================

The flow through global placement must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro and an unconnected supply,
and the floorplan check must stop on a placed design that breaks the
floorplan. Each of them was seen failing once on the full RTL (flow at
commit 828d2fb), by damaging a copy of the input and running the check
alone. None of the damaged inputs is kept.

.. list-table::
   :header-rows: 1

   * - damage
     - check
     - result
   * - ``smp_bogus`` added to the sampler's input delay
     - object queries while the constraints are read (``flow/setup.tcl``)
     - ``get_ports smp_bogus matches nothing``, exit 1
   * - output delays of ``sb_data`` removed
     - ``check_constraints`` in ``flow/check_place.tcl``
     - ``constraints leave 35 lines of findings``, exit 1
   * - SRAM A of group 0 moved onto SRAM B, still fixed
     - ``check_macros``
     - ``macros ... u_sram_b.u_macro and ... u_sram_a.u_macro overlap``, exit 1
   * - VDD pin of one cell disconnected
     - ``check_supplies``
     - ``1 supply pins are unconnected``, exit 1
   * - SRAM A of group 0 flipped to MX in the placed DEF
     - ``scripts/check_floorplan.tcl``
     - ``FAIL group 0 macro a is MX, not R0``, exit 1

A first version of the query check passed a pattern list in which only one
name was unknown (``smp_diode smp_bogus``), since the list as a whole still
matched. The check now tries each pattern of a list on its own.

A first version of the scan stitching kept only the last stage of each
synchronizer, so five first stages had an open scan input. The constraint
check reported their SCD pins as unconstrained endpoints, and the sign-off's
early run noted five scan pins with no driver. The stitching now keeps all
stages of a synchronizer as one unit, and the floorplan check counts the
flops in the chains against all scan flops.

The model check (``tests/model_check.sh``) compares every case folder that
the model writes with the committed one. It also fails on a case folder
that the model does not write: with a copy of the workload's ``meta.txt``
in ``tests/cases/stale_copy`` it printed ``FAIL tests/cases/stale_copy is
not written by the model`` and exited 1 (commit 573fb5e); without it, it
passes. Only ``tests/cases/schedule``, the schedule checker's own tables,
is left out of that rule.

Checks of releases 1.3 and 1.3.1
--------------------------------

Release 1.3 adds spare cells to both macros and must keep the outline and
pins of release 1.2. Release 1.3.1 (``bbc_eco1``) is a metal revision of
release 1.3's ``bbc`` layout, in which only wires and vias on Metal1 to
Metal5 and Via1 to Via4 may change. Two of the project's scripts check this, and
both exit non-zero when they cannot read their inputs.

Pins and outline
~~~~~~~~~~~~~~~~

``scripts/compare_pins.py`` reads the LEF abstract that ``flow/views.tcl``
writes and compares the macro's SIZE and ORIGIN and every pin with a
reference: name, direction, use and every port shape, by layer and
rectangle in database units. VDD and VSS on TopMetal1 are compared like the
signal pins. Antenna figures, FOREIGN, CLASS and the obstructions are not
compared, since a new layout changes the antenna figures without moving a
pin. A missing ORIGIN counts as 0 0, as in LEF. The script exits 1 on any
difference and 2 when it cannot run: a missing, empty or cut-short file, a
statement that it does not read, a coordinate off the database grid, or a
macro or reference without pins.

The references ``tests/cases/pins/bbc_r12.txt`` and
``tests/cases/pins/bbc8_r12.txt`` are release 1.2's abstracts reduced to
these fields, one line per shape, written by the script's ``--write`` mode::

    python3 scripts/compare_pins.py --write --release 1.2 build/flow/views/bbc.lef tests/cases/pins/bbc_r12.txt
    python3 scripts/compare_pins.py --write --release 1.2 build/bbc8/views/bbc8.lef tests/cases/pins/bbc8_r12.txt

Before they were written, the SIZE of both abstracts was read, 1,835.52 x 1,156.68
um and 2,102.40 x 1,323.00 um, which are the dies of release 1.2. They hold
105 pins with 151 shapes (``bbc``) and 113 pins with 166 shapes (``bbc8``),
48 and 55 of them the TopMetal1 straps of VDD and VSS.

Base layers of the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/compare_gds.py`` compares two GDS files of one top cell on every
layer and datatype except those of Metal1 to Metal5 and Via1 to Via4. It
takes their layer numbers by name from the kit's stream layer map
(``sg13g2.map``), the map with which the flow streams the DEF to GDS, and
fails when one of the nine names is missing from it. Every other layer and
datatype present in either file is a base layer. The report names layers
from the kit's KLayout layer properties.

The comparison follows the hierarchy instead of flattening the layers.
Every cell under the top that both files hold is compared by name: its own
shapes by an XOR on each layer, its texts, and its instances by cell name,
transform and array. An instance found in one file only counts on every
layer that its cell holds with its children, so a moved standard cell fails
on the base layers, and a moved or added Metal2 via shows only among the
changeable layers.

A pass is exact. When every cell has equal own shapes and the same
instances with the same transforms, the flattened shapes of the top are
equal on every base layer. The converse does not hold, so the check can
fail on equal geometry: the same shapes under another hierarchy (cells
renamed, instances gathered into arrays, vias flattened) are reported as
differing instances. The layout flow streams both releases from DEF with
the same script, which gives the same cell names.

The changeable layers are compared the same way and printed as equal or
differing, for information only. The script exits 1 on any difference on a
base layer, and 2 when it cannot run: a missing or unreadable GDS, no single
top cell, ``PDK_ROOT`` unset, a layer missing from the map, a shape that is
neither polygon, box, path nor text, or different database units. It runs in
one thread.

Runs
~~~~

Both scripts ran on the release 1.2 views and layouts in ``build/flow`` and
``build/bbc8`` on three cores. The damaged inputs were made from copies of
these and are not committed. The GDS copies were altered and written again
with KLayout, so the passing runs also show that a rewritten file compares
equal.

.. list-table::
   :header-rows: 1

   * - input
     - result
     - time
   * - ``bbc`` abstract against ``bbc_r12.txt``
     - ``PINS PASS``, exit 0
     - 0.2 s
   * - ``bbc8`` abstract against ``bbc8_r12.txt``
     - ``PINS PASS``, exit 0
     - 0.2 s
   * - ``bbc`` abstract with ``sb_data[3]`` moved 0.42 um north
     - ``pin sb_data[3] port 1 Metal3 rect 1834800 317840 1835520 318040
       in reference only`` and the new rectangle ``in LEF only``,
       ``PINS FAIL (2 differences ...)``, exit 1
     - 0.2 s
   * - ``bbc`` abstract with ``sb_data[4]`` made INOUT
     - ``pin sb_data[4] direction is INOUT, reference OUTPUT``, exit 1
     - 0.2 s
   * - ``bbc`` abstract cut after 20,000 bytes
     - ``ends inside pin sb_valid, the file is cut short``, ``PINS FAIL
       (cannot run)``, exit 2
     - 0.2 s
   * - empty file
     - ``is empty``, exit 2
     - 0.2 s
   * - missing file
     - ``No such file or directory``, exit 2
     - 0.2 s
   * - ``MASK 1`` in one RECT
     - ``line 568: 'MASK' is not a number``, exit 2
     - 0.2 s
   * - reference with a RECT of three numbers
     - ``line 157: unknown line``, exit 2
     - 0.1 s

.. list-table::
   :header-rows: 1

   * - input against ``build/flow/layout/final.gds``
     - result
     - time
   * - the same file
     - ``GDS PASS (14 base layers equal)``, no changeable layer differs
     - 13.3 s
   * - Metal3 only: a box added, one wire widened, one removed
     - ``GDS PASS``, ``Metal3.drawing 30/0: differs, 3 differences``
     - 14.2 s
   * - one ``VIA_Via2_YX`` added
     - ``GDS PASS``, Metal2, Via2 and Metal3 differ
     - 15.9 s
   * - one ``sg13g2_sdfrbpq_1`` moved east by one site (0.48 um)
     - 2 differences on each of Activ, GatPoly, Cont, pSD, NWell and
       prBoundary.boundary, for example ``instance of sg13g2_sdfrbpq_1 at
       m0 902880,306180 in bbc only in the reference at
       (902.88,302.25;919.68,306.33)``, ``GDS FAIL (12 differences on 6
       base layers)``, exit 1
     - 17.6 s
   * - a box on Activ in the top cell
     - ``Activ.drawing 1/0: 1 difference``, ``shapes of bbc differ at
       (900,600;901,600.5)``, exit 1
     - 12.8 s
   * - a box on TopMetal1 in the top cell
     - ``TopMetal1.drawing 126/0: 1 difference``, exit 1
     - 16.2 s
   * - a GatPoly box inside the layout of ``sg13g2_a22oi_1``
     - ``shapes of sg13g2_a22oi_1 differ at (0.1,0.1;0.23,0.4)``, exit 1
     - 15.3 s
   * - one grid via stack to TopMetal1 moved 1.8 um north
     - 2 differences on TopVia1 and on TopMetal1, Metal5 listed as
       differing, exit 1
     - 16.8 s
   * - one ``sg13g2_fill_2`` removed
     - 1 difference on each of six base layers, exit 1
     - 15.2 s
   * - the file cut after 30 MB
     - ``Unexpected end-of-file``, ``GDS FAIL (cannot run)``, exit 2
     - 2.6 s
   * - empty file
     - ``Stream has unknown format``, exit 2
     - 3.5 s
   * - missing file
     - ``does not exist``, exit 2
     - 2.1 s
   * - a copy of the layer map without Via3
     - ``sg13g2.map has no layer Via3``, exit 2
     - 0.2 s

The top cell of ``bbc`` holds 722,778 instances: 52,650 cells, 190,283
fillers and 479,845 vias. ``build/bbc8/layout/final.gds`` (946,367
instances) against itself passed in 19.2 s. The largest run used 0.73 GB.

Not covered
~~~~~~~~~~~

- The pin check does not compare pin order, antenna figures or
  obstructions.
- The GDS check compares only the tree under the top cell, and neither
  properties nor a text's font and justification.

Checks of the metal revision
----------------------------

``scripts/name_spares.py`` names the spare flops of the revision for the
proof. Run on the record and netlist of run eco1-sig it renamed the seven
flops and exited 0; on a record without any spare register it stopped with
``name_spares: no spare register``, and on a record that assigns a spare to
``u_regs.cfg_hold[9]``, a register the copy does not have, with ``0
instances of u_regs.cfg_hold[9]``, exit 1 each.

``flow/metal_eco.tcl`` stops on any touched net over the fanout limit. Run
on the start database of ``bbc_eco1`` with the limit set to 5 in a scratch
copy of the settings, it stopped before routing with ``eco:
eco_tap_u_regs_data_3_ drives 6 pins, more than 5`` (exit 1); with the
limit of 8 it passes, as in every run since the second revision.

Checks of release 1.4
---------------------

The class list of failing endpoints (``scripts/class_list.tcl``) stops
when it cannot do its work. Run on release 1.3's routed ``bbc`` with a
corner that the flow does not define (``CORNER=typical``) it printed
``class_list: no corner typical`` and exited 1; with constraints whose
false paths cut every path of clk_core and the ports it printed
``class_list: no timed path`` and exited 1. It also stops on a layout
without an SRAM, on an SRAM with no read path and on a pin register with
no onward path; those three were not provoked. Neither damaged input is
kept.

The fold of register copies (``scripts/fold_copies.py``) stopped on the
first routed netlist of ``bbc_160mhz``, whose hold repair had put a delay
cell between an original and the scan input of its copy:
``fold_copies: ... read_select_2[0]_copy2$_DFF_P_ pin SCD comes from
net30050, not from ... read_select_2[0]$_DFF_P_ or its copies``, exit 1.
It now follows delay cells as it follows buffers, and the proof of that
netlist passed.
