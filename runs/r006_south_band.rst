.. ==========================================================================
.. r006_south_band.rst  South band beside the clock pad, column on the edge
.. ==========================================================================

=================================================
r006 South band east of the column, column south
=================================================

1 Result
========

Run r006 took the RTL of r005 through placement and the tree with the macro
column on the core's south edge and the south band east of it, below the
east column and beside the clock pad (DR-25). Setup and hold closed at the
tree stage on placement parasitics. Global routing no longer overflows round
the frame buffers, but now overflows over the working store, and it was
stopped after twenty of its thirty iterations.

.. image:: r006_tree.png
   :width: 480

2 Figures
=========

The figures are listed below against r005 (func, slow corner, placement
parasitics after the tree; overflow after twenty iterations).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - r005
     - r006
   * - setup WNS after the tree stage
     - -0.70 ns
     - +0.04 ns
   * - hold WNS after the tree stage
     - +0.10 ns
     - +0.10 ns
   * - register latency by root gate
     - 3.18 to 3.81 ns
     - 3.46 to 4.00 ns
   * - hold buffers, every mode
     - 1,342
     - 1,114
   * - core utilisation after the tree
     - 58.5%
     - 58.0%
   * - global-route overflow, twenty iterations
     - 24,962
     - 27,952

3 Global route
==============

Rows 500 to 900 um are now clear. The overflow lies over the working-store
macros, mostly vertical, on nets of the engine's port block (25,994
congested cells), the decision unit (12,759) and the residual unit (7,050),
and on ws_rdata:

.. code-block:: text

   V  1400 um row:  228  764  829  895  891  697   (x 400 to 1000 um)
   V   900 um row:  351  713  887  965  932  759

Those are nets between channels: logic that the port block shares between
the macros of a bank, and the auxiliary data muxes, placed in one channel
and driving port registers in the others, with no vertical route over the
macros between them. The next step is to hold the port block's shared logic
and the auxiliary muxes in the east column, at the channels' mouths, and
leave only each macro's port registers in its channel, which DR-9 already
asks for.

4 A fault met on the way
========================

The first try of the tree stage stopped with every buffer of the design
removed (RSZ-0026, 12,891 buffers): one chained rebuffer had an escaped
hierarchical name that the timer did not find, and remove_buffers then
takes every buffer. The chain removal now passes only cells that it found by
name.

5 Not checked
=============

r006 was not detailed-routed, and its global route did not finish.
