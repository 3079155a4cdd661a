.. ==========================================================================
.. r014_clean_signoff.rst  make signoff from a clean checkout
.. ==========================================================================

==========================================
r014 make signoff from a clean checkout
==========================================

1 Result
========

Run r014 is ``make signoff`` in a fresh clone with an empty build folder,
started at commit efd7dda. Before its GDS step the clone was moved to
commit dc37570, whose only change is the density fill of
``flow/gds_finish.py``, so that the GDS carries it. The make chain rebuilt
every stage from synthesis, ran the whole sign-off and the project's own
checks. Verdict: SIGNOFF FAIL. Twenty-three checks pass, among them bench,
gatesim, coverage, mutants (27 of 30, 14 of 20 in control), equiv, rtl,
crossings (8 of 8, with the entry corrected after r013), LVS, antenna,
grid, IR and power. Slack, electrical, clocks, DRC and the routing
top-layer item are open (``signoff/pending``), and the check ``record``
failed because ``runs/signoff.csv`` still held r009's figures; it was
recorded again from r014 afterwards.

.. image:: r014_route.png
   :width: 480

.. image:: r014_clock.png
   :width: 480

The clean run found a fault of the make chain: the power check reads the
activity of three netlist simulations that only ``make activity`` makes,
and ``make signoff`` did not run it, so power and the IR drop that reads
power's per-instance file failed. ``make signoff`` now runs ``activity``
before ``power`` (commit after dc37570), and both were run again on r014's
database in the same clone.

2 Figures
=========

Sign-off's figures, r013 beside r014.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - r013
     - r014
   * - synthesised cells
     - 59,490
     - 59,462
   * - die outline (limit 6,563,692 um2)
     - 2,462.0 x 2,666.0 um
     - 2,447.0 x 2,666.0 um, 6,523,702 um2
   * - utilisation after routing (own check)
     - 56.3%
     - 56.7%
   * - setup WNS, func slow
     - -0.737 ns, 3 endpoints
     - -0.737 ns, 61 endpoints, TNS -14.1 ns
   * - hold WNS, slow / typical / fast
     - +0.049 / -0.119 / -0.200 ns
     - -0.524 / -0.529 / -0.560 ns (143, 448, 697 endpoints)
   * - slew, capacitance, fanout pins over, slow
     - 4, 1, 1
     - 1, 3, 1
   * - clock-pin slew at typical
     - 299.4 ps, 29 pins
     - 387.0 ps, 9 pins
   * - divider port skew, shift, slow
     - 1.74 ns
     - 1.41 ns
   * - DRC markers (kit deck with the extra rules)
     - not reported (run stopped)
     - 1 (NW.b1 at the tap stores' top edge); the fill's 27 and M2.b are gone
   * - LVS
     - 26 of 26
     - 26 of 26
   * - global-route overflow, router violations, antennas
     - 0, 0, 0
     - 0, 0, 0

The clock groups at the slow corner (``make clock-tree``):

::

    clock          group          registers macros      min      max     mean     skew     slew
    clk            u_gate_bist          248      0    2.877    3.445    3.159    0.569    0.457
    clk            u_gate_dec          2026      2    2.594    3.514    3.265    0.920    0.190
    clk            u_gate_eng           922      0    2.514    3.187    3.046    0.673    0.105
    clk            u_gate_out           717      0    2.444    3.158    2.992    0.715    0.045
    clk            u_gate_res           135      0    3.067    3.634    3.389    0.567    0.055
    clk            u_gate_seq           304      0    2.825    3.177    3.005    0.352    0.050
    clk            u_gate_smprd          82      2    2.908    3.379    3.206    0.471    0.049
    clk            u_gate_wsp          1116      8    2.541    4.410    3.769    1.870    0.199
    clk            free                 207      0    1.831    3.793    2.833    1.961    0.285

3 Diagnosis
===========

Hold is worse than in r013 and setup has more failing endpoints, though the
worst setup figure is the same. The flow changes between the two runs were
the leaf buffers moved to their sinks, a third round of cloning, the
divider's delay, the scan chains stitched after global placement and the
repair of ``test_mode``'s net. The hold misses at the slow corner are BIST
collar registers into the SRAMs' BIST address pins in the working-store
channels, whose macro hold times are longest there; at the fast corner they
are scan inputs of the port block and collars. The port-block group's skew
grew from 1.18 to 1.87 ns, with one branch at 4.41 ns, which is where the
moved and cloned leaf buffers took long input wires. The tree stage repairs
hold on placement estimates, which read about 0.42 of the extraction on the
long channel nets, and the global-route step's last incremental route
undid part of its repair (setup -0.22 ns after repair, -1.26 ns once the
changed nets were routed again; hold +0.10 ns, then -0.48 ns). The three
causes that are left, in order of effect, are the leaf-buffer moves in the
channels, repairs judged before the changed nets are routed, and hold at
the typical corner, which no flow step repairs.

The one DRC marker is NW.b1 along the top edge of the tap stores. The rows
above them face the macros with their p-well half, and the rule keeps
1.89 um there, but the cells' n-well starts 1.565 um above the row's edge
and the taps' well reaches their top edge, so 0.24 um more is needed. The
other macros' wells stay clear of their edges, and r014 has no marker
there.

4 Not checked
=============

The routed ECO was not part of this run. The power and IR figures of r014
come from the rerun of those two checks in the same clone, not from the
make signoff chain itself.
