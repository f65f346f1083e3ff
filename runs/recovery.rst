Area and power recovery: inventory and budget
=============================================

Release 1.1 signs off both macros at more than twice the planned size. This
record splits release 1.1's placed area and workload power by unit, by
purpose and by kind, and budgets the changes of release 1.2 against the
targets: placed standard-cell area (the sign-off figure ``cell_area_um2``) at
least 10% and workload power (``power_mw``) at least 5% below release 1.1 of
the same level.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1 area
     - target
     - release 1.1 power
     - target
   * - ``bbc``
     - 1,181,178 um2
     - 1,063,060 um2
     - 117.7 mW
     - 111.8 mW
   * - ``bbc8``
     - 1,543,907 um2
     - 1,389,519 um2
     - 151.2 mW
     - 143.6 mW

Sources
-------

- Final netlists: release-3 (``bbc``) and bbc8-release-1 (``bbc8``), whose
  layouts are byte for byte those of release-1 and bbc8-5.
- Instance power: the power tables of the sign-off runs signoff-2 (``bbc``)
  and bbc8-sig2 (``bbc8``) on those layouts, typical corner with the
  activity of the locked workload run. The SRAM power rests on the kit's
  typical Liberty model, so every power figure here is an estimate.
- Synthesized area by unit: the counting runs, synthesis of the same RTL
  with the unit borders kept (``UNIT_COUNTS=1``).

