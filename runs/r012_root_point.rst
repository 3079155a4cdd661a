.. ==========================================================================
.. r012_root_point.rst  Trial of the new clock root point and wire RC
.. ==========================================================================

==============================================
r012 Root point, fitted wire RC, stage files
==============================================

1 Result
========

Run r012 was a trial to global route, on the RTL of commit 032dece, of the
flow changes that r013 then carried to GDS: synthesis with constants
carried across module ports, the wire RC fitted to sign-off's extraction of
r011 (``flow/layer_rc.tcl``), the root gates moved to the centre of their
sinks after global placement, clock buffers cloned for fanout and span, and
the repair margins. Its placement and tree steps stopped twice on script
faults before it ran through. A row's box has ``dx``, not ``getDX``
(``region_release.tcl``), and a FIRM root gate cannot be moved
(``ODB-0360``) until its status is PLACED. The second round of buffer
cloning asked for a net name that the first had taken, and
``dbNet_create`` returned ``NULL`` (``invalid command name "NULL"`` in
``clock_split.tcl``). All three were fixed before r013.

2 Figures
=========

The stages' own reports gave the figures below, func mode at the slow
corner.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Placement estimate
     - Global-route estimate
   * - root gates placed at
     - (1,456, 1,323) um
     -
   * - setup WNS after the placement repair
     - -1.66 ns
     -
   * - setup WNS after the tree stage's sessions
     - -0.37 ns
     -
   * - setup WNS at the start of global route
     -
     - -3.09 ns
   * - setup WNS and TNS after global-route repair
     -
     - -0.37 ns, -9.14 ns
   * - hold WNS at the end of global route
     -
     - -0.69 ns
   * - global-route overflow
     -
     - 0

Hold at the slow corner fell from -0.08 ns on placement estimates to
-0.69 ns on the global routes. The global-route step of r013 therefore
repairs hold at the slow corner too.

3 Not checked
=============

r012 was not routed in detail and had no sign-off run.
