Flow checks on bad inputs
=========================

The flow through global placement must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro and an unconnected supply,
and the floorplan check must stop on a placed design that breaks the
floorplan. We showed each of them failing once on the full RTL (flow at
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
