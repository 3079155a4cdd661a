.. ==========================================================================
.. r003_lane_tree.rst  West lane, global-route capacity and the clock tree
.. ==========================================================================

=============================================
r003 West lane, route capacity and the tree
=============================================

1 Result
========

Run r003 took the netlist of r002 through a new floorplan, placement and
the clock tree, and judged global routing on the placed database. Three
findings decided the flow that follows: the macro column blocks vertical
routing, the global router's capacity settings were too tight for the
detours round it, and the root-gate trees were up to 2.6 ns later than the
free registers. The picture shows the placed design with the overflow of
the thirty-iteration trial route in red.

.. image:: r003_grt.png
   :width: 480

2 Global route
==============

The SRAMs block Metal2 to Metal4 over their whole area (Metal4 is 50%
obstruction and 46% supply pins), so no vertical wire crosses the column.
In a two-iteration trial on r001's placement, 449 nets crossed macros at
9,029 global-route cells, among them the BIST broadcast, the ring's tap
data, the port block's shared controls and repair buffers. The overflow lay
in rows over the macros:

.. code-block:: text

   Layer    Resource  Demand  Usage  Overflow     (r001, 30 um lane, 2 iterations)
   Metal2     315224  109439  34.7%     5254
   Metal4     773131  195277  25.3%    19936
   Total     2684535  697691  26.0%    28702

The west lane was widened from 30 to 100 um and is kept free of rows rather
than blocked, since the global placer counts the whole of any placement
blockage into every region's fixed area (GPL-0301 at 715% in the first
try). The same trial on r003's placement then gave 20,315, and thirty
iterations gave 6,654 in 14 minutes. Most of what was left sat on Metal3
round the frame buffers and the channels' mouths, where the capacity
adjustments of 0.65, 0.5 and 0.15 left too little room for the detours.
With 0.5, 0.3, 0.1 and 0.1 the same placement routed to 372 in 4.6
minutes:

.. code-block:: text

   Layer    Resource  Demand  Usage  Overflow     (r003, 0.5/0.3/0.1/0.1)
   Metal2     454990  176903  38.9%        6
   Metal3     808116  312112  38.6%       28
   Metal4     847536  201155  23.7%       60
   Metal5    1081730  214940  19.9%      278
   Total     3192372  905110  28.4%      372

Placement keeps the floorplan's settings, and the router takes the new ones
in its own hook.

3 Clock tree
============

The nine root gates stand in one row above the clock pad. With the stock
tree the gated units' registers arrived 3.1 to 4.6 ns after the edge and
the free registers beside the pad at 2.0 ns, so every path between them
took hold buffers (up to nine delay cells on one path) and setup failed at
-7.29 ns. Each root gate drove its unit's trunk itself, with 0.13 to 0.22
pF and 0.7 to 0.9 ns of delay.

Three further causes showed in the reports. The tree builder clones the
divider's mux to split gates from registers, and the clone carried no
sym_clk_div. With both corners loaded, the divided clock takes the slow
latency up to the divider at the fast corner too, which inflated its hold
repair. The resizer strung 25 to 35 unit buffers in series on paths it then
failed to close (3.9 ns on one regeneration path).

The fixes, in the tree stage: the mux's clone is merged back, each root
gate gets a strong buffer, and delay cells ahead of each root gate and each
root of the free tree bring every group to the latest group's latency.
Setup and hold are repaired with both corners loaded, except the divided
clock's hold, which a session with the fast corner alone repairs with the
shift and BIST modes; setup is then repaired at the slow corner. Chains of
single rebuffers are removed after each repair (slack -1.82 to -1.30 ns,
TNS -78.6 to -17.2 ns, hold unchanged, on the next run's tree).

The figures before and after are listed below (func, slow corner, placement
parasitics).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - stock tree
     - balanced tree
   * - register latency, free and by root gate
     - 2.0 to 4.6 ns
     - 3.40 to 3.66 ns
   * - setup WNS after the tree stage
     - -7.29 ns
     - -0.815 ns
   * - setup TNS
     - -512 ns
     - -9.32 ns
   * - hold WNS, fast corner
     - -1.14 ns
     - +0.11 ns

4 Not checked
=============

r003 was not routed; its netlist is r002's, without the sequencer and
sample capture root gates. The trial routes ran outside the flow on the
placed database, without the tree.
