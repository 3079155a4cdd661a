.. ==========================================================================
.. r029_scale_eco.rst  Release 1.2 ECO with the launch-edge symbol reset
.. ==========================================================================

==========================================================
r029 release 1.2 ECO with the launch-edge symbol reset
==========================================================

1 Run
=====

Run r029 is the release 1.2 ECO with its two mends, on release 1.1.1's
final database as run r028 rebuilt it (commit d2c6207, sign-off equal to
r025). The symbol domain's core-hold register now runs on ``clk`` and loads
only at launch edges (specification section 8.2). ``make scale`` ran in a
clean clone of commit 27d6a2e on copies of that database, its SDC and its
netlist (``BASE_RESULTS``), at eight threads, from 02:59 to 04:34 (1 h 35
min), with no stop. The restore step of section 5 was added after the
first sign-off and ran on the rounds' database at commit e4ddd85, with the
same commands as ``make scale`` now gives it.

The final database is shown below by unit (``flow/picture.py``).

.. image:: r029_route.png
   :width: 320

2 The change in the database
============================

``flow/eco_registers.py`` found 49 changed and 103 new registers, and
``flow/eco_plan.py`` took 1,082 cone cells, against 1,129 in r028, since
nets whose logic the release netlist already has are now taken from the
database. The cone stage reported:

.. code-block:: text

   ECO cones: 152 registers (103 new, 103 chained), 1082 cone cells, 37 ties,
   3 leaf buffers, 450 cells removed, 688 decaps cleared, 131025 fillers
   taken away, 2688 nets to route, largest move from start 157.8 um

The cone route ended with 0 router violations and 0 antenna violations in
21 minutes.

3 Repair rounds
===============

The worst setup slack of each session at the slow corner, before and after
its repair, is listed below. No session moved a start cell by its own
count, and no round stopped.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Session
     - ``func``
     - ``shift``
     - ``mbist``
   * - round 1, after the cone route
     - -0.19 to +0.05 ns
     - +0.11 ns
     - +0.04 to +0.07 ns
   * - round 2, after round 1's route
     - +0.08 ns
     - +0.11 ns
     - +0.08 ns
   * - round 3, trim and hold
     - +0.08 ns
     - hold only
     - hold only

The session's count of moved cells takes only cells that keep their
master. Round 1's setup session resized ``fanout8253``, a buffer of the
core reset's tree, from ``sg13g2_buf_4`` to ``sg13g2_buf_8``, and the
legaliser placed the wider cell 22 um west in its row.

4 First sign-off
================

