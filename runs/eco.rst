.. ==========================================================================
.. eco.rst  Routed ECO on r011: the DRT-1010 stop and its fix
.. ==========================================================================

==========================================
Routed ECO on r011
==========================================

1 Result
========

The routed ECO (``make eco``) now runs to the end on the routed database
of r011. It times the design with sign-off's parasitics, repairs it in six
sessions (three modes, each at the slow and the fast corner), and lays the
changed nets in one detailed route while every other wire stays. The
route ended with no violation and no antenna violation. Hold is met in
every mode at all three corners, setup at the slow corner improved from
-3.08 to -2.35 ns, and the setup miss of shift mode fell from -0.55 to
-0.08 ns. The run took 44 minutes at four threads, of which 37 are the
detailed router's. The database was taken through the flow's final steps
and GDS, and sign-off's slack, electrical, routing and antenna checks were
run on it.

2 The detailed router's stop
=============================

The ECO of r009 stopped in its first detailed route:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(528.96, 635.88)
   end=(531.36, 642.73), layer Metal2 on net net1006

The same ECO on r011 stopped in the same way, at the macros' pin edges
(y = 642.73, 846.72, 1122.66 um and so on) and at the pads. No such
wire is in the database. Every segment of the first route's wires, of the
wires after the repair and of the wires after the incremental global route
is orthogonal. The first route writes each segment as its own path. The
extraction (``extract_parasitics``) that the ECO ran before its repair
rewrites each net's wire as one ordered tree of long paths, and in such a
path a turn can be followed by a point with a wire extension, which is how
the router's pin access reaches an off-grid macro or pad pin. This is net
``net8997`` after the extraction:

.. code-block:: text

   PATH Metal1 (1023360 1146180) ... TVIA (975360 1123080) (975440 1123080)
        (975440 1122660 0)e ITERM

The router's reader of existing wires looks for a turn only at a plain
point, so it joins the segment before the turn and the extended segment
after it into one diagonal, here from (975.36, 1123.08) to (975.44,
1122.66). Reading every wire of the extracted database in the reader's way
gives 2,907 diagonal segments on 2,225 nets, and none when the extended
point is taken as a turn. The incremental global router plays no part,
and the off-grid pins matter only because their access ends in an
extended point.

The extraction now runs in a session of its own (``flow/eco_extract.tcl``),
which writes the parasitics to files and no database. The repair sessions
read those files and never extract. No DRT-1010 was reported in the three
ECO routes since.

3 How the ECO runs
==================

The extraction uses the kit's OpenRCX rules with sign-off's cut
resistances, and scales capacitance by 1.12 at the slow corner and 0.88 at
the fast one, as sign-off does. The net totals of its files equal those of
sign-off's files for r011 to within 1e-5. Each repair session loads one
mode and one corner. Nets that an earlier session changed have no wires
until the ECO route and are timed on Steiner trees. A session repairs
slew, capacitance, setup and hold at the slow corner, or hold alone at the
fast one, with a hold margin of 0.05 ns. It legalises only the new and
resized cells, and takes away their nets' wires and those of any cell that
had to move. The global router routes these nets. The last step is one
detailed route, with antenna repair.

The cells and nets that each session changed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Session
     - Cells
     - Decaps taken
     - Nets rerouted
   * - func, slow
     - 393 buffers, 212 resized, 108 pin swaps
     - 223
     - 1,560
   * - func, fast
     - 81 hold buffers
     - 37
     - 160
   * - shift, slow
     - 5 buffers, 5 resized
     - 9
     - 23
   * - shift, fast
     - none
     - 0
     - 0
   * - mbist, slow
     - 43 buffers, 56 resized, 59 pin swaps
     - 32
     - 329
   * - mbist, fast
     - none
     - 0
     - 0

The detailed route met 11,823 violations after its first pass and none
after its seventh. It then found 20 nets over the antenna rule, placed 45
diodes, and routed again to none.

4 Faults met on the way
=======================

