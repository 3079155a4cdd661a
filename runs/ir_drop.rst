.. ==========================================================================
.. ir_drop.rst  Static IR drop of the core rails
.. ==========================================================================

=================================
Static IR drop of the core rails
=================================

1 Result
========

The static IR drop of release 1.0.1 (run r019, commit 5ce948e, the
database of r018 rebuilt) at 1.25 times full-load power is 8.03 mV (0.67%
of VDD) on VDD and 4.29 mV (0.36%) on VSS, against the specification's 2% a
rail. The figures come from ``make ir-drop`` (``checks/ir_drop.tcl``) in
the chain of ``make signoff``, which solves the grid with OpenROAD's
``analyze_power_grid``, fed at the bond pads of the five VDD and five VSS
core pads. Sign-off's own ``ir`` check, with its own feed points and
power, passed on the same database with 0.32% (3.85 mV).

2 Basis
=======

The solution rests on the items listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Source
   * - layout
     - run r019, ``6_final.odb``, with the grid of ``flow/pdn.tcl``
   * - current
     - each instance's power in the workload run's window at the typical
       corner on extracted wires, as written by ``make power``
       (``workload_instances.tsv``, run record "Power of the full-load,
       idle and partial runs"), divided by 1.20 V.
       Cells and macros draw 45.403 mW, and the solver is given 1.25
       times that, 56.754 mW
   * - pads
     - left out, since their power is the 3.3 V output drive on IOVDD; the
       pad Liberty puts their share on VDD under 0.3 mW, which would add
       under 0.1 mV (review row DR-32)
   * - sources
     - a 70 um square on each supply pad's bond pad, on TopMetal2, at
       1.20 V for VDD and 0 V for VSS
   * - resistance
     - the kit's sheet and via resistances from the technology LEF held in
       the database, listed below
   * - I/O ring
     - the supply pins of the pad cells, which abut round the ring and
       carry each rail from the supply pads to the core ring's connections

The resistances of the layers that the grid uses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Sheet (ohm per square)
     - Via below (ohm per cut)
   * - TopMetal2
     - 0.0145
     - 2.2 (TopVia2)
   * - TopMetal1
     - 0.021
     - 4.0 (TopVia1)
   * - Metal2 to Metal5
     - 0.103
     - 20 (Via1 to Via4)
   * - Metal1
     - 0.135
     - 22 (Cont)

The grid is resistive, so the drop is in proportion to the current. The
check solves at 1.25 times full load and gives the full-load figure as
that drop divided by 1.25. Its bad input, 40 times full load, gave 287 mV
on VDD, 32 times the 8.95 mV, as it must.

The supply pads and the bond-pad centres that fed the solution are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Pads
     - Bond-pad centres (um)
   * - VDD
     - ``u_pad_west_vdd0``, ``u_pad_south_vdd0``, ``u_pad_east_vdd0``,
       ``u_pad_north_vdd1``, ``u_pad_north_vdd0``
     - (105.0, 1411.0), (1594.0, 105.0), (2357.0, 1495.0),
       (1635.0, 2561.0), (551.0, 2561.0)
   * - VSS
     - ``u_pad_west_vss0``, ``u_pad_south_vss0``, ``u_pad_east_vss0``,
       ``u_pad_north_vss1``, ``u_pad_north_vss0``
     - (105.0, 1237.0), (1010.0, 105.0), (2357.0, 1171.0),
       (1906.0, 2561.0), (822.0, 2561.0)

3 Figures
=========

The worst drop of each rail is listed below. The worst node of both rails
is a cell's supply pin on Metal1.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Full load (mV)
     - Full load (% of VDD)
     - 1.25 x (mV)
     - 1.25 x (% of VDD)
   * - VDD
     - 7.16
     - 0.60%
     - 8.95
     - 0.75% (limit 2%)
   * - VSS
     - 4.42
     - 0.37%
     - 5.53
     - 0.46% (limit 2%)

The solver's own lines for VDD were:

.. code-block:: text

   Total power      : 5.51e-02 W
   Supply voltage   : 1.20e+00 V
   Average IR drop  : 3.19e-03 V
   Worstcase IR drop: 8.95e-03 V
   Percentage drop  : 0.75 %

The drop map below shows the drop at every cell and macro supply pin on
Metal1, VDD on the left and VSS on the right, in 6 um squares. Each map
runs from no drop (blue) to its own worst drop (red, 8.95 mV and 5.53 mV
at 1.25 times full load). Grey squares hold no supply pin, such as the
macros and the pad ring.

.. image:: r011_ir_drop.png
   :width: 640

The worst VDD node lies in the south band at (1680, 420) um, beside the
tree buffers of the sequencer's clock. The worst VSS node lies at the west
edge of the east column at (1254, 1369) um, beside those of the
working-store port block. Both are small clusters round clock buffers:
fewer than 130 of the 266,700 supply pins of each rail see more than two
thirds of the worst drop.

4 Observations
==============

The core ring is joined to the pad cells' supply pins by short TopMetal2
straps on the west and east sides only, one at each pad there. On the
south and north sides, where three of the five VDD pads and three of the
five VSS pads stand, the ring has no strap to the pads, and their current
reaches the core through the pad cells' own supply pins round the corners
of the ring. The solution counts that path through the pins' shapes as
the database holds them. A strap at every supply pad on all four sides
would shorten it.

5 Not checked
=============

Only static drop was solved. Dynamic drop and current density were not
judged. The current rests on the typical corner and the workload's mean
power over its window. Sign-off's ``ir`` check was not run on r011. On
r009 it gave 0.31% for VDD and 0.24% for VSS at 49.0 mW, with its own
choice of feed points and power.

Commands:

.. code-block:: text

   make power FLOW_VARIANT=r011 SIGNOFF_OUT=build/signoff/r011 \
       ACTIVITY_DIR=build/h_handoff/checks/activity LAYOUT_CHECK_OUT=build/h_handoff/checks/layout
   make ir-drop FLOW_VARIANT=r011 LAYOUT_CHECK_OUT=build/h_handoff/checks/layout
   make ir-drop-bad FLOW_VARIANT=r011 LAYOUT_CHECK_OUT=build/h_handoff/checks/layout

6 Earlier runs
==============

The drop of earlier databases is listed below, each solved by ``make
ir-drop`` at 1.25 times its own full-load power.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Run
     - VDD (mV, %)
     - VSS (mV, %)
     - Note
   * - r011
     - 8.95, 0.75%
     - 5.53, 0.46%
     - first solution, at 55.12 mW
   * - r014
     - 7.25, 0.60%
     - 4.60, 0.38%
     - read from a power run that failed its annotation floor
   * - r017
     - 8.030, 0.669%
     - 4.290, 0.357%
     - sign-off's ``ir`` 0.32%
   * - r018
     - 8.030, 0.669%
     - 4.290, 0.357%
     - release 1.0, the same figures to the microvolt
