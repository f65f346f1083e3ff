Correlation of the flow's timing with sign-off's
================================================

The flow extracts each routed layout once, with the kit's cut resistances,
and writes one copy a corner with the capacitance scaled by 1.057 at slow
and 0.830 at fast (Parasitics of the flow against sign-off, section Fit).
Release 2.1 puts synthesis, the flow, the views and sign-off on one Liberty
release, the kit tree's 0.1.4. Before any layout is rebuilt, we compared
the flow's per-corner extraction and the timing it gives with sign-off's
on release 2.0's three routed layouts, unchanged, and ran sign-off's timing
on the new basis at ``bbc`` and ``bbc8``. A change of basis is then told
apart from a change of layout.

Runs
----

=================  ===========================================================
run                what it did
=================  ===========================================================
cor-ext-<level>    ``scripts/fit_parasitics.py`` with ``--flow-slow`` and
                   ``--flow-fast``: the flow's ``final_slow.spef`` and
                   ``final_fast.spef`` against sign-off's
                   ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` of
                   the same layout, net by net, clock nets apart from signal
                   nets
cor-<level>        ``scripts/class_residual.sh`` with ``LEVEL``,
                   ``LAYOUT_DIR``, ``SIGNOFF_DIR``, ``OUT`` and ``JOBS=4``:
                   eight OpenROAD sessions (func and shift, slow and fast,
                   the flow's extraction and sign-off's), one corner a
                   session, compared by ``scripts/class_residual.py``
cor-lib-<level>    ``scripts/class_residual.tcl`` on sign-off's extraction with
                   ``LIBERTY_FILES`` set to the layout tool platform's copies
                   (release 0.1.3, release 2.0's sign-off basis), compared
                   by ``scripts/class_residual.py --library``
cor-sig-<level>    ``signoff run signoff/<level>.toml --only timing`` on
                   release 2.0's layouts, with the configurations that read
                   0.1.4 at every corner (``bbc`` and ``bbc8`` only)
=================  ===========================================================

The levels are ``bbc``, ``bbc8`` and the grade (g160). Sign-off's
extraction and release 2.0's sign-off figures come from the release runs
release-9, bbc8-release-7 and g160-release-3 on the same layouts.
Extraction does not depend on the Liberty release, and cor-sig-bbc and
cor-sig-bbc8 extracted the same wire capacitance again (654.88 and
870.17 pF at slow).

Extraction by net class
-----------------------

Ratios are sign-off over flow, per net, for the total capacitance (ground
and coupling) and the sum of resistors, on nets of 5 um or more. Clock nets
are the nets marked ``USE CLOCK`` in the routed DEF. These are every net of
the ``clk_core`` and ``clk_ring`` trees from the port through the buffers
and the clock gates to the register and SRAM clock pins, both roots
included. "Sum" is the ratio of the class's summed values, which the long
nets dominate.

==========  ======  ======  ======  ======  ======  ======  ======  ======
level       corner  class   nets    C med   C p10   C p90   C sum   R med
==========  ======  ======  ======  ======  ======  ======  ======  ======
``bbc``     slow    signal   46448   1.001   0.905   1.059   1.042   1.004
``bbc``     slow    clock     2478   0.975   0.920   1.028   1.002   1.003
``bbc``     fast    signal   46448   1.001   0.905   1.059   1.043   1.004
``bbc``     fast    clock     2478   0.976   0.921   1.029   1.002   1.003
``bbc8``    slow    signal   60750   1.003   0.909   1.059   1.041   1.004
``bbc8``    slow    clock     3520   0.974   0.918   1.031   1.002   1.003
``bbc8``    fast    signal   60750   1.003   0.909   1.059   1.042   1.004
``bbc8``    fast    clock     3520   0.975   0.918   1.032   1.003   1.003
grade       slow    signal   48713   1.001   0.905   1.059   1.040   1.004
grade       slow    clock     2587   0.973   0.915   1.026   0.999   1.003
grade       fast    signal   48713   1.002   0.906   1.059   1.041   1.004
grade       fast    clock     2587   0.973   0.916   1.026   0.999   1.003
==========  ======  ======  ======  ======  ======  ======  ======  ======

- Both corners read the same within 0.001, because the flow and sign-off
  each scale one extraction by corner.
- Signal nets sit on the fit at the median, but their summed capacitance is
  4% above the flow's. Nets under 20 um read 0.955 to 0.958 and nets over
  300 um 1.063 to 1.067 at every level, and Metal4 and Metal5 nets 1.053
  to 1.065.
  One scale cannot follow the extraction's per-pin offset (Parasitics of
  the flow against sign-off, section What differs).
- Clock nets read 2.5% less at sign-off than in the flow at the median, and
  the same within 0.3% summed. The clock nets of 50 to 100 um (about half
  of them) read 0.967 to 0.969, and those over 300 um 1.045 to 1.047,
  close to signal nets of that length.
- Resistance is 1.003 to 1.004 on both classes, with p10 to p90 inside
  0.994 to 1.009.

Timing by endpoint class
------------------------

Each session reads the final DEF, one corner's Liberty files from the
corner list of ``flow/config.tcl`` (kit tree, release 0.1.4), the mode's
constraints with propagated clocks and the built tree's port budgets, and
one SPEF. It stops if a loaded net has no parasitics (only the spare cells'
unloaded outputs have none). With sign-off's extraction these sessions
gave sign-off's own worst figures on the new basis within a picosecond
(``bbc`` setup at slow 0.391 against 0.390893, hold at fast 0.089 against
0.089147, ``bbc8`` 0.264 against 0.26437 and 0.080 against 0.080242).

Every endpoint has one class, taken from its own name, pin and clock, so
both extractions compare the same endpoints:

- the register classes of ``scripts/class_list.tcl`` for ``clk_core``
  (pin registers, pre-add, product, accumulate, sideband, clock gates,
  reset recovery), the other registers by their unit with generate scopes
  left out (``u_group`` holds a filter group's own registers, and
  ``u_group.u_lane`` and ``u_group.u_lane2`` its two kinds of lane), and
  the spare flops;
- every endpoint clocked by ``clk_ring`` (ring);
- the output ports by interface, and the SRAM input pins.

The classes that ``class_list.tcl`` takes from a path's start are timed as
paths from their start points with ``-from``: the SRAM reads (from the
macros' ``A_CLK``), the stage after the pin registers, and the input ports
by interface. A class's figure is the worst slack of any endpoint in it.
The residual is the flow's figure less sign-off's, so a positive residual
means that the flow is optimistic. A dot marks a class with no path in that
check (the reset ports carry no hold check).

Residuals in ns, cor-bbc:

==========================  =======  =======  =======  =======  =======  =======
class                       func     func     func     shift    shift    shift
                            setup    hold     hold     setup    hold     hold
                            slow     fast     slow     slow     fast     slow
==========================  =======  =======  =======  =======  =======  =======
accumulate                   +0.015   +0.000   -0.002   +0.022   +0.000   -0.002
clock gate                   +0.231   -0.005   -0.015   +0.251   -0.005   -0.015
spare flops                  +0.034   -0.002   +0.008   +0.034   -0.002   +0.008
``u_core_reset``             -0.001   -0.000   -0.000   -0.001   -0.000   -0.000
``u_group``                  +0.125   +0.007   +0.021   +0.125   +0.007   +0.021
``u_group.u_lane``           +0.039   +0.006   +0.003   +0.025   +0.006   +0.003
``u_group.u_lane2``          +0.055   -0.003   -0.004   +0.055   -0.003   -0.004
``u_input``                  +0.008   +0.005   +0.008   +0.008   +0.005   +0.008
``u_mixer_east``             +0.041   -0.002   -0.002   +0.038   -0.002   -0.001
``u_mixer_west``             +0.090   +0.001   -0.001   +0.089   +0.001   -0.001
``u_nco``                    +0.023   -0.002   -0.002   +0.037   -0.002   -0.002
``u_output``                 +0.049   +0.004   +0.014   +0.049   +0.004   +0.014
``u_regs``                   +0.246   -0.001   -0.003   +0.013   -0.001   -0.003
``u_regs.u_request_sync``    -0.001   +0.000   +0.001   -0.001   +0.000   +0.001
``u_schedule``               +0.090   +0.003   -0.002   +0.090   +0.003   -0.002
pin register                 +0.024   +0.003   -0.005   +0.024   +0.003   -0.005
ports out ring               +0.041   -0.001   -0.002   +0.040   -0.001   -0.002
ports out scan               +0.024   -0.002   -0.012   +0.024   -0.002   -0.011
ports out sideband           +0.035   -0.001   -0.009   +0.035   -0.001   -0.009
pre add                      +0.115   +0.002   -0.008   +0.115   +0.002   -0.008
product                      -0.006   +0.006   +0.002   +0.056   +0.006   +0.002
reset recovery               +0.072   -0.010   -0.010   +0.090   -0.010   -0.010
ring                         +0.016   -0.001   -0.002   -0.024   -0.001   -0.002
sideband                     +0.005   +0.004   +0.014   +0.005   +0.004   +0.014
sram input                   +0.015   -0.003   +0.009   +0.015   -0.003   +0.009
from pin register            +0.081   +0.004   +0.017   +0.081   +0.004   +0.017
from ports in reset          +0.028        .        .   +0.251        .        .
from ports in ring           +0.087   -0.001   -0.002   +0.087   -0.001   -0.002
from ports in sampler        +0.008   -0.001   +0.008   +0.008   -0.001   +0.008
from ports in scan           +0.056   -0.008   -0.012   +0.056   -0.008   -0.012
from sram read               +0.024   -0.001   -0.012   +0.024   -0.001   -0.012
worst endpoint               +0.115   -0.002   +0.009   +0.251   -0.002   +0.009
==========================  =======  =======  =======  =======  =======  =======

Residuals in ns, cor-bbc8:

==========================  =======  =======  =======  =======  =======  =======
class                       func     func     func     shift    shift    shift
                            setup    hold     hold     setup    hold     hold
                            slow     fast     slow     slow     fast     slow
==========================  =======  =======  =======  =======  =======  =======
accumulate                   +0.054   +0.001   +0.002   +0.054   +0.001   +0.002
clock gate                   +0.206   -0.005   -0.010   +0.205   -0.005   -0.010
spare flops                  +0.032   +0.003   +0.018   +0.032   +0.003   +0.018
``u_core_reset``             +0.028   +0.000   +0.001   +0.028   +0.000   +0.001
``u_group``                  +0.219   +0.001   -0.002   +0.219   +0.001   -0.002
``u_group.u_lane``           +0.073   +0.006   +0.009   +0.020   +0.006   +0.009
``u_group.u_lane2``          +0.170   +0.006   +0.009   +0.170   +0.006   +0.009
``u_input``                  +0.049   +0.000   +0.000   +0.049   +0.000   +0.000
``u_mixer_east``             +0.041   +0.004   +0.006   +0.027   +0.004   +0.006
``u_mixer_west``             +0.014   +0.007   +0.014   +0.013   +0.007   +0.014
``u_nco``                    +0.046   -0.004   -0.003   +0.055   -0.004   -0.003
``u_output``                 +0.075   -0.004   +0.007   +0.075   -0.004   +0.007
``u_regs``                   +0.205   +0.002   +0.006   +0.014   +0.002   +0.007
``u_regs.u_request_sync``    +0.005   +0.000   +0.001   +0.003   +0.000   +0.001
``u_schedule``               +0.115   -0.002   +0.006   +0.115   -0.002   +0.006
pin register                 +0.015   +0.003   +0.002   +0.015   +0.003   +0.002
ports out ring               +0.034   -0.003   -0.008   +0.034   -0.003   -0.008
ports out scan               +0.077   -0.004   -0.015   +0.077   -0.004   -0.015
ports out sideband           +0.027   -0.005   -0.006   +0.027   -0.005   -0.006
pre add                      +0.078   +0.003   -0.004   +0.078   +0.003   -0.004
product                      +0.048   +0.003   +0.009   +0.000   +0.003   +0.009
reset recovery               +0.095   -0.013   -0.022   +0.119   -0.013   -0.022
ring                         -0.001   -0.003   +0.000   -0.005   -0.003   +0.000
sideband                     -0.020   -0.006   +0.005   -0.020   -0.006   +0.005
sram input                   +0.016   -0.001   +0.000   +0.016   -0.001   +0.000
from pin register            +0.136   +0.001   +0.012   +0.136   +0.001   +0.013
from ports in reset          +0.029        .        .   +0.205        .        .
from ports in ring           +0.054   -0.003   -0.012   +0.054   -0.003   -0.012
from ports in sampler        +0.049   -0.013   -0.017   +0.049   -0.013   -0.017
from ports in scan           +0.055   -0.012   -0.018   +0.055   -0.012   -0.018
from sram read               +0.015   +0.011   +0.024   +0.015   +0.011   +0.024
worst endpoint               +0.078   -0.001   +0.000   +0.205   -0.001   +0.000
==========================  =======  =======  =======  =======  =======  =======

Residuals in ns, cor-g160:

==========================  =======  =======  =======  =======  =======  =======
class                       func     func     func     shift    shift    shift
                            setup    hold     hold     setup    hold     hold
                            slow     fast     slow     slow     fast     slow
==========================  =======  =======  =======  =======  =======  =======
accumulate                   +0.004   +0.000   +0.001   +0.028   +0.000   +0.000
clock gate                   +0.087   +0.002   +0.006   +0.136   +0.002   +0.006
spare flops                  +0.023   +0.013   +0.027   +0.023   +0.013   +0.027
``u_core_reset``             +0.005   -0.000   +0.005   +0.005   -0.000   +0.005
``u_group``                  +0.064   +0.002   +0.006   +0.065   +0.002   +0.006
``u_group.u_lane``           +0.001   +0.011   +0.004   +0.014   +0.011   +0.004
``u_group.u_lane2``          +0.015   -0.001   -0.003   +0.014   -0.001   -0.003
``u_input``                  -0.003   +0.001   +0.005   -0.003   +0.001   +0.005
``u_mixer_east``             +0.014   +0.000   -0.001   +0.013   +0.000   -0.001
``u_mixer_west``             +0.024   +0.010   +0.009   +0.023   +0.010   +0.009
``u_nco``                    -0.014   -0.004   -0.015   +0.028   -0.004   -0.015
``u_output``                 +0.026   +0.003   +0.013   +0.026   +0.003   +0.013
``u_regs``                   +0.105   +0.003   +0.007   +0.007   +0.003   +0.007
``u_regs.u_request_sync``    -0.002   +0.003   +0.008   -0.002   +0.003   +0.008
``u_schedule``               +0.015   +0.004   +0.013   +0.015   +0.004   +0.013
pin register                 +0.028   +0.000   -0.005   +0.028   +0.000   -0.005
ports out ring               +0.031   -0.002   -0.003   +0.031   -0.002   -0.003
ports out scan               +0.025   -0.007   -0.018   +0.025   -0.007   -0.018
ports out sideband           +0.025   -0.000   -0.006   +0.025   -0.000   -0.006
pre add                      -0.015   -0.002   +0.003   -0.016   -0.002   +0.003
product                      -0.052   +0.000   +0.008   +0.019   +0.000   +0.008
reset recovery               +0.066   -0.002   -0.014   +0.087   -0.002   -0.014
ring                         -0.006   -0.001   -0.003   +0.001   -0.001   -0.003
sideband                     -0.018   -0.000   -0.019   -0.018   -0.000   -0.019
sram input                   +0.061   -0.007   +0.013   +0.061   -0.007   +0.013
from pin register            +0.011   +0.006   +0.012   +0.011   +0.006   +0.012
from ports in reset          +0.029        .        .   +0.087        .        .
from ports in ring           +0.031   -0.001   -0.003   +0.031   -0.001   -0.003
from ports in sampler        -0.003   +0.001   +0.005   -0.003   +0.001   +0.005
from ports in scan           +0.028   +0.000   -0.015   +0.028   +0.000   -0.015
from sram read               +0.028   -0.001   -0.003   +0.028   -0.001   -0.003
worst endpoint               -0.032   +0.004   +0.013   +0.087   +0.004   +0.013
==========================  =======  =======  =======  =======  =======  =======

In shift both clocks run at 40 ns, so setup comes near its limit only on
the paths bounded to 7.0 ns. From the reset ports to every reset pin and
clock gate (clock gates, reset recovery, from the reset ports) sign-off's
extraction leaves 1.1 to 1.9 ns, and on the crossings into ``u_regs`` and
the ring's registers 3.1 to 6.2 ns. Every other class has more than 17 ns.

Largest optimistic residual of any class, over the three levels:

======  ======  ======  ==========================  ==========================  ==========================
corner  check   mode    ``bbc``                     ``bbc8``                    grade
======  ======  ======  ==========================  ==========================  ==========================
slow    setup   func    +0.246 ``u_regs``           +0.219 ``u_group``          +0.105 ``u_regs``
fast    hold    func    +0.007 ``u_group``          +0.011 from sram read       +0.013 spare flops
slow    hold    func    +0.021 ``u_group``          +0.024 from sram read       +0.027 spare flops
slow    setup   shift   +0.251 clock gate           +0.219 ``u_group``          +0.136 clock gate
fast    hold    shift   +0.007 ``u_group``          +0.011 from sram read       +0.013 spare flops
slow    hold    shift   +0.021 ``u_group``          +0.024 from sram read       +0.027 spare flops
======  ======  ======  ==========================  ==========================  ==========================

The shift setup row is set by classes with over 17 ns of slack at
``bbc8``. Over the bounded classes alone it is 0.251 ns at ``bbc`` (clock
gates and reset ports), 0.205 ns at ``bbc8`` (the same) and 0.136 ns at the
grade (clock gates).

The spare flops set the largest hold residual at the grade (0.013 ns at
fast and 0.027 ns at slow). Without them the largest at fast is 0.011 ns
(the grade's ``u_group.u_lane`` and ``bbc8``'s SRAM reads) and at slow
0.024 ns (``bbc8``'s SRAM reads).

Cause of the setup residuals
----------------------------

We traced two of ``bbc``'s endpoints with both extractions at slow
(``report_checks`` in the same kind of session): the clock gate
``g_group[2].u_group.g_mouth[1].u_lane.g_result[0].u_gate.u_gate.u_cell``
(residual 0.231 ns) and ``u_regs.select_power[6]`` (0.246 ns). On both
paths most of the difference lies in stages that drive a heavy load at a
slew of 0.6 to 1.4 ns. The five largest:

=================================  ===============  ===============  ===============
stage                              load (pF)        slew (ns)        delay (ns)
                                   flow / sign-off  flow / sign-off  flow / sign-off
=================================  ===============  ===============  ===============
``reset_complement_buf_1_1/X``     0.573 / 0.616    0.914 / 0.983    0.762 / 0.808
``reset_complement_buf_0_9/X``     0.402 / 0.426    1.274 / 1.352    1.204 / 1.267
``_34647_/X``                      0.158 / 0.170    1.000 / 1.076    1.089 / 1.149
``_35917_/Y``                      0.087 / 0.096    0.819 / 0.896    0.728 / 0.788
``_36138_/Y``                      0.067 / 0.073    0.663 / 0.721    0.638 / 0.682
=================================  ===============  ===============  ===============

The first three stages lie on the clock gate's enable path from
``u_core_reset.stage[1]`` through the reset complement tree, and the last
two on the path from ``u_regs.address[0]``. These nets carry 6 to 10% more
capacitance at sign-off, where the flow's scale matches the median net,
and at these slews that costs 0.04 to 0.06 ns a stage. The other classes
were not traced. Hold residuals stay within 0.027 ns.

At the grade the flow's extraction reads setup 0.032 ns below sign-off's
(0.140 against 0.172 ns). The flow read the grade's setup 0.187 ns below
release 2.0's sign-off (Parasitics of the flow against sign-off, section On
release 2.0's layouts). Of that, 0.155 ns is the library change below
(0.327 ns with 0.1.3, 0.172 ns with 0.1.4, both on sign-off's extraction),
and the extraction accounts for the 0.032 ns left.

Library change
--------------

Sign-off's timing of release 2.0's layouts, worst slack in ns, on release
2.0's basis (0.1.3, release runs) and on the new one (0.1.4, cor-sig-bbc
and cor-sig-bbc8). "Session" is the OpenSTA session with sign-off's
extraction (cor-bbc, cor-bbc8). Every timing group of both runs passed
(8 of 8, SIGNOFF PARTIAL because of ``--only``).

======  ======  ======  =======  =======  =======  =======  =======  =======  =======  =======
check   corner  mode    bbc      bbc      bbc      bbc      bbc8     bbc8     bbc8     bbc8
                        0.1.3    0.1.4    move     session  0.1.3    0.1.4    move     session
======  ======  ======  =======  =======  =======  =======  =======  =======  =======  =======
setup   slow    func      0.559    0.391   -0.168    0.391    0.436    0.264   -0.172    0.264
setup   slow    shift     1.129    1.099   -0.030    1.099    1.378    1.357   -0.021    1.357
setup   typ     func      2.684    2.655   -0.029        .    2.481    2.447   -0.034        .
setup   typ     shift     3.466    3.444   -0.022        .    3.672    3.636   -0.037        .
setup   fast    func      3.092    3.066   -0.026        .    2.967    2.943   -0.025        .
setup   fast    shift     4.822    4.802   -0.019        .    4.768    4.735   -0.033        .
hold    slow    func      0.224    0.204   -0.020    0.204    0.130    0.119   -0.011    0.119
hold    slow    shift     0.224    0.204   -0.020    0.204    0.130    0.119   -0.011    0.119
hold    typ     func      0.152    0.136   -0.016        .    0.127    0.118   -0.009        .
hold    typ     shift     0.152    0.136   -0.016        .    0.127    0.118   -0.009        .
hold    fast    func      0.097    0.089   -0.008    0.089    0.085    0.080   -0.005    0.080
hold    fast    shift     0.097    0.089   -0.008    0.089    0.085    0.080   -0.005    0.080
======  ======  ======  =======  =======  =======  =======  =======  =======  =======  =======

The sessions with sign-off's extraction and the platform's 0.1.3 files
(cor-lib) gave release 2.0's sign-off figures within a picosecond (setup
at slow 0.559, 0.436 and 0.327 ns against 0.559348, 0.436448 and 0.327198
at ``bbc``, ``bbc8`` and the grade), so the move below is the library's
alone. Worst slack by
class with sign-off's extraction, in ns, 0.1.4 and the move from 0.1.3:

``bbc``, cor-lib-bbc:

==========================  =======  =======  =======  =======  =======  =======
class                       setup    setup    hold     hold     hold     hold
                            slow     slow     fast     fast     slow     slow
                            0.1.4    move     0.1.4    move     0.1.4    move
==========================  =======  =======  =======  =======  =======  =======
accumulate                    0.868   -0.216    0.095   -0.014    0.379   -0.025
clock gate                    1.133   -0.053    0.356   -0.020    1.044   -0.037
spare flops                   5.216   -0.021    0.120   -0.021    0.375   -0.037
``u_core_reset``              6.139   -0.007    0.178   -0.002    0.515   -0.005
``u_group``                   1.269   -0.138    0.089   -0.015    0.301   -0.023
``u_group.u_lane``            0.844   -0.197    0.096   -0.013    0.273   -0.030
``u_group.u_lane2``           0.739   -0.208    0.119   -0.023    0.395   -0.024
``u_input``                   2.427   -0.071    0.121   -0.016    0.398   -0.024
``u_mixer_east``              1.374   -0.219    0.110   -0.021    0.302   -0.035
``u_mixer_west``              1.355   -0.186    0.097   -0.014    0.347   -0.022
``u_nco``                     0.989   -0.216    0.106   -0.020    0.328   -0.035
``u_output``                  4.845   -0.055    0.108   -0.024    0.322   -0.040
``u_regs``                    1.173   -0.092    0.098   -0.016    0.315   -0.027
``u_regs.u_request_sync``     6.155   -0.013    0.176   -0.003    0.507   -0.005
``u_schedule``                0.601   -0.204    0.121   -0.019    0.379   -0.022
pin register                  1.043   -0.030    0.105   -0.021    0.342   -0.031
ports out ring               20.395   -0.003    0.174   -0.002    0.519   -0.004
ports out scan                2.251   +0.004    0.145   +0.004    0.522   -0.033
ports out sideband            3.188   +0.028    0.122   +0.005    0.531   -0.031
pre add                       0.391   -0.168    0.103   -0.016    0.403   -0.029
product                       0.858   -0.248    0.097   -0.008    0.361   -0.026
reset recovery                2.591   -0.068    0.548   -0.036    1.483   -0.062
ring                          5.932   -0.003    0.094   -0.011    0.349   -0.025
sideband                      0.867   -0.267    0.100   -0.021    0.337   -0.036
sram input                    4.829   -0.029    0.090   -0.006    0.204   -0.020
from pin register             0.835   -0.152    0.106   -0.022    0.329   -0.034
from ports in reset           5.624   -0.007        .        .        .        .
from ports in ring           17.873   -0.103    0.094   -0.011    0.349   -0.025
from ports in sampler         2.427   -0.071    0.213   -0.031    0.448   -0.011
from ports in scan            1.958   -0.070    0.195   -0.031    0.499   -0.013
from sram read                1.043   -0.030    1.588   -0.017    4.511   -0.023
worst endpoint                0.391   -0.168    0.089   -0.008    0.204   -0.020
==========================  =======  =======  =======  =======  =======  =======

``bbc8``, cor-lib-bbc8:

==========================  =======  =======  =======  =======  =======  =======
class                       setup    setup    hold     hold     hold     hold
                            slow     slow     fast     fast     slow     slow
                            0.1.4    move     0.1.4    move     0.1.4    move
==========================  =======  =======  =======  =======  =======  =======
accumulate                    0.689   -0.234    0.091   -0.011    0.288   -0.021
clock gate                    0.784   -0.101    0.328   -0.022    1.008   -0.032
spare flops                   5.203   -0.032    0.120   -0.019    0.354   -0.038
``u_core_reset``              5.505   -0.008    0.173   -0.002    0.495   -0.005
``u_group``                   0.976   -0.093    0.106   -0.010    0.274   -0.030
``u_group.u_lane``            1.044   -0.186    0.094   -0.015    0.312   -0.024
``u_group.u_lane2``           1.184   -0.097    0.104   -0.015    0.360   -0.026
``u_input``                   2.056   -0.038    0.151   -0.009    0.458   -0.017
``u_mixer_east``              0.988   -0.209    0.116   -0.012    0.413   -0.021
``u_mixer_west``              0.941   -0.245    0.096   -0.014    0.340   -0.024
``u_nco``                     0.809   -0.173    0.103   -0.017    0.353   -0.034
``u_output``                  3.491   -0.086    0.114   -0.014    0.377   -0.034
``u_regs``                    1.440   -0.079    0.111   -0.018    0.354   -0.024
``u_regs.u_request_sync``     6.103   -0.010    0.175   -0.002    0.503   -0.005
``u_schedule``                1.066   -0.161    0.119   -0.010    0.289   -0.037
pin register                  0.740   -0.026    0.106   -0.019    0.347   -0.032
ports out ring               20.607   -0.000    0.179   -0.001    0.541   -0.002
ports out scan                2.239   -0.006    0.190   -0.009    0.664   +0.005
ports out sideband            3.136   -0.006    0.189   -0.009    0.620   -0.000
pre add                       0.264   -0.172    0.108   -0.016    0.297   -0.031
product                       0.532   -0.233    0.099   -0.016    0.316   -0.028
reset recovery                2.289   -0.074    0.624   -0.043    1.557   -0.071
ring                          5.965   -0.008    0.132   -0.014    0.429   -0.017
sideband                      0.663   -0.320    0.101   -0.018    0.303   -0.036
sram input                    4.653   -0.027    0.080   -0.005    0.119   -0.010
from pin register             0.504   -0.161    0.107   -0.020    0.359   -0.030
from ports in reset           5.567   -0.008        .        .        .        .
from ports in ring           18.132   -0.095    0.132   -0.014    0.466   -0.028
from ports in sampler         2.056   -0.038    0.167   -0.019    0.512   -0.049
from ports in scan            1.673   -0.037    0.144   -0.015    0.384   -0.043
from sram read                0.740   -0.026    1.575   -0.014    4.470   -0.021
worst endpoint                0.264   -0.172    0.080   -0.005    0.119   -0.010
==========================  =======  =======  =======  =======  =======  =======

The grade, cor-lib-g160:

==========================  =======  =======  =======  =======  =======  =======
class                       setup    setup    hold     hold     hold     hold
                            slow     slow     fast     fast     slow     slow
                            0.1.4    move     0.1.4    move     0.1.4    move
==========================  =======  =======  =======  =======  =======  =======
accumulate                    0.307   -0.259    0.103   -0.018    0.351   -0.032
clock gate                    0.493   -0.136    0.367   -0.021    1.067   -0.033
spare flops                   4.284   -0.060    0.055   -0.034    0.341   -0.049
``u_core_reset``              4.944   -0.046    0.183   -0.003    0.499   -0.038
``u_group``                   0.741   -0.146    0.067   -0.028    0.258   -0.042
``u_group.u_lane``            0.359   -0.259    0.049   -0.037    0.276   -0.044
``u_group.u_lane2``           0.386   -0.231    0.112   -0.021    0.374   -0.033
``u_input``                   1.606   -0.051    0.085   -0.035    0.224   -0.051
``u_mixer_east``              0.418   -0.228    0.063   -0.036    0.317   -0.039
``u_mixer_west``              0.436   -0.273    0.048   -0.032    0.345   -0.050
``u_nco``                     0.454   -0.203    0.075   -0.031    0.237   -0.059
``u_output``                  4.018   -0.058    0.115   -0.024    0.384   -0.056
``u_regs``                    1.136   -0.133    0.072   -0.033    0.312   -0.034
``u_regs.u_request_sync``     5.187   -0.013    0.175   -0.007    0.505   -0.017
``u_schedule``                0.658   -0.261    0.068   -0.019    0.231   -0.029
pin register                  0.292   -0.035    0.066   -0.032    0.292   -0.043
ports out ring               20.428   -0.005    0.182   -0.000    0.530   -0.001
ports out scan                1.763   -0.032    0.228   +0.000    0.685   -0.000
ports out sideband            2.080   -0.002    0.136   +0.002    0.532   +0.001
pre add                       0.172   -0.229    0.104   -0.030    0.348   -0.042
product                       0.193   -0.262    0.116   -0.020    0.350   -0.036
reset recovery                2.005   -0.104    0.470   -0.056    1.419   -0.104
ring                          4.961   -0.010    0.092   -0.012    0.361   -0.019
sideband                      0.179   -0.289    0.056   -0.023    0.286   -0.051
sram input                    3.243   -0.066    0.059   -0.016    0.100   -0.023
from pin register             0.402   -0.151    0.080   -0.031    0.287   -0.047
from ports in reset           4.654   -0.007        .        .        .        .
from ports in ring           18.738   -0.089    0.092   -0.012    0.361   -0.019
from ports in sampler         1.606   -0.051    0.085   -0.035    0.224   -0.051
from ports in scan            1.138   -0.060    0.063   -0.036    0.237   -0.059
from sram read                0.292   -0.035    1.522   -0.026    4.365   -0.036
worst endpoint                0.172   -0.155    0.048   -0.027    0.100   -0.023
==========================  =======  =======  =======  =======  =======  =======

- Setup at slow moves by 0.17 ns at the worst endpoint of ``bbc`` and
  ``bbc8`` and 0.155 ns at the grade, and by 0.02 to 0.04 ns at typical
  and fast. The datapath classes move most (sideband, product,
  accumulate, mixers and NCOs by 0.19 to 0.27 ns at ``bbc``, sideband
  0.32 ns at ``bbc8``). The SRAM reads move by 0.035 ns or less.
- Hold moves less. The worst endpoint moves by 0.005 to 0.027 ns at fast
  and 0.010 to 0.023 ns at slow, and reset removal by up to 0.056 ns at
  fast and 0.104 ns at slow (the grade).
- We did not split the move between the delay tables and the input
  capacitance ranges that 0.1.4 adds, nor trace why slow moves several
  times more than typical and fast.

Checks of the scripts
---------------------

Each script was seen to fail on a bad input:

- ``fit_parasitics.py`` on a copy of ``bbc``'s DEF with every ``USE CLOCK``
  removed (``no clock nets compared``) and on a missing fast SPEF;
- ``class_residual.tcl`` on a missing SPEF, on an unknown corner, and on a
  copy of sign-off's slow SPEF without the ``clk_core`` net (``loaded nets
  without parasitics ... clk_core``);
- ``class_residual.sh`` on a folder without sign-off's SPEF;
- ``class_residual.py`` on the cases in ``tests/cases/correlation``: a
  report without its hold section and a missing folder fail, and the good
  case gives the residuals listed in ``expected.txt``.

Not compared
------------

- The layouts are release 2.0's. The routed margins are set from the
  largest optimistic residual on a layout built with the chosen library,
  so these figures must be read again on the release 2.1 layouts with the
  same commands.
- Setup at fast and the typical corner were not compared by class, and
  neither was the total negative slack.
- The grade's sign-off was not run on the new basis here.
- The stage-by-stage trace covers two endpoints at ``bbc``. The other
  levels' large setup residuals (``bbc8``'s ``u_group`` 0.219 ns, clock
  gates 0.206 ns, ``u_regs`` 0.205 ns) were not traced.
