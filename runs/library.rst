Liberty release for release 2.1
===============================

Release 2.0 read two releases of the same standard-cell and SRAM Liberty.
Synthesis, the layout flow and the hand-off views read the kit's own tree,
revision 0.1.4. Sign-off read the copies shipped with the layout tool's
platform files, revision 0.1.3. Before any timing run on one basis, we
compared the two releases arc by arc at slow, typical and fast, and checked
how the timer treats the input-capacitance ranges that 0.1.4 adds.

The two releases
----------------

==================  ===============================  ===============================
file                0.1.3 (platform copies)          0.1.4 (kit tree)
==================  ===============================  ===============================
slow 1.08 V 125 C   Fri Jun 13 13:26:46 2025         Tue Nov  4 18:39:49 2025
typ 1.20 V 25 C     Fri Jun 13 15:58:39 2025         Tue Nov  4 21:19:14 2025
fast 1.32 V -40 C   Fri Jun 13 14:42:35 2025         Tue Nov  4 20:01:33 2025
SRAM 64x64, each    revision 1.0.4, Wed Feb 22 2023  revision 1.0.4, Wed Feb 22 2023
==================  ===============================  ===============================

The standard-cell library's release notes (section "Changes for Release",
entry Rev0.1.4, dated 12 Jan 2026) say that the Liberty models were
re-characterized and regenerated to fix typos in the SDF conditions, and
that timing and power values can differ because newer versions of the
characterizer and simulator were used. The other Liberty changes listed are
new cell footprints that define cell families, test-cell functions written
with ``!`` instead of a back-quote, and ``sdf_edges : start_edge`` on the
flip-flops. The remaining entries concern the Verilog models, CDL and SPICE
netlists and the technology LEF. A plain ``diff`` of the slow files agrees.
Besides table rows, the changed lines are leakage values, some 70 pin
capacitance values, the capacitance ranges, ``sdf_cond`` (``&`` to ``&&``),
``cell_footprint``, the added ``sdf_edges``, and the ``!`` notation in
``clear``, ``preset``, ``enable`` and ``next_state``.

Method
------

``scripts/compare_liberty.py`` reads both files with its own parser, pairs
cells and pins by name and timing arcs by pin, related pin, timing type,
timing sense and ``when`` condition, and compares every table entry where
the index vectors agree. Functions and ``when`` conditions are compared as
truth tables, so ``A'`` and ``!A`` pair. Differences are relative to the
0.1.3 value, ``(new - old) / |old|``, so a positive sign means 0.1.4 is
larger (slower, or a larger constraint or load). The script fails on a
cell, pin, arc or table it cannot pair, on a table it cannot read and on
text it cannot parse. ``tests/liberty_check.sh`` runs it on the cases in
``tests/cases/liberty`` (a good pair, a missing hold arc, a line without
its colon, a short table, an unlisted extra cell). It passed. It failed when given
a wrong expectation (a bad input expected to pass, and a changed figure),
and when the script was altered to exit 0 on errors.

The design scope is the 59 standard cells and the SRAM that are instance
masters in release 2.0's three routed netlists (``final.v`` of ``bbc``,
``bbc8`` and ``bbc_160mhz``). The comparison was run at each corner as::

  python3 scripts/compare_liberty.py \
    $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --cells design_cells.txt --json stdcell_slow.json

and likewise for ``typ_1p20V_25C``, ``fast_1p32V_m40C`` and the SRAM model
``RM_IHPSG13_1P_64x64_c2_bm_bist`` (``slow_1p08V_125C``, ``typ_1p20V_25C``,
``fast_1p32V_m55C``). Every run exited 0.

What was read
-------------

==========================  =====  ====  ====  ======  =============
file (each release)         cells  pins  arcs  tables  table entries
==========================  =====  ====  ====  ======  =============
standard cells, per corner  84     285   384   1,199   52,442
SRAM 64x64, per corner      1      34    27    54      2,452
==========================  =====  ====  ====  ======  =============