``signoff run --record`` at commit 1555c32 on the rounds' database, with the
ECO's pending rows removed, passed design, size, structure, antenna,
placement, equiv, bench (17 of 17 items), crossings, parasitics,
electrical (28 of 28), slack (63 of 63), corners, grid, clocks,
constrained, sdc, exceptions, coverage, routing, macros, power, gatesim (24
of 24), ir, rtl, mutants and lvs (26 of 26). The slack and clock items of
r028 are closed:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
         setup/func/slow_1p08V_125C: 0.078611 ns,
         u_core/u_xform/xin_bank_b$_DFF_PN0_/Q to u_core/u_xform/x[10]$_DFFE_PP_/D
         hold/shift/fast_1p32V_m40C: 0.03294 ns
   FAIL  frozen       6 of 8 items passed
         fail placement: 12 changes: fanout8253 (was 1406.4 1239.84 R0,
         is 1384.32 1239.84 R0), wire13560 (removed), wire13561 (removed) ...
         fail listed: 1 frozen.except names that match no change: u_core/u_clkrst/*
   FAIL  goals        5 of 6 items passed
         fail cells_moved: 1 (at most 0)

The eleven ``wire`` buffers are repair buffers on the old rounding nets of
the output unit, which the cone stage removes with the old cones. No cell
of ``u_core/u_clkrst`` is removed in this form of the mend, so its
exception is dropped. The frozen table now names the buffers
(``except`` takes ``*`` but not ``?``, as a second run showed). DRC was
stopped unfinished once the restore step had changed the layout.

Setup is 4.4 ps below release 1.1.1's +0.083 ns. The worst path lies in
the transform engine, outside the changed cones, and its loss was not
traced. Hold (+0.0329 ns, shift, fast) is not below release 1.1.1's.

5 The restore step
==================

``fanout8253``'s start sites hold fillers only, and its start master fits
them. ``flow/eco_restore.tcl`` now runs after the third round. It gives
every start cell that stands off its start place its start master and place
back where only decaps stand there, and routes its nets again. On r029's
rounds' database it took 14 minutes with the final steps:

.. code-block:: text

   ECO: fanout8253 back to sg13g2_buf_4 at 1406400 1239840 R0
   ECO restore: 1 start cells off their start place, 1 back, 0 kept, 2 nets to route again

An OpenROAD session on the first sign-off's slow parasitics had shown no
slew or capacitance miss on the buffer's net (0.07 pF) with the smaller
master and about 2 ns of setup slack through it. That session did not match
sign-off's settings (its worst slack read -2.2 ns), and the estimate was
wrong. Sign-off of the restored database puts the worst setup path through
the buffer:

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.052465 ns, u_core/u_mbist/busy$_DFFE_PN0P_
   through fanout8293, fanout8253 (sg13g2_buf_4, 0.244 ns), fanout8252
   to u_core/u_clkrst/u_gate_dec/u_gate/GATE

Setup is met, 31 ps below release 1.1.1's. The placement freeze and this
margin pull in opposite directions here, and the freeze was kept. The
before-and-after figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - before the restore step
     - after it
   * - ``fanout8253``
     - ``sg13g2_buf_8``, 22 um west
     - ``sg13g2_buf_4``, start place
   * - setup, func and mbist, slow
     - +0.0786 ns (transform engine)
     - +0.0525 ns (BIST busy to a clock gate)
   * - hold, shift, fast
     - +0.0329 ns
     - +0.0329 ns
   * - ``cells_moved``
     - 1
     - 0

6 Release run
=============

The record of the ECO's figures (``runs/signoff.csv``) was renewed by a
``--record`` run with ``--only`` the checks that have figures, on the
restored database at commit eb23ea5, since sign-off refuses ``--record``
with ``--release``. The release run then ran at commit eb23ea5 with that
record and the lock beside the clone, ``signoff run
signoff/leola_mud_scale.toml -j 10 --release``, from 06:27 to 07:10:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       8 of 8 items passed
         note: placement: frozen.except allows 450 changes
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed, 1802 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: not counted: 794 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          26 of 26 items passed, 2196 s
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   figures: cell_area_um2=1.1e+06 wire_length_um=5.3599e+06 power_mw=64.114
   setup_slack_ns=0.052465 hold_slack_ns=0.03294
   SIGNOFF PASS leola_mud_scale: 31 passed; not applicable: rebuilt, levels, faults

Sign-off leaves the kit's extra DRC rules out of a release run of over
10,000 cells. A run of its own, ``signoff run --only drc`` at commit
eb23ea5 on the same database, ran them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4169 s
         note: not counted: 794 markers inside black boxes, where a bond pad meets its I/O cell

The goals read 1,316 cells added, 450 removed, 2,981 nets routed again and
0 cells moved. The 794 Pad.fR markers are those of release 1.1.1, where
the kit's bond pad meets its I/O cell.

7 Own checks
============

The project's checks ran on the restored database in the run's clone, with
``make scale-signoff``'s settings, beside the release run. Every check
passed but ``make clock-tree``:

.. code-block:: text

   CHECK scan_shift PASS chains=4 flops=6535 lengths=1668,1650,1608,1608
   CHECK reset_x PASS signals=104 reset_ns=400 watched_ns=5000
   CHECK idle_macros PASS pins=42 span=296973-435373ns high=0 before_span=1 bench=pass
   CHECK bist_fault PASS cases=4 failed=0
   CHECK activity PASS runs=3
   CHECK power PASS workload_mw=35.705 idle_mw=3.277 partial_mw=11.141 idle=9.2% partial=31.2%
   CHECK clock_power PASS workload clock_mw=10.5852 cells_mw=35.7052 share=29.6%
   CHECK ir_drop PASS factor=1.25 vdd_mv=7.76 vdd_pct=0.647 vss_mv=4.86 vss_pct=0.405
   CHECK gate_coverage PASS flops=6535 gated=94.8% root=87.1% two_level=75.7% ungated=338
   CHECK utilisation PASS utilisation=56.2% target=56.0%
   CHECK pad_sides PASS signal=50 supply=16
   CHECK tm2_spacing PASS polygons=1810 wide=180 markers=0
   CHECK signal_layers PASS nets=73810 segments=1128527 above=0
   CHECK bist_status PASS cases=4 failed=0
   CHECK timing_compare PASS largest difference 0.0000 ns, limit 0.1 ns, 6 sessions
   CHECK clock_tree FAIL slow ... misses=6

``make timing-compare`` ran after the release run, on the same database
in the same clone, against the release run's timing.

The six misses at slow are release 1.1's tree targets of specification
section 8.4 (BIST group skew 0.721 ns, working-store group 0.575 ns, means'
spread 0.368 ns, divider 2.533 ns, core mean insertion 3.699 ns, two clock
buffers over 8 loads), on their pending row. The two ``clk`` chains that
took the 103 new flops are 60 and 42 shift cycles longer than the others.

On the rounds' database before the restore step, ``make idle-macros`` and
``make activity`` first built the locked bench, whose idle run fails on the
scale field (review row SC-3). They now build the bench that
``BENCH_DESIGN`` names (commit a8277e1). The activity runs then failed on
every symbol at the launch-edge monitor, since the own netlist simulations
give the divider 10 ps of clock-to-output delay and the monitor wanted the
change in the clk edge's own time step. The monitor now takes a change
within 1 ns of the edge (commit 9e390d1), and the bench still fails on
release 1.1.1's RTL.

8 Hand-off views
================

The views were written with ``make handoff`` for the variant, the steps of
``make scale-handoff`` after ``make scale``, and read back once by scratch
scripts, as release 1.1.1's were. The GDS has one top cell of 2,447 x
2,666 um, 436 cells, 57 layers, the seal ring and fill, and 66 labelled pin
shapes for 54 names. The LEF's 54 pins equal the final DEF's. Each Liberty
has 54 pin groups and 73 timing groups. Each SDC reads on the linked
netlist with no warning (5, 1 and 5 clocks). Each SPEF annotates 73,743
nets, with 117 drivers without parasitics: 50 port nets, 64 unused frame
buffer outputs, two unloaded ring clock buffers and one unloaded tie cell.
Both netlists link with 73,238 instances, and the pinout puts 66 pads on
their sides.

Timed alone in OpenSTA with the cell Liberty that the flow and sign-off
read, the views give sign-off's worst 20 endpoints within 0.011 ps in
every mode and corner. With the kit's own cell Liberty, a later revision
(0.1.4 against 0.1.3), the restored views miss setup at slow by 0.083 ns
in func and mbist, on 16 endpoints (12 in the transform engine, two in the
decision lanes, one in the residual unit, and the decision unit's
clock-gate enable at -0.023 ns), and meet hold in shift at fast by
+0.0006 ns. The worst endpoints differ by up to 223 ps between the two
revisions. The views of the database before the restore step gave the
same worst setup. The flow was closed against the platform's revision
only (integration notes, section 11.4). Release 1.1.1's views, written
by the same scripts from r028's database and timed by the same scratch
sessions, give setup +0.083 ns and shift hold at fast +0.033 ns with
revision 0.1.3, and setup -0.080 ns (13 endpoints) and shift hold at fast
+0.0004 ns with revision 0.1.4.

9 Rebuilt in one piece
======================

``make scale`` of commit afb64a8, which holds the restore step, ran in a
clean clone on the same copies of release 1.1.1's database, at eight
threads, from 14:43 to 16:37 (1 h 54 min). Its cone report equals the one
of section 2. Its final DEF, netlist and SDC equal r029's byte for byte,
and its GDS differs from r029's only in the time stamps of the library
and of its 436 structures. The sign-off figures of sections 4 to 6
therefore stand for the database that ``make scale`` builds.

10 Not run
==========

- ``make signoff`` from an empty build folder, which rebuilds release
  1.1.1 and then the ECO, in one run. Its two parts have run: run r028's
  ``make gds`` of commit d2c6207 rebuilt release 1.1.1's database, and the
  release flow's scripts, RTL and constraints are unchanged since but for
  the Makefile's guard that leaves the variant ``scale`` out of its final
  and GDS rules; section 9 rebuilt the ECO on that database.
- A count of the flow's buffers, delay cells and inverters on the ECO's
  database. Its standard cells, fill, decap, antenna diodes, macros and
  pads aside, were counted as 73,014 by an OpenROAD query that gives
  72,148 on release 1.1.1's database.
