.. ==========================================================================
.. r005_route.rst  Output-unit fix through the tree; global route overflow
.. ==========================================================================

==============================================
r005 Output-unit fix, tree and global route
==============================================

1 Result
========

Run r005 took commit 80c90fe (the output unit's fix from r004, a tree
without double-spacing rules, long placed nets buffered) through placement
and the tree to global routing. Timing after the tree is close, and the
synthesised netlist passes every testbench run from every start, but global
routing ended with 32,347 overflows, so detailed routing was not started.

2 Figures
=========

The main figures are listed below (func, slow corner unless stated,
placement parasitics before global routing).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - r004
     - r005
   * - placed WNS (ideal clocks, sym bus outputs)
     - -2.02 ns
     - -1.47 ns
   * - setup WNS after the tree stage
     - -0.96 ns
     - -0.70 ns
   * - hold WNS after the tree stage, fast and slow
     - +0.10, +0.14 ns
     - +0.10, +0.10 ns
   * - hold buffers, func, shift and mbist
     - 1,064
     - 1,342
   * - register latency by root gate
     - 3.42 to 3.81 ns
     - 3.18 to 3.81 ns
   * - core utilisation after the tree
     - 56.0%
     - 58.5%
   * - global-route overflow, thirty iterations
     - 20,923
     - 32,347
   * - testbench runs on the synthesised netlist
     - 4 of 44
     - 44 of 44

3 Global route
==============

The overflow lies round the frame buffers, in the rows from 500 to 900 um,
in both directions. The nets that cross there belong to the ring (4,330
congested cells), the BIST controller (3,634), the sequencer (2,229) and
the sample unit (2,221), and above all to buffers at the top level (26,391),
most of them the repair buffers on long nets that r005 added.

.. code-block:: text

   Layer    Resource   Demand   Usage  Overflow
   Metal2     455330   228211   50.1%     7091
   Metal3     811082   403652   49.8%     8179
   Metal4     848704   249351   29.4%    11813
   Metal5    1085990   259953   23.9%     5264
   Total     3201106  1141167   35.7%    32347

The south band sits below the macro column, and its units fan out to the
whole chip, so every one of their nets must leave the band sideways and
pass the frame buffers, where the channel also carries about 280 hold
buffers on the SRAM inputs. On r003's placement without a tree the same
router ended with 372 overflows, so the tree, the hold buffers and the
repair buffers bring the rest. The next run, r006, puts the south band
below the east column, beside the clock pad, and the macro column on the
core's south edge.

4 Not checked
=============

No detailed route, GDS or sign-off check of the layout ran. The idle and
partial power ratios, the scan shift and the four-state reset simulation
were not run on a final netlist.
