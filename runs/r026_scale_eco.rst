.. ==========================================================================
.. r026_scale_eco.rst  First run of the release 1.2 ECO
.. ==========================================================================

=====================================
r026 first run of the release 1.2 ECO
=====================================

1 Run
=====

Run r026 is the first run of the release 1.2 ECO (the soft-symbol scale,
specification section 14) on release 1.1.1's final database, the
``6_final.odb`` of run r025. It ran in a scratch copy of the working tree at
commit 1e8d299 with the later placement changes of ``flow/eco_cones.tcl``
that commit 844b389 holds (the gap search and the tie cells' names), and it
used 1e8d299's rounding unit. Sign-off's run of the ECO's configuration
judged its database. The release 1.1.1 database was copied, not rebuilt, so
r026 is not the clean run that release 1.2 needs.

2 The change in the database
============================

``flow/eco_registers.py`` found 35 changed and 72 new registers (table of
specification section 14.1). ``flow/eco_plan.py`` took 944 cone cells from
the patched netlist, synthesis buffers left out. ``flow/eco_cones.tcl``
reported:

.. code-block:: text

   ECO cones: 107 registers (72 new, 72 chained), 944 cone cells, 36 ties,
   243 cells removed, 548 decaps cleared, 131025 fillers taken away,
   2167 nets to route, largest move from start 243.3 um

The 243 removed cells are the four old rounding units (228), 11 repair
buffers that fed only them and 4 cells of the ring's readback. The ECO
route ended with 0 router violations and 0 antenna violations after one
antenna round, in 30 minutes at eight threads.

3 What failed on the way
========================

The failures below were met and fixed before or in this run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Failure
     - Cause and fix
   * - ``DPL-0036``, 70 new cells without room
     - The decaps fill every gap that the fillers leave. Clearing decaps
       beside every new cell cleared 5,798. The cells now take the nearest
       free gap within thirty rows, and decaps give way only where a gap
       that is free but for decaps lies 20 um nearer (548 cleared).
   * - ties 300 um from their registers
     - A tie took its start from the register's first estimate. It now
       takes the register's final place.
   * - ``STA-1652`` on 396 tie pins
     - Tie cells were named after their register, with its escaped
       brackets, and the parasitics reader could not find them. Ties are
       now ``eco_tie_N`` in their unit.
   * - ``EST-0104`` in the first repair session
     - The ECO route joins its fillers to the supplies. Each round now
       starts from a copy without them, as the release flow's later rounds
       do.
   * - setup -5.70 ns before repair
     - The scale select drove 104 rounding cells unbuffered, since the plan
       left every synthesis buffer out. Buffers inside a cone are now kept
       (the next run began at -0.61 ns).
   * - sign-off's netlist read stopped
     - A tie cell and its net shared a name. The net is now
       ``eco_tie_net_N``. r026's database was judged with those nets
       renamed in a copy.

4 Repair rounds
===============

The release flow's three rounds ran on the ECO's database. The worst
setup slack at the slow corner, before and after each round's first
session, is listed below (flow estimate, ``func`` mode).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Round
     - Before repair (ns)
     - After the session (ns)
   * - 1 (placement estimate)
     - -5.70
     - -0.84 (96 buffers, 80 cells sized up)
   * - 2 (extracted)
     - -0.53
     - -0.32
   * - 3 (trim)
     - -0.51
     - +0.08

The worst path of rounds 1 and 2 ran from the decision unit's member
register through the scale select, a chain of six buffers that the
electrical repair built and the 21-bit increment of a rounding unit. The
rounding unit was rewritten after this run (specification section 14.2).

5 Sign-off
==========

Sign-off's run of ``signoff/leola_mud_scale.toml`` (mutants and coverage
left out, since ``make scale-bench`` runs them on the RTL) gave the results
below.

.. code-block:: text

   PASS  lock, design, size, structure, placement, antenna, bench, equiv,
         crossings, parasitics, slack, corners, grid, constrained, clocks,
         exceptions, sdc, gatesim, power, routing, macros, rtl, ir, lvs, drc
   FAIL  electrical   fanout: 4 pins over; worst
         clkbuf_4_4__f_u_core/u_ring/_0557_/X 14 (at most 8),
         clkbuf_4_5__f_u_core/u_ring/_0558_/X 13 (at most 8)
   FAIL  frozen       placement: 25 changes: u_core.u_dec.u_lane_even.power3_s7[4]$_DFFE_PP__602
         (was 1746.72 1890.0 R0, is 1756.32 1890.0 R0), ...
         listed: 1 frozen.except names that match no change: *decap*
   FAIL  goals        cells_moved: 14 (at most 0)
   ERROR record       runs/signoff.csv has no row for leola_mud_scale
   figures: ... cell_area_um2=1.0989e+06 wire_length_um=5.3313e+06
         power_mw=64.103 setup_slack_ns=0.080228 hold_slack_ns=0.033341
   SIGNOFF FAIL leola_mud_scale: 25 passed; failed: frozen, electrical, goals, record

The frozen check's figures against the ECO's goals (specification section
14.2) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r026
     - Goal
   * - ``cells_added``
     - 1,207
     - at most 1,400
   * - ``cells_removed``
     - 243
     - at most 1,000
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 14
     - at most 0
   * - ``nets_rerouted``
     - 2,396
     - at most 3,500

DRC with the kit's extra rules found no marker outside the pads' own 794
Pad.fR markers, as in r025. Chip power is 64.10 mW against r025's 63.91 mW.

Setup and hold against release 1.1.1 (run r025) are listed below, worst
of every mode.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slack
     - r025 (release 1.1.1)
     - r026
   * - setup, slow, func and mbist
     - +0.083 ns
     - +0.080 ns (``u_xform/x[10]``)
   * - setup, slow, shift
     - +0.135 ns
     - +0.122 ns
   * - hold, fast
     - +0.033 ns
     - +0.033 ns (the same shift link)

The fanout misses are new registers put on their neighbour's clock leaf
net beyond the kit's limit of 8. The new cells now take a leaf with room or
a new leaf buffer. The 25 moved cells were moved by the repair rounds'
legaliser, which the release flow lets move cells within 10 um of a
changed one. The rounds now lock every start cell in legalisation
(``flow/eco_hold.tcl``). Decaps are not counted as cells by the check, so
the decap pattern left the exception list.

6 Not run
=========

The project's own checks were not run on r026, no hand-off view was
written, and the record check has no row of the ECO's configuration yet.

7 The next run
==============

Run r027 repeats the ECO with the current scripts and rounding unit of
commit 844b389 on the same r025 database. Its cone step reported:

.. code-block:: text

   ECO cones: 107 registers (72 new, 72 chained), 827 cone cells, 36 ties,
   0 leaf buffers, 243 cells removed, 523 decaps cleared, 131025 fillers
   taken away, 1942 nets to route, largest move from start 208.8 um

Its ECO route ended with 0 violations and 0 antenna violations. In its
first repair round the worst setup slack at the slow corner went from
-0.50 ns (placement estimate, against r026's -5.70 ns) to +0.08 ns after
the first session, every later session of the round kept +0.08 ns or more
(hold +0.05 ns at fast), and no session moved a start cell. Its later
rounds and sign-off had not run when this record was written.

The picture ``runs/r026_route.png`` shows r026's routed database by unit.