Both releases have the same cells, pins, arcs and table indices at every
corner. No table had differing index vectors, no cell area changed and no
pin function changed.

Standard cells by corner
------------------------

Entries are relative differences in per cent. "up/down/same" counts the
entries that grew, shrank or stayed equal.

Delay (cell_rise, cell_fall)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =========  =======  ======  ======  ======  ======  ======  ======  ===============
corner   cells      entries  mean %  p1 %    p50 %   p99 %   min %   max %   up/down/same
=======  =========  =======  ======  ======  ======  ======  ======  ======  ===============
slow     all 84     25039    -0.000  -0.016  +0.000  +0.011  -0.228  +0.193  1244/1699/22096
slow     design 59  17934    -0.000  -0.014  +0.000  +0.011  -0.228  +0.176  1048/1417/15469
typical  all 84     25039    -0.000  -0.013  +0.000  +0.009  -0.272  +0.149  1057/1677/22305
typical  design 59  17934    -0.000  -0.013  +0.000  +0.011  -0.272  +0.149  978/1496/15460
fast     all 84     25039    -0.000  -0.016  +0.000  +0.012  -0.213  +0.177  1240/1756/22043
fast     design 59  17934    -0.000  -0.012  +0.000  +0.012  -0.179  +0.177  1075/1505/15354
=======  =========  =======  ======  ======  ======  ======  ======  ======  ===============

