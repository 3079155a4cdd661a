.. ==========================================================================
.. r028_scale_eco.rst  Release 1.1.1 rebuilt and the release 1.2 ECO with its mends
.. ==========================================================================

=================================================================
r028 release 1.1.1 rebuilt and the release 1.2 ECO with its mends
=================================================================

1 Run
=====

Run r028 has two parts. Release 1.1.1 was rebuilt with ``make gds`` in a
clean clone of commit d2c6207 (16:48 to 19:07, 2 h 19 min), whose release
flow is that of run r025, and ``signoff run signoff/leola_mud.toml`` judged
it. The release 1.2 ECO, now carrying the two mends of specification
sections 8.2 and 8.3 besides the scale, ran with ``make scale`` in a second
clean clone of commit 41880f6, on copies of the rebuilt database, its SDC
and its netlist (``BASE_RESULTS``), at eight threads.

2 Release 1.1.1 rebuilt
=======================

The sign-off run of the rebuilt database passed every check that had
finished by the stop: design, size, structure, placement, crossings,
antenna, equiv, parasitics, electrical, slack (63 items), corners, bench,
grid, coverage, exceptions, constrained, clocks, sdc, routing, macros,
power, gatesim, ir, lvs (26 of 26), rtl and mutants. The lock was not
compared (no lock beside the clone). DRC with the kit's deck passed (3 of
3 items), and the verdict was:

.. code-block:: text

   SIGNOFF PASS leola_mud: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Cell area (1,085,619 um2), setup slack (+0.083 ns, func, slow) and chip
power (63.91 mW) equal run r025's, and the ``record`` check found every
figure within its tolerance of ``runs/signoff.csv``.

The ECO's final database is shown below by unit (``flow/picture.py``).

.. image:: r028_route.png
   :width: 320

3 The change in the database
============================

``flow/eco_registers.py`` found 49 changed and 103 new registers, 14 and
31 of them from the mends (specification section 14.1), and
``flow/eco_plan.py`` took 1,129 cone cells. The cone stage reported:

.. code-block:: text

   ECO cones: 152 registers (103 new, 103 chained), 1129 cone cells, 37 ties,
   0 leaf buffers, 457 cells removed, 682 decaps cleared, 131025 fillers
   taken away, 2769 nets to route, largest move from start 336.8 um

The ECO route of the cones ended with 0 router violations (19:04 to 19:46).

4 Repair rounds
===============

The worst setup slack of each round's sessions at the slow corner, before
and after the session's repair, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Session
     - ``func``
     - ``shift``
     - ``mbist``
   * - round 1, after the cone route
     - -0.59 to +0.08 ns
     - +0.12 ns
     - -0.85 to +0.04 ns
   * - round 2, after round 1's route
     - -0.35 to -0.25 ns
     - +0.11 ns
     - -0.48 ns
   * - round 3, trim and hold
     - -0.27, then -0.38 ns after hold
     - hold only
     - hold only

Round 2 stopped at 20:24 in its first session:

.. code-block:: text

   [INFO DPL-0035]  fanout10687
   [ERROR DPL-0036] Detailed placement failed.
   ECO: 0 decaps give way at 12 times the width of 24 cells
   Error: eco_hold.tcl, 75 DPL-0036

The release flow's channel step (``flow/channel_buffers.tcl``) moves every
repair buffer that serves one macro channel into that channel. In the ECO
every start cell is locked, and the channel's rows hold no decap, so the
new buffer ``fanout10687`` found no site. ``flow/eco_hold.tcl`` now moves
such a buffer back to the middle of its pins and, as a last resort, lets
the legaliser take it further (commit 87917ab). The rounds were resumed at
20:30 from the second round's start with that file, and the first session
then placed the buffer by the last resort.

5 The paths that stay open
==========================

The worst path after round 2 in ``mbist`` runs from the pad reset's
synchroniser through the tree of ``free_rst_n`` to the enable of the
working-store clock gate:

