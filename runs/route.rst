First routing
=============

The first routed run of the six-channel design (commit 2a63fe0 RTL, the
outline of 317 rows by 3,988 sites) kept the eight-channel floorplan's
120 um channels, 4.8 um side keep-outs and the global router's reserves of
65% on Metal2, 50% on Metal3 and 15% on Metal4 and Metal5. Global routing
ended with 3,002 overflowing tracks:

.. code-block:: text

   Metal2          183598         66495           36.22%             0 /  2 / 55
   Metal3          319754        157190           49.16%             5 /  0 / 2199
   Metal4          525357        134751           25.65%             0 /  1 / 13
   Metal5          570545        195562           34.28%             3 /  0 / 735
   Tightest area (518.4, 547.2) (547.2, 576.0) um: 110% of what detailed routing can fill

The congestion report put every edge over capacity at the west edge of the
SRAM column (x = 511 to 554 um), at the mouths of the three channels and
mostly horizontal. The nets there were the channel's own: operand
registers at the pins (``pin01_b``, ``pin2_b``), write data and lane
results leaving for lane 0 in the west region. The detailed router still
finished with no violations, but that was not taken as a reason to keep a
global route with overflow.

Fix
---

One thing changed at a time, and each was judged at global routing, on the
placement of the run before it.

.. list-table::
   :header-rows: 1

   * - change
     - overflow (tracks)
   * - first run, as above
     - 3,002
   * - reserves of 50% on Metal2 and 30% on Metal3
     - 505
   * - channels of 150 um (full run)
     - 32
   * - reserves of 50%, 25%, 10% and 10%
     - 3
   * - reserves of 30%, 25%, 10% and 10%
     - 0
   * - the same reserves in a full run from the floorplan
     - 5
   * - side keep-outs of 10.08 um (full run)
     - 0

The reserves also steer the placer, so the zero of the fifth row did not
survive a full run. The five overflowing edges that were left sat at the
corners where the channels' pin edges meet the column's west side, and the
wider side keep-out cleared them. The taller core of three groups leaves
room for the wider channels: 179 um of rows remain below and above the
column. The plan (section Floorplan) carries the new numbers.
