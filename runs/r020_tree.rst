.. ==========================================================================
.. r020_tree.rst  The new clock tree built end to end, and why its routed
..                groups drifted
.. ==========================================================================

===========================================================
r020 the clock tree of specification 8.4 built end to end
===========================================================

1 Result
========

Run r020 is ``make signoff`` in a fresh clone of commit 79c4271 with an
empty build folder, started at 04:50. Commit 79c4271 holds the tree of
specification section 8.4 as first built: ``sg13g2_buf_8`` and
``sg13g2_buf_4`` in place of ``sg13g2_buf_16``, no dummy loads, upper
buffers on nets over 200 um sized to ``sg13g2_buf_16``, and every branch
and group balanced on placement parasitics, and a ``make clock-tree`` that
fails on every target of section 8.4. It is a development run, not a
release: it met the clock-power targets and kept setup and hold
met in every mode at every corner, and it misses sign-off's port skew in
``shift`` mode and seven of ``make clock-tree``'s targets (sections 2 and
5). The whole ``make signoff`` could not finish inside the working
session. Its sign-off run passed every check but the clocks check
(function, logic, timing, layout, power, IR and LVS, 26 of 26 items) and
was still in DRC, with the kit's extra rules, when the session ended, so
DRC is not judged for r020. The project's own checks that ``make
signoff`` runs after it were run separately on the database (below).

At the tree stage, read by ``make clock-tree``'s own code on placement
parasitics with the flow's wire model, every target of section 8.4 was
met. Once routed and extracted, five were missed: the working-store and
BIST groups' skew (0.76 and 0.83 ns), the decision group's skew
(0.57 ns), the group means' spread (0.43 ns) and the core clock's mean
insertion (3.61 ns). The cause is in section 3: the clock nets round the
macro column route at 2 to 2.5 times their bounding box, which placement
parasitics cannot see. A global route of r020's own tree-stage database
reads the routed figures within 0.06 ns (section 2), so the flow now
balances the tree on global routes (a setting of the flow, trial t19,
section 4).

.. image:: r020_route.png
   :width: 420

.. image:: r020_clock.png
   :width: 420

The second picture draws each clock net of r020's final database as lines
from its driver to its loads, coloured by root gate: the working-store
trees (teal) and the BIST trees (pink) fill the channels between the
macros of the west column, and the BIST nets' vertical lines at about a
third and half of the column's width cross the macros from channel to
channel; routed, those nets go round the macros' ends (section 3).

2 The tree at each stage
========================

The table lists ``make clock-tree``'s slow-corner figures of r020's tree
read three ways: on the tree-stage database with placement parasitics
(the parasitics the balance used), on the same database after a global
route of the whole design as the routing stage makes it, and on the
detailed-routed database (``5_route.odb``) with the routed ECO's
extraction, which is made as sign-off makes its own. Register skew and
means count registers only.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (slow corner)
     - tree stage, placement
     - tree stage, global route
     - routed, extracted
   * - ``u_gate_bist`` skew / mean (ns)
     - 0.173 / 3.220
     - 0.739 / 3.918
     - 0.827 / 3.860
   * - ``u_gate_dec``
     - 0.317 / 3.230
     - 0.532 / 3.648
     - 0.568 / 3.641
   * - ``u_gate_eng``
     - 0.278 / 3.181
     - 0.283 / 3.443
     - 0.264 / 3.431
   * - ``u_gate_out``
     - 0.092 / 3.233
     - 0.095 / 3.485
     - 0.105 / 3.449
   * - ``u_gate_res``
     - 0.064 / 3.227
     - 0.079 / 3.604
     - 0.092 / 3.552
   * - ``u_gate_seq``
     - 0.203 / 3.186
     - 0.332 / 3.578
     - 0.358 / 3.528
   * - ``u_gate_smprd``
     - 0.084 / 3.229
     - 0.084 / 3.654
     - 0.105 / 3.620
   * - ``u_gate_wsp``
     - 0.207 / 3.156
     - 0.602 / 3.889
     - 0.757 / 3.863
   * - group means' spread (limit 0.3)
     - 0.077
     - 0.476
     - 0.432
   * - core clock mean insertion (below 3.27)
     - 3.205
     - 3.638
     - 3.614
   * - free registers within 0.5 ns of the groups' mean
     - met (3.19 to 3.35)
     - met (3.27 to 3.57)
     - met (3.21 to 3.51)
   * - divider against its goal (within 0.25)
     - met (2.463, goal 2.433)
     - missed (2.555, goal 3.118)
     - missed (2.484, goal 3.063)
   * - ``sym_clk_div`` port registers' spread (limit 0.5)
     - 0.161
     - 0.148
     - 0.148
   * - largest clock buffer load count (limit 8)
     - 8
     - 8
     - 10 (five antenna diodes)