The repair first planned its buffers on the global routes that the router
rebuilds from the first route's guides, and stopped on nets whose routes
miss a pin:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_core/u_dec/u_lane_odd/u_sum_i/_825_/Y' and net
   'u_core/u_dec/u_lane_odd/u_sum_i/_400_' at grid (1393200, 2077200):
   found route to 1 pins, expected 2

It now plans on Steiner trees. With every unchanged cell locked, eight
new and resized cells found no site (DPL-0036), and with the cells within
20 um of a change free to move, 4,684 nets went back to the router. The
legaliser now keeps legal cells in place and, where that fails, may also
move the cells within 10 um of a changed one.

The first complete run made setup worse (-5.61 ns). Two hold buffers
inserted between an ``a22oi_1`` and an ``a21oi_1`` of the output unit had
been legalised 72 um away, since the decaps fill every gap beyond its
first eight sites, and the global router, with the flow's capacity
adjustments, sent their nets of 70 um round a detour of 1,200 um. New and
resized cells now take the decaps beside them in their row (301 in all),
and the ECO's global route keeps the whole capacity of each layer. The
incremental global route also reran its overflow loop fifty times over the
changed nets (18 minutes), and it now stops after five passes (33 s in
the slow session).

5 Figures
=========

Sign-off's figures for r011 and for the ECO's final database, from
``signoff run -D variant=h_eco --only slack,electrical,routing,antenna``,
are compared below. The ECO's own timing before its repair equalled
sign-off's to the shown digits.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - r011
     - after the ECO
   * - setup WNS, func and mbist, slow
     - -3.084 ns, 421 endpoints
     - -2.353 ns, 315 endpoints
   * - setup TNS, func, slow
     - -326 ns
     - -172 ns
   * - output setup, shift, slow (``sym_clk``)
     - -0.554 ns
     - -0.078 ns
   * - hold WNS, slow / typical / fast
     - -0.729 / -0.323 / -0.290 ns
     - +0.049 / +0.100 / +0.035 ns
   * - removal, shift, slow
     - -0.499 ns, 11 endpoints
     - met
   * - slew, capacitance, fanout pins over, slow
     - 789, 82, 9
     - 736, 27, 9
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - antenna violations
     - 0
     - 0

6 Open and not checked
======================

Setup at the slow corner is still missed by 2.35 ns, on the port block's
capture registers into the transform's registers. Its worst net is the
``nor2_1`` (``u_core/u_xform/_3895_``) that still drives 394 fF over
sign-off's 300 fF, which repair in this ECO does not reach. The repair's
Steiner estimates read the changed nets lighter than their routes
(-2.03 ns estimated after the slow session, -2.35 ns extracted), so a
second round would find more to repair. Of the 736 slew misses, 707 are on
the port block's constant nets, which the timer does not reach (r009),
and the nine fanout misses are clock buffers, which the ECO leaves alone. The ECO does not aim at the typical corner, which met
hold all the same. The run took 44 minutes, not the 30 aimed at: each
detailed route reads the whole die again (pin access 4 minutes, first
pass 7) however few nets changed.

Only the checks named above ran on the ECO's database. DRC, LVS, clocks,
equivalence and the gate-level simulations were not run on it. Its
decaps are 301 fewer than r011's, and the IR drop was not checked again.

7 The ECO in the chain: trials on r014 and r015
================================================

``make signoff`` runs the ECO between the detailed route and the final
stage since commit 8b6ecb6. Three trials of the ECO on routed databases
decided its present form (commit 995bd60). Each ran ``make eco`` on a copy
of a clean run's routed database in a flow variant of its own, then the
final stage, and sign-off's slack, electrical and clock checks (``signoff
run -D variant=... --only slack,clocks,electrical``).

