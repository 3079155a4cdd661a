.. ==========================================================================
.. r011_rows.rst  Cell rows cut round the macros by the floorplan
.. ==========================================================================

====================================
r011 Rows cut round the macros
====================================

1 Result
========

Run r011 is r009 with the cell rows cut round the macros by the
floorplan itself (commit 8a1fd0e), and without the hold repair at global
route that r010 tried. It was built from synthesis to GDS by ``make gds``
alone. The row that the flow's own row cutting had kept under the frame
buffer u_fb0 is gone, and LVS passes.

.. image:: r011_route.png
   :width: 480

2 Figures
=========

The figures below are sign-off's, from a run of the layout, timing and deck
checks alone (``--only drc,lvs,routing,placement,antenna,slack,electrical,clocks``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - r009
     - r011
   * - rows under a macro
     - 1 (ROW_1 under u_fb0)
     - 0
   * - LVS faults at the macros' edge
     - 1,086
     - 0 (every item passes)
   * - detailed-route violations
     - 0
     - 0
   * - setup WNS, func, slow
     - -3.361 ns, 394 endpoints
     - -3.084 ns, 421 endpoints
   * - hold WNS, slow and fast
     - -0.867 ns, -0.265 ns
     - -0.729 ns, -0.290 ns
   * - slew pins over the limit, slow
     - 751
     - 789
   * - core utilisation after routing
     - 56.0%
     - 56.0%

3 Not checked
=============

Only the checks named above ran on r011; bench, equivalence, crossings,
gate-level simulation, power and IR drop were judged on r009, whose
netlist differs from r011's in placement and repair only.
