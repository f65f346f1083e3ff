Synthesis cell count
====================

The first full synthesis of the RTL, at eight channels, gave 74,615 cells
and 1,587,014 um2 with every register kept. After the RTL's timing round
(registered lane crossings, split NCO and power-sum adds, registered engine
outputs) the flat synthesis at eight channels gave 74,174 cells and
1,615,899 um2, and 73,486 cells with the tighter synthesis clock described
below. The specification plans eight channels and about 33,000 cells, and
accepts six to eight channels once trial synthesis gives the area. The same
RTL at six channels gives 56,270 cells, 10,236 of them registers, and
1,236,585 um2 of which 302,935 um2 are the six SRAMs. Six is the count in
the accepted range that comes nearest the planned size. The limits' size
check allows 1.5 times their 66,000 cells, so it would have passed either
count. The macro therefore has six channels: three filter groups, six SRAMs and
six channel clock gates. The outline in the
plan (section Floorplan) was fixed from this six-channel synthesis.

Count by unit
-------------

The count by unit comes from counting runs of the same RTL that keep the
unit borders and still optimise across them (``UNIT_COUNTS=1`` with
``CHANNELS=6`` or ``CHANNELS=8`` for the synthesis script), so their totals
are 0.8% above the flat netlists. Each row is the sum over the unit's
instances. Areas include the SRAMs in the filter groups.

.. list-table::
   :header-rows: 1

   * - unit
     - instances at 6, 8
     - cells at 6
     - registers at 6
     - area at 6 (um2)
     - cells at 8
     - registers at 8
     - area at 8 (um2)
   * - ``bbc_filter_group`` with its lanes and SRAM wrappers
     - 3, 4
     - 28,300
     - 5,073
     - 772,366
     - 39,264
     - 6,764
     - 1,036,981
   * - ``bbc_sideband``
     - 2, 2
     - 16,233
     - 3,153
     - 274,499
     - 21,638
     - 4,191
     - 365,213
   * - ``bbc_mixer``
     - 2, 2
     - 4,377
     - 607
     - 64,430
     - 4,911
     - 751
     - 74,500
   * - ``bbc_nco``
     - 6, 8
     - 2,096
     - 408
     - 35,092
     - 2,733
     - 544
     - 46,726
   * - ``bbc_regs``
     - 1, 1
     - 3,584
     - 601
     - 57,739
     - 4,381
     - 705
     - 69,346
   * - ``bbc_ring``
     - 1, 1
     - 613
     - 172
     - 12,989
     - 620
     - 172
     - 13,086
   * - ``bbc_schedule``
     - 1, 1
     - 716
     - 138
     - 11,758
     - 725
     - 138
     - 11,853
   * - ``bbc_input``
     - 1, 1
     - 63
     - 48
     - 2,504
     - 65
     - 48
     - 2,504
   * - ``bbc_output``
     - 1, 1
     - 85
     - 26
     - 1,763
     - 113
     - 34
     - 2,312
   * - clock gates, reset synchronizers, top
     -
     - 636
     - 6
     - 5,746
     - 370
     - 6
     - 3,215
   * - total
     -
     - 56,707
     - 10,232
     - 1,239,082
     - 74,827
     - 13,353
     - 1,625,983

The filter groups and the sideband units hold 80% of the cells at either
count, and they scale with the channels. A counting run builds identical
units once and places them several times (the filter groups at eight
channels, the SRAM wrappers at both counts). The rows are summed with that
multiplicity, and they come to 4 cells (six channels) and 7 cells (eight
channels) less than the totals of the runs.

Synthesis clock
---------------

Synthesis builds every adder only as fast as its own wire estimate needs,
so each arithmetic stage would end slightly negative once placed wires
replace the estimate. The synthesis step therefore reads its own
constraints, the functional SDC with 0.714 ns (10% of the core period) of
extra setup uncertainty on ``clk_core``. Placement, repair and sign-off
read the functional SDC alone.

Both were compared on the eight-channel RTL at commit e7268a9, through
global placement and the setup repair, with ideal clocks and wires
estimated from the placement.

.. list-table::
   :header-rows: 1

   * - synthesis clock
     - cells
     - area (um2)
     - WNS after placement (ns)
     - WNS after setup repair (ns)
   * - 7.142 ns (sign-off period)
     - 74,174
     - 1,615,899
     - +0.100
     - +0.728
   * - 6.428 ns equivalent (extra 0.714 ns uncertainty)
     - 73,486
     - 1,622,103
     - +0.153
     - +0.701

The tighter clock gained 53 ps after placement and nothing after the
repair. The worst placed path of the run with the tighter clock was not an
adder but a chain of inverters from the design-rule repair that drives the
operand selects of lane 2 (an inverter of the first size with 94 fF, 1.0 ns
of slew after it), which the setup repair then mended. The timing round had already taken the
arithmetic off the critical paths, so the margin has little left to do. It
stays, because it costs 0.4% of area and leaves room for the longer wires
of the routed layout.