.. list-table::
   :header-rows: 1
   :widths: 13 27 20 20 20

   * - Trial
     - ECO form
     - Setup, slow (worst, endpoints)
     - Hold, worst of three corners
     - Electrical at slow
   * - E1 on r014
     - commit 8b6ecb6: hold sessions at the fast corner alone
     - -1.163 ns, 66 (r014 before: -0.737, 61)
     - +0.037 ns (before: -0.560)
     - 4 slew, 2 capacitance, 1 fanout
   * - E2 on r015
     - hold sessions at the slow and fast corners, setup repair without
       rebuffering, platform wire RC for unrouted nets
     - -0.693 ns, 10; recovery -0.095 ns, 16
     - +0.051 ns
     - 1 capacitance (615.6 fF against 600), 1 fanout
   * - E3 on r015
     - as E2, with the fitted wire RC and a 30% detour allowance at the
       slow corner for unrouted nets
     - +0.004 ns, none
     - +0.049 ns
     - 1 capacitance (302.3 fF against 300), 1 fanout

What each trial showed:

- E1: the hold sessions with the fast corner alone inserted hold buffers
  without seeing setup at the slow corner. After them the next setup
  session read func setup at -1.26 ns (estimated) where the first session
  had left +0.05 ns, and the resizer's rebuffering strung 25 unit buffers
  in series on one path (``rebuffer18839`` to ``rebuffer18863``, about 3 ns
  once routed). Hold was met at every corner, setup got worse. The same
  ECO in the chain of r015 left setup at -0.719 ns (8 endpoints) and reset
  recovery at -0.358 ns (48), with a fast-corner hold buffer
  (``hold17931``, 0.77 ns) at the head of the worst path.
- Removing the rebuffer chains inside the incremental global route stops
  it (``GRT-0703``, 68 chained buffers in the first session on r015), so
  the setup repair now runs with ``-skip_buffering``; slew and capacitance
  buffering stay with ``repair_design`` before it.
- E2 and E3: with both corners in a hold session, the divided clocks take the
  slow latency up to the divider at the fast corner too, and the session
  read hold -2.5 ns and setup -4.3 ns on the symbol registers, which
  neither corner alone shows. In the chain (commit 995bd60, not yet in
  these trials) those paths are false in the two-corner session and left
  to a last session of each mode with the fast corner alone.
- E3 against E2: the only difference is the wire RC of the nets without
  wires. The placement estimate reads the rerouted nets short; with the
  30% allowance at the slow corner, setup went from -0.693 to +0.004 ns and
  recovery from -0.095 ns to met.

The fanout miss and the clock-pin slew miss that E2 and E3 keep (one
buffer with 9 loads, 239.5 ps on ``u_seq/seq_gate_en``) belong to r015's
clock tree, which the ECO does not touch; commit 995bd60 fixes both in the
tree step. DRC, LVS and the own checks were not run on the trials'
databases.

8 The second round: trial on r016
=================================

On r016 the ECO of commit 995bd60 left setup at -1.299 ns (26 endpoints)
and 16 slew and 3 capacitance pins over: nets that the ECO rerouted came
out far longer than their estimate (``runs/r016_clean_eco.rst``). A second
round of the same sessions on the first round's database, extracted again,
judges those nets by their real wires. Its first try stopped in
``repair_design`` with ``EST-0104`` (inconsistent parasitics state): the
ECO route places fillers and joins them to the supplies, and the session
takes them away after it has read the parasitics. Five variants of the
first session on the same database located it: clearing the routing
guides, setting the parasitics source again, and dropping the estimates of
unrouted nets each still stopped, while taking the fillers away before the
parasitics are read passed. The second round now starts from a copy
without fillers (``flow/eco_unfill.tcl``).

The trial ran ``make final`` on a copy of r016's first-round database
(the second round and the final stage), then sign-off's slack, electrical
and clock checks.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (sign-off)
     - r016, one round
     - r016, two rounds
   * - setup WNS, func and mbist, slow
     - -1.299 ns, 26 endpoints
     - -0.064 ns, 3 endpoints
   * - hold WNS, worst of three corners
     - met
     - +0.035 ns
   * - slew, capacitance, fanout pins over
     - 16, 3, 0
     - 0, 0, 0
   * - clock items
     - all pass
     - all pass

The second round's first session read setup at -1.30 ns, as sign-off did,
and left +0.13 ns (estimated) after rerouting 44 nets. The three endpoints
left are the transform's ``x[32]`` and its neighbours, fed from
``g_port[6].capture[17]``, whose output still runs 330 um to a repair
buffer (0.84 ns for the net and the buffer). DRC, LVS and the own checks
were not run on this database; the run of the chain with both rounds is
r017.

