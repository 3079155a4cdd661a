.. ==========================================================================
.. r018_clean_signoff.rst  make signoff from a clean checkout, three ECO rounds
.. ==========================================================================

===========================================================
r018 make signoff from a clean checkout, three ECO rounds
===========================================================

1 Result
========

Run r018 is ``make signoff`` in a fresh clone with an empty build folder,
started at commit 702dab5, which adds the ECO's third round. While the
first make was in detailed routing, the trial of that round on r017's
database (``runs/eco.rst`` section 10) found the faults that commit
f7c5cfb fixes, so the make was stopped and started again in the clone at
f7c5cfb. That commit changes only the ECO's scripts and the Makefile's
third-round recipe, so the content stamps kept synthesis, floorplan,
placement, the tree and global routing, and the detailed route and every
later stage ran at f7c5cfb. The clone was moved to ccbea92 during the
ECO's first round; that commit removes the electrical and clock rows from
``signoff/pending``, which no stage reads.

Verdict: SIGNOFF OPEN, with 28 checks passed and one open. The open item
is the routing check's top-layer item, the ``tool:`` row: the 50 port
nets' pins on the bond pads lie on TopMetal2. Setup, hold, electrical
limits, clock-pin slew and port skew are met in every mode at every
corner; DRC has no marker, LVS passes 26 of 26, antennas and the router
are clean, ``record`` passes against r017's figures, and every project
check passes. Lock, frozen, rebuilt, levels and faults do not apply to the
clone (no lock beside it, nothing frozen, no rebuilt view, no partition,
no fault listed).

The ECO's first two rounds repeated r017's exactly (the same log lines
and slack in every session), and the third round's sessions repeated the
trial's; sign-off's figures equal the trial's to the picosecond.

.. image:: r018_route.png
   :width: 480

.. image:: r018_clock.png
   :width: 480

2 Figures
=========

The figures of r017 and r018 are compared below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (sign-off unless named)
     - r017
     - r018
   * - setup WNS, func and mbist, slow
     - +0.047 ns
     - +0.049 ns
   * - setup WNS, shift, slow
     - +0.184 ns
     - +0.184 ns
   * - hold WNS, slow / typical / fast
     - +0.065 / +0.062 / +0.031 ns
     - +0.071 / +0.108 / +0.050 ns
   * - slew, capacitance, fanout pins over, slow
     - 1 (2.518 ns against 2.507), 1 (301.4 fF against 300), 0
     - 0, 0, 0
   * - clock-pin slew at typical, worst
     - 136 ps
     - 136 ps
   * - ``sym_clk_div`` port registers, slow
     - 5.042 to 5.900 ns, 0.648 ns from the mean (limit 0.5)
     - 5.777 to 5.900 ns, 0.062 ns from the mean
   * - DRC markers, LVS
     - 0, 26 of 26
     - 0, 26 of 26
   * - router violations, antennas
     - 0, 0
     - 0, 0
   * - cell area, wire length
     - 1,125,336 um2, 5.325 m
     - 1,125,510 um2, 5.326 m
   * - sign-off power, IR drop at that power
     - 69.39 mW, 0.32%
     - 69.40 mW, 0.32%
   * - project checks
     - pass
     - pass (all 13)

3 The ECO's third round
=======================

The round's session read the second round's routed database, extracted
again, at the slow corner:

.. code-block:: text

   ECO: fanout12876/A                          2.5182 against 2.5074, driver fanout12877
   ECO: fanout12877 sg13g2_buf_1 -> sg13g2_buf_2
   ECO: u_core/u_xform/u_port/g_port\[1\].capture\[43\]$_DFFE_PP_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   ECO: u_core/u_xform/u_port/g_port\[6\].capture\[51\]$_DFFE_PP_ takes room on its right, 10 cells shifted
   ECO: 5 drivers sized up
   ECO: clock sym_clk_div register u_core/u_out/sym_valid_q$_DFF_PN0_ from 5.321 ns to 6.152 ns toward 6.154 ns, 2 cells
   ECO: 12 cells moved, 81 nets to route again

Five drivers were sized one step up (one buffer, one OR gate and three
port-block registers); 12 neighbours and one of the sized registers moved
by one site in their rows to make room, and ``sym_valid_q`` and ``sym_first_q`` each took a ``dlygate4sd3_1`` and a
``dlygate4sd1_1`` at their clock pins. The slow-corner hold session found
3 endpoints at -0.22 ns (estimated, the paths from the output unit's slot
counter into the two registers) and inserted 4 hold buffers; the fast one
inserted 2; the test modes needed none. The ECO route rerouted the changed
nets with no router violation and no antenna.

4 Open and their causes
=======================

- The routing top-layer item stays a ``tool:`` row: the check counts port
  pins, and a padded chip's ports are the bond pads' pins on TopMetal2.
  ``make signal-layers`` on the final DEF finds no routed wire or via above
  Metal5.
- The specification's clock-tree targets (section 8.4) are not met in six
  of the nine ``clk`` groups (``make clock-tree``); sign-off's clock checks
  pass.

5 Not checked
=============

The delay cells of the clock trim were measured at their registers before
legalisation, which placed them 19 to 30 um away. The flow measured
6.152 ns at ``sym_valid_q``, which is 5.873 ns after the flow's offset to
sign-off at that register before the trim (0.279 ns); sign-off read
5.866 ns on the routed design.

The project's checks that ran after sign-off, all passing: scan-shift (4
chains, 1,607, 1,608, 1,608 and 1,608 shift cycles), reset-x (104 of 104
control outputs known), idle-macros, bist-fault (fb0 0x001, ws5 0x080,
tap1 0x800, clean 0x000), activity, power (idle 10.7%, partial 32.0% of
35.08 mW), ir-drop (VDD 0.669%, VSS 0.357% at 1.25 times full load),
gate-coverage (95.2%, 88.0% behind a root gate), utilisation (57.0%),
clock-tree, pad-sides, tm2-spacing (0 markers) and signal-layers (none of
1,105,812 segments above Metal5).

The release run (``signoff run --release``, from the project's root with
the lock beside it, on r018's database) gave SIGNOFF FAIL with 29 checks
passed, the lock and ``record`` among them, and failed only the routing
top-layer item, since a release run fails every open item; it skips the
kit's extra DRC rules for a release of over 10,000 cells, which the plain
run ran. ``runs/signoff.csv`` was recorded again from r018 afterwards
(``--record`` with slack, power, placement and routing). The hand-off
views were written by ``make handoff`` from r018's database into a scratch
folder (GDS, LEF, netlists with and without supplies, Liberty and SPEF at
three corners, SDC per mode, pinout) and were not read back by any check.
