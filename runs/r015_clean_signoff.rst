.. ==========================================================================
.. r015_clean_signoff.rst  make signoff from a clean checkout, ECO in chain
.. ==========================================================================

==========================================================
r015 make signoff from a clean checkout, with the ECO
==========================================================

1 Result
========

Run r015 is ``make signoff`` in a fresh clone of commit 8b6ecb6 with an
empty build folder, the first in which the routed ECO runs between the
detailed route and the final stage. Verdict: SIGNOFF FAIL, with 23 checks
passed. Open: slack (setup -0.719 ns on 8 endpoints and reset recovery
-0.358 ns on 48, both at the slow corner), electrical (1 capacitance pin,
1 clock buffer with 9 loads), clocks (1 clock pin at 240 ps at typical),
DRC (the NW.b1 marker above ``u_tap0`` again) and the routing top-layer
``tool:`` row. The check ``record`` failed, since ``runs/signoff.csv`` held
r014's hold slack and power. Hold is met at every corner and in every mode
(+0.052 ns at worst), LVS passes 26 of 26, and every project check passes,
power among them (100% of the pins that the dump is meant to hold
annotated, against 94.7% counted the old way on r014).

2 Figures
=========

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (sign-off unless named)
     - r014
     - r015
   * - setup WNS, func and mbist, slow
     - -0.737 ns, 61 endpoints
     - -0.719 ns, 8 endpoints
   * - reset recovery, func, slow
     - +0.675 ns
     - -0.358 ns, 48 endpoints
   * - hold WNS, worst of three corners and modes
     - -0.560 ns (fast), typical -0.529
     - +0.052 ns (fast), typical +0.095
   * - slew, capacitance, fanout pins over, slow
     - 1, 3, 1
     - 0, 1 (616.2 fF against 600), 1
   * - clock-pin slew at typical
     - 387.0 ps, 9 pins
     - 240.0 ps, 1 pin (``u_seq/seq_gate_en``)
   * - divider port skew, shift, slow
     - 1.41 ns (limit 1.2)
     - met
   * - port-block group skew, slow (``make clock-tree``)
     - 1.870 ns
     - 1.256 ns
   * - BIST group clock-pin slew, slow (``make clock-tree``)
     - 0.457 ns
     - 0.128 ns
   * - DRC markers
     - 1 (NW.b1 above ``u_tap0``)
     - 1 (the same)
   * - LVS, antenna, router violations
     - 26 of 26, 0, 0
     - 26 of 26, 0, 0
   * - power, workload / idle / partial (``make power``)
     - 34.67 mW, 11.1%, 31.9%; fails the annotation floor (94.7%)
     - 35.18 mW, 11.2%, 32.3%; passes
   * - IR drop at 1.25 x full load (``make ir-drop``)
     - VDD 0.60%, VSS 0.38%
     - VDD 0.60%, VSS 0.38%
   * - utilisation after routing
     - 56.7%
     - 56.9%

The tree of r015 has the fixes of commit 8b6ecb6: a clock inverter or
buffer whose output drives nothing is a dummy load, so leaf nets with the
tree builder's dummy inverters are split by span, and the divider is
delayed cell by cell (from 1.773 to 2.522 ns at the tree stage, 0.8 ns
short of the core target).

3 Diagnosis
===========

- Setup and recovery: the ECO of commit 8b6ecb6 repaired hold in sessions
  with the fast corner alone, which do not see setup at the slow corner.
  The worst setup path (``u_mbist/march_state[5]`` to the clock gate of
  ``u_collar_ws1``) starts with a hold buffer of 0.77 ns (``hold17931``)
  and runs through a chain of ``buf_1`` and ``buf_2`` fanout buffers. The
  trials in ``runs/eco.rst`` (section 7) found the same effect on r014 and
  on r015's routed database, and the ECO was changed in commit 995bd60.
- Electrical: ``u_mbist/_1027_`` drives 616.2 fF against 600 after the ECO
  route. The clock buffer with 9 loads got its ninth from a copy that a
  later splitting round made below it; splitting now repeats until a round
  makes no copy (commit 995bd60).
- Clocks: the leaf net of ``u_seq/seq_gate_en`` spans 900 um. It also feeds
  the symbol clock's inverter, whose input pin the splitting took for a
  tree buffer, so the net counted as an upper level and kept its span;
  only buffers mark an upper level now (commit 995bd60).
- DRC: the marker is where an MX row stands 2.18 um above ``u_tap0``. In
  the GDS the tap store's fill cells draw n-well 0.225 um past its outline
  and a flip-flop's n-well reaches 0.39 um past its row edge, 1.565 um
  apart. The row rule of commit 8b6ecb6 only looked at rows whose p-well
  half faces the macro; commit 14baa1c keeps 2.45 um where the n-well half
  faces it.

4 Not checked
=============

The power and IR figures come from the chain's own checks on r015's
database. The pictures of this run were not made; those of the run that
follows it are committed.
