.. ==========================================================================
.. r009_routed.rst  First routed run: 140 um channels, routed ECO
.. ==========================================================================

=====================================
r009 First routed run and its ECO
=====================================

1 Result
========

Run r009 is the first to reach detailed routing and GDS. The channels are
140 um high, and each channel's port and capture registers, clock gates,
BIST collars and, for the frame buffers, the sample unit are moved into it
after global placement. Global routing finished with no overflow, and
detailed routing converged to no violation in 21 minutes at twelve
threads. The RTL is that of r007 (commit 032dece).

.. image:: r009_route.png
   :width: 480

2 Figures
=========

The figures are listed below against r008. Timing is func mode; after the
tree with placement parasitics, at global route with its estimate, and
after routing with extraction by OpenRCX, each at one corner.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - r008
     - r009
   * - overflow, five iterations
     - 9,609
     - 848
   * - overflow at the end
     - 3,490 (stopped after 20)
     - 0 (after 15)
   * - setup WNS after the tree stage
     - +0.03 ns
     - -0.19 ns
   * - setup WNS at global route, before and after its repair
     - not run
     - -2.38 ns, +0.05 ns
   * - setup WNS after routing, slow
     - not run
     - +1.43 ns
   * - hold WNS after routing, slow and fast
     - not run
     - -0.88 ns, -0.36 ns
   * - detailed-route violations, first and last iteration
     - not run
     - 31,009, 0
   * - antenna violations after routing
     - not run
     - 0

3 Faults met on the way
=======================

Global routing first read setup 1.8 ns worse than placement parasitics,
on single gates left driving several hundred microns in the east column
(an o21ai_1 into 0.188 pF, 2.2 ns). The global-route step now repairs
design rules and setup at the slow corner. Removing chained rebuffers
under the router stopped the session (signal 11 in
``GlobalRouter::removeNet``), so the chains stay at that step.

The decap step filled every gap, and the antenna repair after routing then
could not place its diodes:

.. code-block:: text

   [INFO GRT-0012] Found 25 antenna violations.
   [INFO DPL-0034] Detailed placement failed on the following 39 instances:
   [INFO DPL-0035]  ANTENNA_150

Decaps now take only the part of each gap beyond its first eight sites.
The rerun found no antenna violation after routing. The decap step also
first failed on a gap of an odd number of sites, and on a name called as a
command.

4 Sign-off of the routed design
===============================

The whole sign-off run on r009 (``signoff run -D variant=r009``) failed
crossings, equivalence and the comparison with the RTL for want of
configuration: no crossing was listed, and the scan that the flow inserts
was not declared. With both entries written, each passed when run again
alone (8 of 8, 6 of 6 and 7 of 7 items). The rest is listed in
``signoff/pending`` with its figures.

Timing misses at sign-off differ from what the flow saw. The worst setup
path (-3.36 ns, slow) runs through an a21oi_1 that drives 381 fF, two
thirds of it coupling, with a 4.86 ns slew; global routing had estimated
such nets at half that. Most slew misses (751 pins at the slow corner)
are on the working-store port block's select nets, such as a nor3_2 that
drives 71 loads with an 8.4 ns slew already at placement. Their cone ends
in tie cells of the output and decision units, which tie bits of the
auxiliary ports, and synthesis that keeps the units' hierarchy does not
carry those constants into the port block. The timer propagates them and
finds no path through the nets, even unconstrained and with the test
inputs' case analysis removed, so the resizer passes them over, while
sign-off still judges their slew. The next step carries the constants
across the hierarchy in synthesis, with design-rule repair at a slew
margin.

A routed timing session of the flow (OpenRCX extraction, one corner)
showed hold misses on the macros' inputs (-0.88 ns slow), and the routed
ECO (``flow/eco.tcl``) repaired them in the database (310 hold buffers),
but its incremental detailed route stopped on wires that the first route
had left at the macro pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(528.96, 635.88)
   end=(531.36, 642.73), layer Metal2 on net net1006

Sign-off's own hold misses lie elsewhere, on the symbol registers of the
output unit and on shift-mode reset removal, so the ECO stays a separate
target, and r009's database is the one judged.
