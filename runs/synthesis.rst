Synthesis cell count
====================

The first full synthesis of the RTL gave 74,615 cells and 1,587,014 um2,
of which 403,913 um2 are the eight SRAMs, at the slow corner with every
register kept. The outline in the plan (section Floorplan) was fixed from
these figures. The RTL changed in the following hour, and the synthesis of
the RTL at commit ef06438 gave 76,023 cells, 12,835 of them registers, and
1,615,582 um2, which puts the starting utilization of the fixed outline at
54.9%.

The count by unit comes from a counting run of the same RTL that keeps the
unit borders and still optimises across them (``UNIT_COUNTS=1`` with the
synthesis script), so its total is 4.8% above the flat netlist. Each row is
the sum over the unit's instances.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - registers
     - area (um2)
     - plan estimate (cells)
   * - ``bbc_filter_group`` with its lanes and SRAM wrappers
     - 4
     - 42,788
     - 6,532
     - 1,063,165 (SRAMs 403,913)
     - 18,400
   * - ``bbc_sideband``
     - 2
     - 22,659
     - 3,881
     - 358,927
     - 7,400
   * - ``bbc_mixer``
     - 2
     - 4,788
     - 779
     - 74,351
     - 4,500 with the NCOs
   * - ``bbc_nco``
     - 8
     - 3,176
     - 536
     - 49,775
     -
   * - ``bbc_regs``
     - 1
     - 4,386
     - 707
     - 69,479
     - 2,500 with the ring node
   * - ``bbc_ring``
     - 1
     - 606
     - 176
     - 13,060
     -
   * - ``bbc_schedule``
     - 1
     - 691
     - 138
     - 11,626
     - 600
   * - ``bbc_input``
     - 1
     - 66
     - 48
     - 2,507
     - 300
   * - ``bbc_output``
     - 1
     - 111
     - 34
     - 2,296
     - 200
   * - clock gates, reset synchronizers, top
     - 
     - 379
     - 4
     - 3,208
     -
   * - total
     -
     - 79,650
     - 12,835
     - 1,648,395
     - 33,900

The design comes out at 2.3 times the planned cell count. Most of the excess
is in the filter groups (2.3 times) and the sideband units (3.1 times), and
the register count is 1.8 times the planned 7,000. The flat netlist stays
within the sign-off's allowance of 1.5 times the specification's 66,000
cells, but the channels and side regions were sized for the planned logic.
The core grew with the outline instead, and the local density of the
channels is the figure to watch at placement.

The synthesis also warns that the test-mode selection in front of the reset
synchronizers' outputs is built of gates (a choice before the clear pins of
the flops), which can glitch when its select and an input change together.