The placement estimate reads the groups beside the macro column (the
working store and the BIST collars) 0.6 to 0.7 ns early and the others
0.2 to 0.4 ns early, so the balance raised the wrong groups. The global
route of the same database misses the routed means by at most 0.06 ns and
the insertion by 0.03 ns; its skew is up to 0.16 ns short in the working
store, whose routed nets still differ from their global routes.

The divider missed its goal because the goal moved: it is set at the tree
stage 0.8 ns short of the latest group as the placement estimate read it,
and the latest group came out 0.6 ns later once routed.

The tenth load of ``clknet_1_0_0_clk_core``, the core clock's trunk below
the pad, is one of five antenna diodes that the detailed router's antenna
repair put on that net (``ANTENNA_76`` to ``ANTENNA_80``), beside the
delay cells that balance the free tree. The tree leaves that net with 8
loads; a diode is an input of the kit's Liberty, so the check counts it.

3 Why the routed clock nets are longer
======================================

Each clock net's routed wire was set against the bounding box of its pins
on the routed databases of r019 and r020. Over all clock nets the routed
wire is 1.24 times the bounding boxes in both runs, but not evenly:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock nets named by tree (routed wire / bounding box)
     - r019 (release 1.0.1)
     - r020
   * - working-store trees (``clk_wsp``)
     - 15.6 / 6.4 mm (2.44)
     - 15.5 / 6.3 mm (2.46)
   * - BIST trees (``clk_bist``)
     - 41.2 / 22.2 mm (1.86)
     - 36.2 / 18.5 mm (1.96)
   * - decision trees (``clk_dec``)
     - 85.4 / 74.4 mm (1.15)
     - 82.7 / 72.0 mm (1.15)
   * - all other clock nets
     - 196.3 / 169.2 mm (1.16)
     - 192.3 / 166.4 mm (1.16)

The working-store port registers and the BIST collars stand in the
channels between the stacked macros of the west column, and a net from a
buffer in one channel to a sink in the next routes round the end of the
macro between them: ``clknet_3_1_0_u_core/clk_bist_regs`` has three pins
within a box of 250 um and 1,660 um of routed wire, and
``clknet_0_u_core/clk_wsp`` carries 3,286 um for a box of 976 um
(0.56 pF on the extracted net, 0.64 ns of slew at its loads). Placement
parasitics take a Steiner tree over the macros and see none of it. The
same nets route the same way in r019, whose tree had ``sg13g2_buf_16``
everywhere; its working-store group's routed skew was 1.25 ns.

4 Balance on global routes (trial t19)
=====================================