.. code-block:: text

   u_core/u_clkrst/u_rst_free/sync_out$_DFF_PN0_/Q    0.092 pF  0.583  4.048
   hold18954/X (sg13g2_dlygate4sd3_1)                            1.054  5.105
   fanout10687/X (sg13g2_buf_16)                     0.252 pF  0.211  6.200
   ...
   u_core/u_clkrst/u_gate_wsp/u_gate/GATE (sg13g2_slgcp_1)              9.273
   slack (VIOLATED)                                                    -0.478

Two causes were read from it. The symbol domain's new reset is
``free_rst_n & ~sym_hold``, and the plan copied the cone of ``free_rst_n``,
the test multiplexer behind ``u_rst_free``, as four new cells, so the
synchroniser's output now also drives a copy placed away from it (92 fF).
And the buffer that the last resort placed sits on the same tree with
0.25 pF on its output. The plan should take a net of the patched netlist
whose logic equals a net of the release netlist from the database, rather
than copy its cone, which would also shrink the copied read multiplexer of
the ring. That change was not made in this run.

The plan also moved the two flops of ``u_rst_sym`` onto the clock leaf of
``sym_first_q``, a port register at the east edge, since it took the leaf
of any unchanged register on the same clock. Commit 48fe110 keeps a changed
register on its own leaf, and a cone stage on the same database then
reconnected only their reset (2,768 nets to route).

6 Sign-off of the ECO
=====================

Sign-off's run of the ECO's configuration on r028's database was still
running at the stop. The checks that had finished are listed below.

.. code-block:: text

   FAIL  slack        61 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.27965 ns (at least 0),
         u_core/u_clkrst/u_rst_free/sync_out$_DFF_PN0_/Q to
         u_core/u_clkrst/u_gate_wsp/u_gate/GATE; 6 of 15453 endpoints miss,
         by 1.145 ns in all
         (the same in mbist)
   OPEN  electrical   19 of 28 items passed
         fail fanout/func/slow_1p08V_125C: 8 pins over; worst
         clkbuf_4_10__f_u_core/ring_clk_regs/X 11 (at most 8)
   OPEN  frozen       7 of 8 items passed
         fail placement: 45 changes: fanout10669 (was 1360.8 381.78 MX,
         is 1227.36 378.0 R0), fanout10670, fanout10687 (was 1661.76 362.88,
         is 1215.36 378.0), fanout10689, fanout8183 and 40 more

Design, size, structure, placement, antenna, equiv, parasitics, corners,
bench, crossings, grid, clocks, constrained, sdc, exceptions, coverage,
macros, gatesim (24 of 24 items), power, routing, ir, rtl and lvs (26 of 26
items) passed. Mutants stood open on their pending row (25 of 30 over all
modules). DRC had not finished.

Three causes were read from these lines, and each has a change in the
scripts, checked only as far as the table below says.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Miss
     - Cause and change
     - Checked by
   * - setup -0.280 ns on the pad reset's tree
     - the copied test multiplexer loads the synchroniser's net (section
       5); the plan takes such nets from the database (commit 55286fb)
     - plan and cone stage on r028's database: 1,079 cone cells, no copy of
       the pad reset's logic
   * - 8 ring_clk leaves at 11 sinks
     - the leaf step gave up when the leaves' parent was full; it now hangs
       a new leaf buffer on the nearest net above with room (commit 5389dc9)
     - cone stage on r028's database: 3 leaf buffers, no clock net over 8
       sinks
   * - 45 start cells moved
     - round 2's repair resized buffers of the pad reset's tree, the
       channel step moved them, they were not put back since their master
       had changed, and the last resort legalised them up to 446 um away;
       the repair sessions now put every start cell back to its start place
       and hold all of them in the last resort (``flow/eco_hold.tcl``)
     - round 2's first session again on its r028 input: legal, 23
       resized start cells back on their start masters, setup -0.18 ns
       after the session (-0.25 ns in the run)


7 Not run
=========

The ECO's own checks, ``make scale-handoff``, the release run and
``--record`` were not run, and the changes of section 6 have not been
through a whole ECO run. The testbench patch that the run's sign-off read
is that of its commit, without the monitor of launch edges that commit
365e5c3 added (review row SC-5).