Transition (rise_transition, fall_transition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =========  =======  ======  ======  ======  ======  ======  ======  ===============
corner   cells      entries  mean %  p1 %    p50 %   p99 %   min %   max %   up/down/same
=======  =========  =======  ======  ======  ======  ======  ======  ======  ===============
slow     all 84     25039    -0.000  -0.040  +0.000  +0.037  -0.493  +0.680  1372/1699/21968
slow     design 59  17934    +0.000  -0.038  +0.000  +0.041  -0.493  +0.431  1092/1393/15449
typical  all 84     25039    +0.000  -0.031  +0.000  +0.032  -0.369  +0.504  1265/1766/22008
typical  design 59  17934    +0.000  -0.038  +0.000  +0.039  -0.369  +0.504  1053/1523/15358
fast     all 84     25039    +0.000  -0.032  +0.000  +0.029  -0.403  +0.656  1301/1765/21973
fast     design 59  17934    +0.000  -0.033  +0.000  +0.031  -0.403  +0.656  1058/1564/15312
=======  =========  =======  ======  ======  ======  ======  ======  ======  ===============

Setup constraints
~~~~~~~~~~~~~~~~~

=======  =========  =======  ======  ======  ======  ======  ======  ======  ============
corner   cells      entries  mean %  p1 %    p50 %   p99 %   min %   max %   up/down/same
=======  =========  =======  ======  ======  ======  ======  ======  ======  ============
slow     all 84     864      +0.000  +0.000  +0.000  +0.000  -1.479  +1.501  2/2/860
slow     design 59  256      +0.000  +0.000  +0.000  +0.000  +0.000  +0.000  0/0/256
typical  all 84     864      +0.001  +0.000  +0.000  +0.000  -0.573  +0.791  2/1/861
typical  design 59  256      +0.000  +0.000  +0.000  +0.000  +0.000  +0.000  0/0/256
fast     all 84     864      -0.003  +0.000  +0.000  +0.000  -1.327  +0.000  0/2/862
fast     design 59  256      +0.000  +0.000  +0.000  +0.000  +0.000  +0.000  0/0/256
=======  =========  =======  ======  ======  ======  ======  ======  ======  ============

Hold constraints
~~~~~~~~~~~~~~~~

=======  =========  =======  ======  ======  ======  ======  =======  =======  ============
corner   cells      entries  mean %  p1 %    p50 %   p99 %   min %    max %    up/down/same
=======  =========  =======  ======  ======  ======  ======  =======  =======  ============
slow     all 84     864      -0.003  +0.000  +0.000  +0.000  -12.347  +6.990   3/3/858
slow     design 59  256      +0.000  +0.000  +0.000  +0.000  +0.000   +0.000   0/0/256
typical  all 84     864      +0.018  +0.000  +0.000  +0.000  +0.000   +10.651  3/0/861
typical  design 59  256      +0.000  +0.000  +0.000  +0.000  +0.000   +0.000   0/0/256
fast     all 84     864      +0.006  +0.000  +0.000  +0.000  +0.000   +5.350   1/0/863
fast     design 59  256      +0.000  +0.000  +0.000  +0.000  +0.000   +0.000   0/0/256
=======  =========  =======  ======  ======  ======  ======  =======  =======  ============

Recovery and removal constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =========  =======  ======  ======  ======  ======  =======  =======  ============
corner   cells      entries  mean %  p1 %    p50 %   p99 %   min %    max %    up/down/same
=======  =========  =======  ======  ======  ======  ======  =======  =======  ============
slow     all 84     448      +0.011  +0.000  +0.000  +0.000  -10.316  +12.999  3/2/443
slow     design 59  64       +0.000  +0.000  +0.000  +0.000  +0.000   +0.000   0/0/64
typical  all 84     448      +0.062  +0.000  +0.000  +0.000  -0.820   +27.689  2/1/445
typical  design 59  64       +0.000  +0.000  +0.000  +0.000  +0.000   +0.000   0/0/64
fast     all 84     448      -0.003  +0.000  +0.000  +0.000  -1.171   +0.000   0/1/447
fast     design 59  64       +0.000  +0.000  +0.000  +0.000  +0.000   +0.000   0/0/64
=======  =========  =======  ======  ======  ======  ======  =======  =======  ============

Pin capacitance
~~~~~~~~~~~~~~~

=======  =========  =======  ======  ======  ======  ======  ======  ======  ============
corner   cells      entries  mean %  p1 %    p50 %   p99 %   min %   max %   up/down/same
=======  =========  =======  ======  ======  ======  ======  ======  ======  ============
slow     all 84     206      -0.016  -0.003  +0.000  +0.004  -4.194  +0.824  15/9/182
slow     design 59  137      +0.000  -0.003  +0.000  +0.003  -0.005  +0.059  12/7/118
typical  all 84     206      +0.000  -0.001  +0.000  +0.003  -0.006  +0.050  13/6/187
typical  design 59  137      +0.000  -0.001  +0.000  +0.003  -0.002  +0.050  10/4/123
fast     all 84     206      +0.028  -0.003  +0.000  +0.005  -0.066  +5.722  13/9/184
fast     design 59  137      +0.000  -0.003  +0.000  +0.002  -0.004  +0.047  9/6/122
=======  =========  =======  ======  ======  ======  ======  ======  ======  ============

Rise and fall capacitance give the same extremes as the pin capacitance
and percentiles within 0.01 percentage points. Pulse-width tables, ``max_capacitance``,
``max_transition`` and area are equal at every corner.

In absolute terms the delay entries move by at most 4.2 ps (slow), 3.9 ps
(typical) and 1.5 ps (fast), and the transition entries by at most 14.7 ps,
3.1 ps and 6.6 ps. Every changed constraint entry (28 in all, none in the
design's cells) moves by 2.4 to 3.0 ps. The large relative figures of the
constraints come from such steps on values near zero.

Largest differences by cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  ======================  ===========================================
corner     quantity      cell                    largest entry
=========  ============  ======================  ===========================================
slow       delay         ``sg13g2_a21oi_2``      -0.228% (-4.2 ps), Y from B1, cell_rise
slow       transition    ``sg13g2_dfrbpq_1``     +0.680% (+1.4 ps), Q from CLK, fall
slow       transition    ``sg13g2_a21oi_1``      +0.390% (+14.7 ps), Y from B1, rise
slow       hold          ``sg13g2_dfrbpq_1``     -12.3% (-2.5 ps), D
slow       removal       ``sg13g2_sdfrbp_2``     +13.0% (+2.7 ps), RESET_B
slow       capacitance   ``sg13g2_sdfrbp_1``     -4.19%, RESET_B
typical    delay         ``sg13g2_nand4_1``      -0.272% (-0.6 ps)
typical    removal       ``sg13g2_dfrbpq_2``     +27.7% (+2.6 ps), RESET_B
fast       transition    ``sg13g2_a22oi_1``      +0.656% (+2.4 ps)
fast       setup         ``sg13g2_dfrbpq_1``     -1.33% (-2.6 ps), D
fast       capacitance   ``sg13g2_sdfrbp_2``     +5.72%, RESET_B
=========  ============  ======================  ===========================================

Of the design's cells, only ``sg13g2_a21oi_1``, ``sg13g2_a21oi_2``,
``sg13g2_a22oi_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_2`` and
``sg13g2_o21ai_1`` have delay or transition entries that moved by more
than 0.1%. The design's flip-flops (``sg13g2_sdfrbpq_1``, ``_2``) and clock
gate (``sg13g2_slgcp_1``) have identical setup, hold, recovery and removal
tables in both releases. The full lists are in the script's output.

SRAM model
----------

The 64x64 SRAM model is the same in both releases except for one line, the
``max_capacitance`` of the ``A_DOUT`` bus. The 0.1.3 copy gives
``"6.4e-14"`` (quoted) and 0.1.4 gives ``0.064``, and the library's unit is
1 pF. Every delay, transition, setup, hold, pulse-width and capacitance
entry is equal at all three corners (84 delay, 12 transition, 1,176 setup
and 1,176 hold entries). The difference is more than a number format
because the timer reads the 0.1.3 value in picofarads. With a 0.01 pF load
on ``A_DOUT[63]`` the timer reported (OpenSTA 3.1.0, slow corner, a
throw-away netlist outside the repository)::

  0.1.3: max capacitance 0.00  capacitance 0.01  Slack -0.01 (VIOLATED)
  0.1.4: max capacitance 0.06  capacitance 0.01  Slack  0.05 (MET)

Release 2.0's sign-off output contains a copy of the 0.1.3 SRAM files in
which this line reads ``0.064``. The fast SRAM model is characterized at
-55 C and the standard cells at -40 C in both releases.

Capacitance ranges
------------------

In 0.1.3 every ``rise_capacitance_range`` and ``fall_capacitance_range``
has both ends equal to the nominal rise or fall capacitance. In 0.1.4 the
ranges open up. The table gives how far below and above the nominal value
the ends lie, and the width of the range, in per cent of the nominal value.

=======  =========  ======  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
corner   cells      ranges  below p50 %  below p99 %  below max %  above p50 %  above p99 %  above max %  width p50 %  width max %
=======  =========  ======  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
slow     all 84     412      9.339        36.875       80.810       8.861        63.426       64.649       18.755       144.065
slow     design 59  274      10.154       23.754       80.810       9.002        34.693       64.649       19.616       144.065
typical  all 84     412      10.139       42.686       77.383       9.972        61.976       64.507       20.542       136.551
typical  design 59  274      11.090       22.988       77.383       10.181       32.250       59.924       21.603       136.551
fast     all 84     412      10.988       44.811       75.309       9.913        66.830       72.416       22.402       132.198
fast     design 59  274      11.774       23.570       75.309       10.018       38.307       57.734       23.093       132.198
=======  =========  ======  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

The widest ranges in the design's cells are the antenna diode input
(``sg13g2_antennanp/A``, 0.22 to 1.89 fF around 1.16 fF for fall at slow,
about 140% wide) and the clock gate's ``GATE`` input, whose fall
capacitance is the bottom of its range (1.46 fF, top 2.41 fF). The
flip-flop clock pins (``sg13g2_sdfrbpq_1/CLK``) range from 2.58 to
2.97 fF around 2.79 fF for rise at slow, -7.7% and +6.3%.

Timer probe
-----------

``scripts/cap_range_probe.tcl`` reads one standard-cell Liberty file with
the kit's LEF, the netlist ``tests/cases/liberty/cap_range.v`` (a register
driving one ``sg13g2_buf_1``, whose output loads eight ``sg13g2_inv_1``
inputs, one of which feeds a second register) and
``tests/cases/liberty/cap_range.sdc`` (7.1 ns clock, no wire load). It
reports the driver's net and the register-to-register path through the
driver at max and min analysis, for a rising and a falling driver output.
The runs were::

  CORNER=slow LIBERTY=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    openroad -no_splash -exit scripts/cap_range_probe.tcl
  CORNER=slow openroad -no_splash -exit scripts/cap_range_probe.tcl

and the same with ``CORNER=fast`` and the fast file. Without ``LIBERTY``
the script takes the corner's file from the flow's library setting
(0.1.4). The lines printed for the slow corner were::

  0.1.3  Pin capacitance: 0.021168-0.022073
  0.1.3  u_load0/A input (sg13g2_inv_1) 0.002646-0.002759
  0.1.4  Pin capacitance: 0.019066-0.024262
  0.1.4  u_load0/A input (sg13g2_inv_1) 0.002383-0.003033

The load at ``u_driver/X`` and the arrival at ``u_capture/D`` from the path
reports (pF and ns):

=======  ========  ========  ========  ==========  ==========  ===========
corner   analysis  edge      0.1.3     0.1.4       arrival     arrival
                             load      load        0.1.3       0.1.4
=======  ========  ========  ========  ==========  ==========  ===========
slow     max       rise      0.02207   0.02426     0.48356     0.49941
slow     max       fall      0.02117   0.02377     0.46121     0.47621
slow     min       rise      0.02207   0.01920     0.48356     0.46516
slow     min       fall      0.02117   0.01907     0.46121     0.44926
fast     max       rise      0.02481   0.02838     0.20599     0.21528
fast     max       fall      0.02412   0.02900     0.19690     0.20703
fast     min       rise      0.02481   0.02232     0.20599     0.19963
fast     min       fall      0.02412   0.02222     0.19690     0.19256
=======  ========  ========  ========  ==========  ==========  ===========

The timer reads the ranges. With 0.1.4 the max load is eight times the top
of the inverter's range for that edge (slow rise 8 x 3.03269 fF = 0.02426
pF) and the min load eight times the bottom (8 x 2.40030 fF = 0.01920 pF).
With 0.1.3 both analyses use eight times the nominal rise or fall value.
The timer therefore takes the top of the range for late paths and the
bottom for early ones. At slow the driver's load grows by 9.9% for setup
and shrinks by 13.0% for hold against 0.1.3, and this path arrives 15.9 ps
later at max and 18.4 ps earlier at min (rising edge). The probe covers
input pins of standard cells only, with no wire capacitance.

