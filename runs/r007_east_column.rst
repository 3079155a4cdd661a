.. ==========================================================================
.. r007_east_column.rst  Shared port logic held in the east column
.. ==========================================================================

==========================================
r007 Shared port logic in the east column
==========================================

1 Result
========

Run r007 held the decision, residual, output and engine units, and the
working-store port block's request muxes and grants, east of the macro
column during global placement, and raised the floorplan allowance from
0.18 to 0.25. Its RTL differs from r006 in the sample unit only: the bus
data register loads on every edge, and the interval event detectors run
on the sequencer's gated clock, so that every second-level gate has a root
gate above it. Overflow over the working store halved, and utilisation and
gate coverage now meet their targets after the tree.

.. image:: r007_grt.png
   :width: 480

The red squares are global-route overflow after ten iterations.

2 Figures
=========

The figures are listed below against r006 (func, slow corner, placement
parasitics after the tree).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - r006
     - r007
   * - setup WNS after the tree stage
     - +0.04 ns
     - +0.05 ns
   * - hold WNS after the tree stage
     - +0.10 ns
     - +0.11 ns
   * - core utilisation after the tree
     - 58.0%
     - 55.8%
   * - flops behind gates, behind a root gate
     - 96.1%, 88.4% (fails)
     - 95.8%, 88.5% (passes)
   * - overflow after five iterations
     - 29,726
     - 14,331
   * - overflow after ten iterations
     - not recorded
     - 9,954
   * - vertical overflow over the macros, five iterations
     - 22,804
     - 7,649

3 Two failed tries
==================

The first try failed detailed placement after placement repair:

.. code-block:: text

   [INFO DPL-0035]  u_core/u_resid/wire14755
   [ERROR DPL-0036] Detailed placement failed.

The legaliser keeps every cell that is not a member out of a region, and
the repair buffers on the units' long nets join none. The regions now
steer global placement only and are released after it
(``flow/region_release.tcl``). That try also gave the east region a second
box above the taps, and the global placer then spread its members over the
bounding box of both, across the macros. The region is one box now.

4 What is left
==============

After five iterations, 7,500 of the 14,331 overflows lay on nets between
repair buffers. The resizer puts a long net's buffers on the straight line
between its pins, so a chain from a channel to the east column crossed
other channels, and the legaliser dropped the buffers there. The largest
group (3,108) ran from the port block's muxes to the port registers, then
the capture registers to their loads (about 1,300), and the ring's tap
data to the tap port (456). Run r008 moves each such buffer into the
channel that its chain serves, or to the column's east edge.

5 Not checked
=============

r007 was not detailed-routed.
