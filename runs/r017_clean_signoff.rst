.. ==========================================================================
.. r017_clean_signoff.rst  make signoff from a clean checkout, two ECO rounds
.. ==========================================================================

=========================================================
r017 make signoff from a clean checkout, two ECO rounds
=========================================================

1 Result
========

Run r017 is ``make signoff`` in a fresh clone with an empty build folder,
started at commit 14baa1c (the rows' NW.b1 rule of r015's GDS, the ECO at
eight threads). When the ECO's first round had written its database, the
clone was moved to commit d8df968, which adds the ECO's second round
(``flow/eco_unfill.tcl`` and the Makefile's ``eco_round``), and ``make
signoff`` was started again in it. No input of an earlier stage differs
between the two commits, so the content stamps kept synthesis to the first
ECO round, and the chain went on with the second round, the final stage,
GDS, the whole sign-off run and the project's own checks.

Verdict: SIGNOFF FAIL, with 23 checks passed. Failed: ``slack`` and
``drc``, each only because its pending row (written for r014) had nothing
left to excuse, so both rows were taken out; and ``record``, since
``runs/signoff.csv`` held r014's hold slack and power (recorded again from
r017 afterwards with ``--record``). Open: electrical (two pins about 0.5%
over), clocks (the divided clock's port skew, 0.648 ns against 0.5) and the
routing top-layer ``tool:`` row. Setup and hold are met in every mode at
every corner, DRC has no marker, LVS passes 26 of 26, and every project
check passes.

.. image:: r017_route.png
   :width: 480

.. image:: r017_clock.png
   :width: 480

2 Figures
=========

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (sign-off unless named)
     - r014
     - r015
     - r017
   * - setup WNS, func and mbist, slow
     - -0.737 ns, 61
     - -0.719 ns, 8
     - +0.047 ns
   * - setup WNS, shift, slow
     - met
     - +0.076 ns
     - +0.184 ns
   * - reset recovery, slow
     - +0.675 ns
     - -0.358 ns, 48
     - met
   * - hold WNS, slow / typical / fast
     - -0.524 / -0.529 / -0.560 ns
     - +0.141 / +0.095 / +0.052 ns
     - +0.065 / +0.062 / +0.031 ns
   * - slew, capacitance, fanout pins over, slow
     - 1, 3, 1
     - 0, 1, 1
     - 1 (2.518 ns against 2.507), 1 (301.4 fF against 300), 0
   * - clock-pin slew at typical
     - 387.0 ps, 9 pins
     - 240.0 ps, 1 pin
     - none over
   * - port skew, ``sym_clk_div``, slow
     - 0.033 ns
     - within
     - 0.648 ns, 2 of 20 registers (limit 0.5)
   * - port skew, ``clk`` in shift, slow
     - 1.41 ns (limit 1.2)
     - within
     - within
   * - DRC markers
     - 1 (NW.b1)
     - 1 (NW.b1)
     - 0
   * - LVS
     - 26 of 26
     - 26 of 26
     - 26 of 26
   * - router violations, antennas
     - 0, 0
     - 0, 0
     - 0, 0
   * - power, workload / idle / partial (``make power``)
     - 34.67 mW, 11.1%, 31.9% (annotation floor failed)
     - 35.18 mW, 11.2%, 32.3%
     - 35.07 mW, 10.7%, 32.0%
   * - IR drop at 1.25 x full load, VDD / VSS (``make ir-drop``)
     - 0.60%, 0.38%
     - 0.60%, 0.38%
     - 0.67% (8.03 mV), 0.36% (4.29 mV)
   * - utilisation after routing (``make utilisation``)
     - 56.7%
     - 56.9%
     - 57.0%
   * - port-block group skew, slow (``make clock-tree``)
     - 1.870 ns
     - 1.256 ns
     - 1.287 ns
   * - scan-shift, reset-x, idle-macros, bist-fault, gate-coverage,
       pad-sides, tm2-spacing, signal-layers
     - pass
     - pass
     - pass

3 The ECO's two rounds
======================

The first round's first session read func setup at -0.45 ns (TNS -5.3 ns)
and hold at 0.00 ns on the routed design (sign-off's parasitics), and left
+0.07 ns after its repair; the whole first round rerouted 417 nets. The second
round's first session read +0.03 ns on the first round's extracted wires,
so the first round's rerouted nets had come out close to their estimates
this time, and it rerouted 99 more nets (93 of them for hold at both
corners). Sign-off then read setup +0.047 ns and hold +0.031 ns.

4 Open and their causes
=======================

- Electrical: ``fanout12876/A`` (slew 2.518 ns against 2.507) and
  ``u_xform/u_port/g_port[1].capture[43]/Q`` (301.4 fF against 300), both
  at the slow corner and both about 0.5% over. A third ECO round on r017's
  database (trial in ``runs/eco.rst`` section 9) found them in its
  electrical repair and changed neither: the repair plans its buffers on
  Steiner estimates, which read these routed nets under their limits.
  Sizing up their drivers, which the ECO's footprint rule does not allow,
  is the fix not yet made.
- Clocks: the divided clock's 22 registers hang under two branches: the 20
  symbol data and channel registers behind their clock gate
  (``u_out/_4030_``), whose tree the splitting cloned, and ``sym_valid_q``
  and ``sym_first_q`` under the tree builder's own delay buffers. At the
  slow corner the second branch arrives 0.648 ns before the mean of the
  twenty (5.042 against 5.689 ns). The tree balance raises each group's
  mean, not the branches inside the divided group; it passed in r014 and
  r015 (0.03 ns and within) with a different placement.
- DRC: the NW.b1 marker above ``u_tap0`` of r014 and r015 is gone: the
  MX row that stood 2.18 um above the tap store is cut there (commit
  14baa1c).
- The ``record`` check read r014's figures (hold slack and power) and
  failed; the figures were recorded again from r017.
- The routing top-layer item stays a ``tool:`` row.

5 Not checked
=============

The release run (``signoff run --release``, from the project's root with
the lock beside it) on r017's database gave SIGNOFF FAIL with 26 checks
passed, the lock and ``record`` among them. It failed electrical, clocks
and the routing top-layer item, since a release run fails every open item,
and DRC, only because it read the drc pending row before that row was
taken out; it skips the kit's extra DRC rules for a release of over 10,000
cells, which the plain run ran. The handoff views were written by
``make handoff`` from r017's database into a scratch folder (GDS, LEF,
netlists with and without supplies, Liberty and SPEF at three corners, SDC
per mode, pinout) and were not read back by any check.