Trial t19 reran the tree stage of r020's placement with the balance
reading a global route of the whole design, rerouted incrementally after
each pass (``CLOCK_BALANCE_ON = global_route`` in ``flow/cts.mk``), then
the routing stages at six threads and the routed ECO's extraction, and
was read by ``make clock-tree`` on the routed database. Since the tree is
unbalanced when the global route is made, cells are only added, and every
branch and group is raised to the latest one that the route shows. The
tree stage took 17 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slow corner, routed and extracted)
     - r020 (placement)
     - t19 (global route)
   * - root-group register skew (limit 0.5 ns)
     - 0.09 to 0.83 ns, three groups over
     - 0.09 to 0.59 ns, two over (BIST 0.510, working store 0.589)
   * - group means (spread limit 0.3 ns)
     - 3.431 to 3.863 ns (0.432)
     - 3.906 to 4.053 ns (0.148)
   * - free registers, divider, port registers
     - met, missed, met (0.148 ns)
     - met, met, met (0.127 ns)
   * - core clock mean insertion (below 3.27 ns)
     - 3.614 ns
     - 3.932 ns
   * - ``sym_clk_q``
     - 4.066 ns
     - 4.732 ns
   * - clock power, estimate (r019's tree 128.8)
     - 86.0
     - 89.9
   * - largest clock buffer load count
     - 10 (antenna diodes)
     - 10 (antenna diodes)

On global routes the groups' means come together and the divider meets
its goal, but every group is raised to the working-store and BIST trees,
whose routed nets are the longest, so the insertion rises by 0.32 ns over
r020 and ``sym_clk_q`` by 0.67 ns. In r020 the ``shift`` mode's setup
after the second ECO round was +0.01 ns against +0.18 ns in r019 at
0.35 ns more insertion; the shift-mode output paths start at the core
clock's registers and at ``sym_clk_q`` (review row TR-2), so t19's tree
would cost them about 0.3 ns more. The two groups still over 0.5 ns of
skew are the two whose nets detour most. ``make clock-tree`` on t19
therefore fails on four items, r020 on seven.

The global-route balance is kept in the flow as a setting, and the flow
keeps the placement balance, which r020 built from start to end, until
the trees beside the macro column are fixed at their cause (section 6).

5 Power and sign-off
===================

Sign-off's timing, layout and power checks were run on r020's database
from the project's root (``signoff run signoff/leola_mud.toml -D
variant=r020 --only timing,layout,goals``, the variant a link to the
clone's results), while the clone's own sign-off run was still on DRC.
Its figures are listed beside release 1.0.1's (run r019):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (sign-off unless named)
     - r019 (release 1.0.1)
     - r020
   * - setup WNS, all modes, slow
     - +0.049 ns
     - +0.015 ns
   * - hold WNS, all corners
     - +0.050 ns
     - +0.036 ns
   * - slack, electrical, routing, antenna, grid, IR
     - pass
     - pass (63, 28, 5, 1, 11 and 2 items)
   * - clocks
     - pass
     - fail: port skew in ``shift`` at slow, 1.926 ns against 1.2 ns
       (``u_core/u_ring/tap_h[29]`` at 5.604 ns, mean 3.678 ns, 278 of
       1,435 port registers over)
   * - chip power, clock group
     - 69.40 mW, 15.99 mW
     - 64.26 mW, 10.59 mW
   * - cell area, wire length
     - 1,125,510 um2, 5.326 m
     - 1,087,461 um2, 5.310 m
   * - ``make power``: standard cells at full load, clock network
     - 35.082 mW, 12.797 mW
     - 31.320 mW, 8.771 mW (28.0%)
   * - ``make power``: idle (clock), one channel of 32 codes
     - 3.757 mW (2.926), 11.225 mW; 10.7% and 32.0%
     - 3.216 mW (2.363), 9.745 mW; 10.3% and 31.1%
   * - ``make clock-tree`` slow / typical / fast
     - 7 misses on the targets of section 8.4 (no targets then)
     - 7 misses / 2 (tap1 macro clock pin 175 ps, 10 loads) / 1 (10 loads)

The clock network's power fell by 4.03 mW (31.5%) at full load and by
0.56 mW at idle. The standard cells fell by 3.76 mW, 0.26 mW less than
the clock saving: the cells outside the clock network draw 22.55 mW
against 22.29 mW in r019. The cause was not traced; the registers' own
clock-pin power is counted with the registers, and slower leaf slews
would raise it.

By ``make clock-power`` (run workload), the 8.77 mW divide into
``sg13g2_buf_8`` 4.41 mW (1,893 cells), ``sg13g2_buf_16`` 2.65 mW (261),
``sg13g2_buf_4`` 0.70 mW (342), ``sg13g2_buf_2`` 0.46 mW (281) and delay
cells 0.74 mW; by group the working store 2.92 mW, the free registers
1.46, the decision unit 1.21 and the sequencer 1.15 mW. 1,428 of the
leaf buffers are ``sg13g2_buf_8`` (2.55 mW), since the tree builder sizes
leaves from its buffer list; it was given ``sg13g2_buf_4`` for the sink
clusters only.

The port-skew failure is a fault of the group balance, found on this run:
the free tree's roots were delayed as a whole, and one of them
(``clkbuf_leaf_2_clk_core``) also drives the ring clock mux's test input,
which in ``shift`` mode carries the core clock to the ring's 568
registers. Four delay cells and two buffers stood above it. The group
balance now splits a root whose cone holds a mux's test input, as it does
for a root gate or the divider (``flow/clock_group.tcl``). At the tree
stage of r020's placement (trial t21) the ring registers then arrive in
``shift`` mode at 1.28 ns on average at the fast corner against 1.39 ns for
all registers, where r020's tree gave 2.10 ns; the functional tree's
figures of section 2's first column repeat within 0.001 ns, except the
sample-read group's skew (0.084 to 0.093 ns).

The tap1 macro's clock pin (175 ps at typical) and the trunk's ten loads
(review row TR-9) are left open. Sign-off's clocks check passed every item
but the port skew (its clock-slew figure is 120 ps), and its electrical
check passed with no fanout over 8, so it does not count the antenna
diodes as loads; ``make clock-tree`` counts them.

6 Not run, and what is next
===========================

Not run on r020: the hand-off views and the release run, and DRC to its end. The routed ECO added no delay cells at the
output registers' clocks (its third round found the 20 ``sym_clk_div``
output registers within 0.3 ns of their mean).

The groups beside the macro column decide what is left: their routed
nets detour round the macros, so balanced on placement parasitics they
come out 0.4 ns late and skewed (r020), and balanced on global routes
every other group is raised to them (t19, 3.93 ns of insertion, which the
``shift`` mode's output paths cannot afford). The next step is a tree
whose leaves stay inside one channel between macros and whose upper nets
reach each channel from the column's open side, so that the detours go
before the balance; then the group balance on global routes, and the
tap macros' leaf and the trunk's antenna diodes.