Not covered
-----------

- Power tables, ``sdf_cond``, ``sdf_edges`` and ``cell_footprint`` were not
  compared by the script. The ``diff`` above is the only check of them.
- Only the 1.08 V, 1.20 V and 1.32 V files were compared, and only the
  64x64 SRAM model.
- The probe was run at slow and fast only, on a netlist without wires, and
  the SRAM check of ``max_capacitance`` used a netlist that is not kept.
- How the ranges move the three levels' slack was not measured here.

Choice
------

We take the kit tree's revision 0.1.4 for every corner, in synthesis,
equivalence, the flow, the report scripts, the views and sign-off. It is
the kit's current release, characterized again to correct the SDF
conditions, and the LEF, GDS, Verilog models and netlists already come
from the kit tree. The comparison above shows nothing against it: delay,
transition and constraint tables agree within a fraction of a per cent,
and the design's flip-flops and clock gate have the same constraint
tables in both. Its capacitance ranges, which the timer reads (the top
of the range for late paths, the bottom for early ones), make setup and
hold both somewhat more pessimistic than the platform's single values.
The SRAM model's one difference, the ``A_DOUT`` load limit written in the
wrong unit in 0.1.3, also favours the kit tree. This was written before
any timing run on the new basis; the slack of either release played no
part in it.
