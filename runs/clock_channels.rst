.. ==========================================================================
.. clock_channels.rst  Clock buffers per macro channel, and the routed
..                     groups' three attempts
.. ==========================================================================

=====================================================
Clock buffers per macro channel (trials t23 to t25)
=====================================================

1 Result
========

The clock tree of release 1.1 misses four of the targets of
specification section 8.4 once routed: the skew of the groups beside the
west macro column, the spread of the group means, the core clock's mean
insertion and the divider's goal, which follows the latest group. The
cause is the clock nets that route round the column's macros from one
channel to the next at 2 to 2.5 times their bounding box (run record
"r020 the clock tree of specification 8.4 built end to end", section 3).
Three different attempts have now been made on it, listed in section 3,
and each misses at least the insertion. The targets are open, with the
figures below, and release 1.1 goes on with the tree of the flow.

2 Channel buffers ahead of the tree
===================================

The third attempt at the routed groups went at their cause, the clock
nets that cross the west column from one channel to the next (run record
"r020 the clock tree of specification 8.4 built end to end", section 3).
Six channels lie between the column's macros, 143 um high and 700 to
785 um long; the fb0-fb1 channel ends at x = 1,163 um, the others at
1,245 um. Ahead of the tree, ``flow/clock_channels.tcl`` takes the sinks
that each clock net has in each channel off that net and puts them on a
buffer of their own, so that the tree builder makes one tree inside each
channel and joins the channel buffers on the root's net. Fifteen nets have
sinks in a channel and elsewhere (``clk_bist`` in all six channels,
``clk_wsp`` in four, ``clk_dec``, ``clk_smprd``, ``clk_smpwr``,
``smp_clk`` and nine second-level nets of the port block), which gave 23
channel buffers. Each trial ran the tree stage of r019's placement (the
placement of r020 and r021) at commit c029995 with the hook, and was read
by ``make clock-tree``'s code at the slow corner on placement parasitics
and on a global route of the whole design, as in section 2 of that
record.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Trial
     - Change
     - What it showed
   * - t23
     - channel buffers at the centre of their sinks
     - the tree step moved none of the 20 second-level gates that now
       hung on a channel buffer, where it had moved 116 gates towards
       their registers (up to 485 um) in trial t21; the working-store
       trees below those gates came out 0.8 ns later, insertion 4.10 ns
       against 3.42 ns for the flow's tree (both on placement parasitics
       with the platform's wire RC, not the flow's)
   * - t24
     - as t23, and a gate whose registers lie in one channel moved to
       their centre by the hook
     - insertion 3.81 ns at the tree stage, read as for t23; on the
       global route the
       working-store skew was 1.11 ns, since the builder joined the
       channel buffers of one net straight across the macros (the BIST
       buffers at x = 850 um in every channel)
   * - t25
     - as t24, with each channel buffer at the channel's open end
     - figures below

Trial t25 is set against the tree of the flow (trial t21, the tree of
run r021), both read with the flow's wire RC. The flow's global-route
column is read on r020's tree-stage database, whose tree t21 repeats
within 0.01 ns. Register skew and mean in ns at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - flow, placement
     - t25, placement
     - flow, global route
     - t25, global route
   * - ``u_gate_bist``
     - 0.173 / 3.220
     - 0.134 / 3.537
     - 0.739 / 3.918
     - 0.712 / 4.272
   * - ``u_gate_dec``
     - 0.317 / 3.230
     - 0.265 / 3.519
     - 0.532 / 3.648
     - 0.397 / 3.902
   * - ``u_gate_wsp``
     - 0.207 / 3.156
     - 0.699 / 3.520
     - 0.602 / 3.889
     - 1.462 / 3.903
   * - other five groups, skew
     - 0.06 to 0.28
     - 0.05 to 0.28
     - 0.08 to 0.33
     - 0.07 to 0.28
   * - group means' spread (limit 0.3)
     - 0.078
     - 0.082
     - 0.476
     - 0.423
   * - core clock mean insertion (below 3.27)
     - 3.205
     - 3.529
     - 3.638
     - 3.905
   * - clock power estimate (r019's tree 128.8)
     - 87.9
     - 88.2
     -
     -

The channel buffers did not take the detour out. On the global route the
BIST and decision groups' skew fell by 0.03 and 0.14 ns, but the
working-store group's rose to 1.46 ns. The channel groups' trees gained
a level and a trunk along each channel from its open end, and the group
balance raised every other group to them, by up to 0.47 ns. Of the
nets that still cross from one channel to another, the tree builder placed its own buffers in a
channel's mouth for sinks outside it, and one branch of the tap channel's
tree reached the strip above ``u_tap1``. The hook stays in the flow under
the setting ``CLOCK_CHANNEL_BUFFERS`` (``flow/cts.mk``), off.

3 The three attempts
====================

The attempts at the routed groups are listed below with their figures at
the slow corner. Each was judged by ``make clock-tree``'s code on the
tree-stage database and on a global route of the whole design, and the
first two also once routed and extracted, as named in the table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - placement balance (r020, the flow)
     - global-route balance (t19)
     - channel buffers (t25)
   * - read on
     - final database, sign-off's extraction
     - detailed route, the ECO's extraction
     - global route
   * - groups over 0.5 ns of skew
     - BIST 0.799, working store 0.806, decision 0.569
     - BIST 0.510, working store 0.589
     - BIST 0.712, working store 1.462
   * - group means' spread (limit 0.3)
     - 0.439
     - 0.148
     - 0.423
   * - core clock mean insertion (below 3.27)
     - 3.613
     - 3.932
     - 3.905
   * - divider against its goal (within 0.25)
     - missed (2.484, goal 3.068)
     - met
     - missed (2.864, goal 3.472)

No tree met the insertion, and the one that met the means (t19) did so by
raising every group to the detoured trees. The targets stay open in
``signoff/pending`` under ``clock-tree`` with these figures. What would
move them is outside the tree: the detours follow from the channels
between the column's macros, which hold the working-store ports and the
BIST collars, and from the root gates' place 1.2 mm north of the clock
pad (specification section 8.4), so a shorter insertion needs the column
or the gates placed otherwise, which this release keeps as released.

4 Not run
=========

Trials t23 to t25 were not routed; their figures are the tree stage's and
a global route's. The hold and power of a routed t25 were not measured.