9 A third round: trial on r017
==============================

r017 ran the chain with both rounds (``runs/r017_clean_signoff.rst``):
setup and hold met everywhere, and two pins about 0.5% over their limits at
the slow corner (``fanout12876/A`` at 2.518 ns against 2.507,
``g_port[1].capture[43]/Q`` at 301.4 fF against 300). A third round of the
same sessions on a copy of r017's second-round database (a Makefile target
outside the repository) rerouted 16 nets and left both pins as they were:
its electrical repair reported 2 slew and 11 capacitance violations and
inserted and resized nothing, since it plans buffers on Steiner estimates,
which read these routed nets under their limits. Sign-off's slack,
electrical and clock checks on the result: setup +0.071 ns, hold
+0.031 ns, the same two electrical pins and the same ``sym_clk_div`` port
skew (0.648 ns). A third round of repair sessions is therefore not in the
chain; section 10 gives the round that replaced it.

10 A third round that sizes and trims: trial r018t on r017
==========================================================

The third round in the chain (``flow/eco_trim.tcl``, run in a session of
``flow/eco.tcl``) works on the second round's database, extracted again,
at the slow corner. It reads every pin within 5% of its slew or
capacitance limit from the timer and sizes each driver one step up,
outside the footprint rule that keeps the repair sessions from doing so.
It then takes the registers on the paths to each output, grouped by clock,
and gives each register more than 0.3 ns ahead of the others' mean delay
cells at its clock pin, measured one at a time, until it is within
0.15 ns of that mean. Hold sessions in every mode follow, the first at the
slow corner alone, and the ECO route lays the changed nets.

The trial ran these steps on a copy of r017's second-round database. Its
session reported:

.. code-block:: text

   ECO: fanout12876/A                          2.5182 against 2.5074, driver fanout12877
   ECO: u_core/u_xform/u_port/g_port[1].capture[43]$_DFFE_PP_/Q  0.3014 against 0.3000, ...
   ECO: 5 drivers sized up
   ECO: 20 output registers in clock sym_clk_div
   ECO: clock sym_clk_div register u_core/u_out/sym_valid_q$_DFF_PN0_ from 5.321 ns
        to 6.152 ns toward 6.154 ns, 2 cells

Three faults were found on the way and fixed before the chain took the
round. The first version named a net of its own ``output``, which is the
session's name for its output database, and the database was written under
the net's handle. The legaliser could not fit the wider port-block
registers into their full rows and, in the session's fallback, moved clock
buffers and registers there by up to 141 um; a wider cell now pushes its
row neighbours into the gaps beyond them, to the right or else to the left,
never past a clock cell or the row's end, and the session's restore of the
flow's buffer positions spares cells so placed. Last, the later clocks took
hold slack from the paths into the two registers (-0.16 ns at the slow
corner, estimated). The trim session cannot repair it itself, since after
its own edits the estimator refuses (``EST-0104``), so hold sessions
follow: they inserted 4 hold buffers at the slow corner and 2 at the fast
one, and none in the test modes.

Sign-off's slack, electrical and clock checks on the trial's database:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (sign-off)
     - r017
     - r017 with the third round
   * - setup WNS, func and mbist, slow
     - +0.047 ns
     - +0.049 ns
   * - hold WNS, worst of three corners
     - +0.031 ns
     - +0.050 ns
   * - slew, capacitance, fanout pins over
     - 1, 1, 0
     - 0, 0, 0
   * - ``sym_clk_div`` port registers, slow
     - 5.042 to 5.900 ns, 0.648 ns from the mean
     - 5.777 to 5.900 ns, 0.062 ns from the mean
   * - clock items
     - 2 fail (port skew, func and mbist)
     - all pass

Both checks failed only on their pending rows, which had nothing left to
excuse; the rows were removed. DRC, LVS, antennas and the own checks were
not run on the trial's database; the run of the chain with three rounds is
r018.