``scripts/inventory.py`` classifies every cell of a netlist: registers by
the RTL name of what they hold, hold multiplexers (an ``a22oi`` and
``inv`` pair or a ``mux2`` between a register's Q and its D), clock gates,
and the cells that the layout adds, by the names that the flow gives them.
The area sums equal ``cell_area_um2`` of both sign-off runs, and the power
sums their ``power_mw``.

Inventory
---------

By purpose, on the final netlists (scan flip-flops of 63.5 um2 each):

.. list-table::
   :header-rows: 1

   * - purpose
     - ``bbc`` um2
     - ``bbc`` mW
     - ``bbc8`` um2
     - ``bbc8`` mW
   * - logic (arithmetic, selects, control)
     - 324,086
     - 10.29
     - 423,287
     - 12.69
   * - hold multiplexers in front of registers
     - 75,826
     - 0.76
     - 97,346
     - 0.93
   * - registers: power sums, snapshots and servo state
     - 148,600
     - 7.54
     - 198,132
     - 10.00
   * - registers: sideband pipeline and flags
     - 66,394
     - 6.48
     - 82,826
     - 7.75
   * - registers: lane pipeline and accumulators
     - 119,126
     - 13.37
     - 158,954
     - 17.83
   * - registers: lane results and engine outputs
     - 60,980
     - 5.05
     - 81,294
     - 6.71
   * - registers: SRAM pin, write, mouth and crossing
     - 128,118
     - 13.02
     - 170,822
     - 17.37
   * - registers: configuration, ring and read path
     - 61,769
     - 4.02
     - 72,389
     - 4.75
   * - registers: mixers, NCO phases, schedule, ports, lane control
     - 65,416
     - 6.13
     - 84,309
     - 7.57
   * - register copies
     - 16,605
     - 2.47
     - 21,956
     - 3.34
   * - design-rule and setup repair buffers
     - 60,704
     - 5.60
     - 61,387
     - 7.27
   * - clock tree and channel gates
     - 31,875
     - 20.96
     - 39,688
     - 26.78
   * - reset tree
     - 0
     - 0
     - 22,161
     - 0
   * - hold repair
     - 12,768
     - 0.53
     - 17,491
     - 0.71
   * - ties and antenna diodes
     - 8,909
     - 0
     - 11,864
     - 0
   * - SRAM macros (not in the area figure)
     - 302,935
     - 21.49
     - 403,913
     - 27.51
   * - total of standard cells
     - 1,181,178
     - 117.71
     - 1,543,907
     - 151.20

Scan adds 14.5 um2 to each of the 10,497 and 13,702 registers (152,366 and
198,887 um2). Synthesis gives 933,650 and 1,218,190 um2 of standard cells,
so the layout adds 247,528 um2 (``bbc``) and 325,717 um2 (``bbc8``), of which
scan is about 60%.

Power by kind, from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - kind
     - ``bbc`` mW
     - ``bbc8`` mW
   * - clock network
     - 20.96
     - 26.78
   * - registers (clock pins and internal)
     - 58.08
     - 75.31
   * - logic
     - 17.18
     - 21.60
   * - SRAMs
     - 21.49
     - 27.51
   * - total
     - 117.71
     - 151.20

Half the power is in the registers, and most of it in their clock pins: a
flip-flop on the free clock draws about 6 uW at the workload whatever its
data (a power snapshot, which loads once a second, 5.7 uW), and one on a
channel clock about 1.5 uW. By unit, synthesized standard cells at eight
channels (counting run): the four filter groups 631,300 um2 (without the
SRAMs), the two sideband units 365,200 um2, the register file 69,300 um2,
the mixers 74,500 um2, the NCOs 46,800 um2 and the schedule 11,900 um2.

Of the 13,357 registers of ``bbc8``, 9,857 have a load enable (4,151 in the
sideband units, 3,712 in the filter groups, 565 in the register file, 528 in
the NCOs, 514 in the mixers and 249 in the schedule). 5,263 of them carry a
separate hold multiplexer, and the others have the hold merged into the
logic in front of them.

Not sources
~~~~~~~~~~~

- The SRAM enables are exact: each macro is enabled in the 27 cycles of a
  frame that read or write it.
- The sideband servo and sum registers and the NCO phases already run on
  their channel's gated clock, three cycles a frame.
- The SRAM pin and write registers and the mouth and crossing registers are
  budgeted at zero: lanes 0 and 1 stand at the channel mouths about 400 um
  from the pins, and ``x_select`` to the pre-add was the worst path at
  placement. None of them is removed, so no placed trial and no new schedule
  table are needed.
- The reset tree's leaves of 6 are set by the Liberty fanout limit of 8 with
  room for the register copies.
- Sharing the sideband arithmetic over the frame: the budget below reaches
  both targets without it, and the review's estimate for it at eight
  channels (about 70,000 um2) came with a new engine that switches in every
  slot.

Trial synthesis
---------------

Each candidate was synthesized alone on release 1.1's RTL at eight
channels, with the flow's synthesis settings (22 s a run):

.. list-table::
   :header-rows: 1

   * - trial
     - registers
     - area with SRAMs
     - change
   * - release 1.1
     - 13,357
     - 1,622,103 um2
     -
   * - sideband ``value`` and ``s3_square`` taken from the engine registers
     - 12,845
     - 1,597,862 um2
     - -24,241 um2
   * - bank clock gates outside the sideband units
     - 13,357
     - 1,527,489 um2
     - -94,614 um2
   * - bank clock gates in the sideband units (cells that feed one unit's
       registers, counted on the netlist)
     - 13,357
     - 183,922 to 154,146 um2 a unit
     - -59,552 um2
   * - registers free to merge (no keep policy)
     - 12,850
     - 1,581,429 um2
     - -40,674 um2
   * - synthesis effort high
     - 13,357
     - 1,606,058 um2
     - -16,045 um2

The last two were not taken. Free registers would leave the sign-off
command's RTL comparison unable to pair about 500 registers, and the high
effort closed the layout estimate with 0.001 ns to spare instead of 0.18 ns.

Budget
------

.. list-table::
   :header-rows: 1

   * - change
     - ``bbc8`` area
     - ``bbc`` area
     - power
     - timing cost
     - why the outputs stay the same
   * - bank clock gates in place of hold multiplexers, in every bank of 8
       bits or more that loads in few cycles
     - -154,000 um2
     - -115,000 um2
     - -12 to -18 mW (``bbc8``), -9 to -14 mW (``bbc``)
     - each enable reaches a gate that sees the clock earlier than its
       registers; one more level in the clock tree
     - each bank loads in exactly the cycles of its old enable, with the
       same value; the gate is open in reset and in scan shift
   * - sideband ``value`` and ``s3_square`` removed
     - -31,700 um2 (512 registers with scan)
     - -23,800 um2 (384)
     - -2.5 mW, -1.9 mW
     - the sum, compare and square follow the engine registers in the
       cycles that read the removed registers
     - the engine registers hold the sample for the whole frame, so the
       same values reach the quantizer, servo and sums in the same cycles
   * - layout: register copies from the new placed timing, hold by margin
     - 0
     - 0
     - 0
     - none
     - no logic change
   * - total
     - -185,700 um2 (-12.0%)
     - -138,800 um2 (-11.8%)
     - -14.5 to -20.5 mW (-10 to -14%)
     -
     -

The gate figures are the two gate trials above; the sideband's 14.5 um2
of scan per removed register is added to its synthesis figure. The ``bbc``
figures scale the ``bbc8`` ones by channel count for the units that scale
(three of four groups and sideband channels). The power figures
take 5 uW for each register that a gate stops in 31 of 32 cycles or more,
and nothing for the accumulators, which load in most cycles. Both
targets are reached with the register copies, hold cells and repair
buffers of release 1.1 unchanged; a smaller layout is a margin.

Result
------

Release 1.2 against release 1.1 of each level. The 1.2 figures come from
the sign-off runs with the record written (``signoff run signoff/LEVEL.toml
--record`` on r12-bbc-5 and r12-bbc8-8), which the release runs repeat; the
1.1 figures from release-3 and bbc8-release-1. Power is the typical-corner
estimate on the workload run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bbc`` 1.1
     - ``bbc`` 1.2
     - ``bbc8`` 1.1
     - ``bbc8`` 1.2
   * - synthesized cells
     - 56,264
     - 43,604
     - 73,478
     - 56,692
   * - registers
     - 10,232
     - 9,852
     - 13,357
     - 12,845
   * - synthesized standard cells
     - 933,650 um2
     - 804,743 um2
     - 1,218,190 um2
     - 1,050,481 um2
   * - placed standard cells (goal)
     - 1,181,178 um2
     - 1,047,662 um2 (-11.3%, goal 1,063,060)
     - 1,543,907 um2
     - 1,370,164 um2 (-11.3%, goal 1,389,519)
   * - die
     - 2,365,303 um2
     - 2,123,109 um2 (-10.2%)
     - 3,089,805 um2
     - 2,781,475 um2 (-10.0%)
   * - power on the workload (goal)
     - 117.71 mW
     - 85.28 mW (-27.5%, goal 111.8)
     - 151.20 mW
     - 107.64 mW (-28.8%, goal 143.6)
   * - of which clock network
     - 20.96 mW
     - 13.06 mW
     - 26.78 mW
     - 16.48 mW
   * - of which registers
     - 58.08 mW
     - 35.84 mW
     - 75.31 mW
     - 45.67 mW
   * - of which logic
     - 17.18 mW
     - 14.86 mW
     - 21.60 mW
     - 17.93 mW
   * - of which SRAMs
     - 21.49 mW
     - 21.53 mW
     - 27.51 mW
     - 27.56 mW

By purpose, on the final netlists of release 1.2 (``scripts/inventory.py``
with the power tables of the two sign-off runs):

.. list-table::
   :header-rows: 1

   * - purpose
     - ``bbc`` um2
     - ``bbc`` mW
     - ``bbc8`` um2
     - ``bbc8`` mW
   * - logic (arithmetic, selects, control)
     - 300,953
     - 10.40
     - 388,844
     - 11.97
   * - hold multiplexers in front of registers
     - 2,821
     - 0.03
     - 2,957
     - 0.01
   * - registers: power sums, snapshots and servo state
     - 148,599
     - 0.24
     - 198,136
     - 0.31
   * - registers: sideband pipeline and flags
     - 41,996
     - 2.95
     - 50,379
     - 2.90
   * - registers: lane pipeline and accumulators
     - 119,181
     - 11.74
     - 158,831
     - 15.47
   * - registers: lane results and engine outputs
     - 60,987
     - 2.07
     - 81,296
     - 2.70
   * - registers: SRAM pin, write, mouth and crossing
     - 128,106
     - 10.64
     - 170,840
     - 14.36
   * - registers: configuration, ring and read path
     - 61,726
     - 2.01
     - 72,385
     - 2.05
   * - registers: mixers, NCO phases, schedule, ports, lane control
     - 65,442
     - 5.04
     - 84,335
     - 6.21
   * - register copies
     - 8,152
     - 1.15
     - 12,271
     - 1.67
   * - design-rule and setup repair buffers
     - 32,327
     - 3.76
     - 45,453
     - 5.05
   * - clock tree and clock gates
     - 42,052
     - 13.06
     - 55,907
     - 16.48
   * - reset tree
     - 16,206
     - 0
     - 21,285
     - 0
   * - hold repair
     - 17,912
     - 0.68
     - 25,657
     - 0.90
   * - ties and antenna diodes
     - 1,201
     - 0
     - 1,588
     - 0

Against the budget: the RTL changes saved 128,907 um2 of synthesized
standard cells at six channels and 167,709 um2 at eight, close to the
budget's 138,800 and 185,700 um2 of placed cells. In the layout the
clock tree grew by 10,000 and 16,000 um2 and the reset tree came to
``bbc`` (16,206 um2), which the shared tie cells (10,300 um2 at eight
channels), the fewer copies and repair buffers made up for. The power
sums and snapshots, which load once a frame or once a second, went from
7.5 and 10.0 mW to 0.24 and 0.31 mW, and the clock network lost 38%.
The SRAMs' power did not move, as the inventory expected.
