.. ==========================================================================
.. r013_signoff_timing.rst  Flow timed as sign-off times it
.. ==========================================================================

================================================
r013 Flow timing brought to sign-off's timing
================================================

1 Result
========

Run r013 is the first run of the frozen RTL's fixed version (commit
6037722, resets, error crossing and BIST reset) and of the flow of commit
8bebe56, built from synthesis to GDS by ``make gds`` in a checkout of that
commit. Sign-off's setup miss fell from -3.08 ns on 421 endpoints (r011) to
-0.74 ns on 3, its 789 slew pins to 4, and the flow's own routed timing now
equals sign-off's to the picosecond in every mode and corner.

.. image:: r013_route.png
   :width: 480

The clock tree by root-gate group (black: the trunk and free registers):

.. image:: r013_clock.png
   :width: 480

2 Cause of the gap between flow and sign-off
============================================

On r009 the flow's routed session read setup +1.43 ns where sign-off read
-3.36 ns. Reading sign-off's parasitics scripts and the flow's routed
session side by side gave three causes, the first by far the largest:

- ``extract_parasitics`` alone does not annotate the timer. After it,
  74,700 drivers had no parasitics and func slow WNS read +1.35 ns on r011,
  against -3.08 ns once the written SPEF was read back
  (``flow/signoff_rc.tcl`` now writes and reads it).
- Sign-off sets the cut resistances before extracting (Via1 to Via4
  20 ohm, TopVia1 4, TopVia2 2.2, Cont 22), where the platform's setRC
  puts 2 ohm a via, and it scales capacitance in the SPEF's unit line by
  1.12 at the slow corner and 0.88 at the fast one.
- The platform's wire RC for estimates was far from the extraction:
  Metal5 0.086 fF/um against 0.19, and resistance 1.5 to 6 times too high.
  ``flow/rc_fit.py`` fits each layer's R and C to sign-off's nominal
  extraction of r011 (20,402 nets of 20 um or more) into
  ``flow/layer_rc.tcl``, which every stage reads.

Sign-off reads the platform's copy of the cell Liberty and the kit's SRAM
and pad Liberty. The flow read the platform's copy of the pad Liberty,
which lacks a table and the dont_use marks of the kit's; it now reads the
kit's. The cell Liberty was already the same file.

3 Agreement
===========

``make timing-compare`` (``flow/routed_timing.tcl`` and
``flow/timing_compare.py``) times the routed database in one session a
mode and corner and holds the worst 20 setup and 20 hold endpoints against
sign-off's report. Its lines on r013:

::

    mode   corner check ends  WNS flow  sign-off   TNS flow   sign-off  largest
    func   slow   setup   20   -0.7365   -0.7365     -1.057     -1.057  +0.0000
    func   slow   hold    20    0.0488    0.0488      0.000      0.000  +0.0000
    func   fast   setup   20    2.3641    2.3641      0.000      0.000  +0.0000
    func   fast   hold    20   -0.2001   -0.2001     -5.281     -5.281  +0.0000
    shift  slow   setup   20    0.3658    0.3658      0.000      0.000  +0.0000
    shift  slow   hold    20   -0.0172   -0.0172     -0.017     -0.017  +0.0000
    shift  fast   setup   20    5.8345    5.8345      0.000      0.000  +0.0000
    shift  fast   hold    20   -0.2001   -0.2001     -4.684     -4.684  +0.0000
    mbist  slow   setup   20   -0.7365   -0.7365     -1.057     -1.057  +0.0000
    mbist  slow   hold    20    0.0488    0.0488      0.000      0.000  +0.0000
    mbist  fast   setup   20    2.3641    2.3641      0.000      0.000  +0.0000
    mbist  fast   hold    20   -0.2001   -0.2001     -5.281     -5.281  +0.0000
    CHECK timing_compare PASS largest difference 0.0000 ns, limit 0.1 ns, 6 sessions

The estimates before routing were held against the same extraction with
``flow/rc_check.tcl`` and ``flow/rc_compare.py`` on r013's global-route
database. Over the 200 nets with the largest extracted capacitance, the
global-route estimate is 0.94 of the extraction at the median (0.90 in
total, 78 nets within 10%); over all 13,393 nets above 20 fF its median is
1.04. The placement estimate reads 0.42 of the extraction on those 200
nets, since its Steiner trees cannot see the detours round the macro
column that the long nets take, and 0.94 at the median over all nets. The
flow therefore repairs setup and hold again at global route, and reads the
placement figures as a lower bound on long nets.

4 Other changes in this run
===========================

- Synthesis carries constants across module ports (``-hieropt``), which
  removed about 3,000 cells of constant logic from the port block: 59,490
  cells against 62,046, and the slew misses on constant nets are gone.
- The unit root gates stand at the centre of the core clock's sinks,
  (1,485, 1,323) um, with their enable cones beside them (specification
  section 8.4), and clock buffers over fanout 8 or with leaf sinks spread
  over 150 um are cloned (95 and 31 in two rounds).
- Rows keep the kit's NW.b1 distance from the macros.
- Slew and capacitance repair with 20% margins; setup repair in the slow
  func session and at global route; hold at the slow corner in every mode
  at the tree stage and in func at global route.

5 Figures
=========

The figures below are sign-off's unless marked. Clock groups are from
``make clock-tree`` on sign-off's slow SPEF.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - r011
     - r013
   * - synthesised cells (with macros and pads)
     - 62,046
     - 59,490
   * - setup WNS, func slow
     - -3.084 ns, 421 endpoints
     - -0.737 ns, 3 endpoints
   * - hold WNS, slow / typical / fast
     - -0.729 / not read / -0.290 ns
     - +0.049 (func), -0.017 (shift) / -0.119 / -0.200 ns
   * - removal, fast
     - not read
     - -0.111 ns, 8 endpoints
   * - slew, capacitance, fanout pins over, slow
     - 789, 82, 9
     - 4, 1, 1
   * - clock-pin slew at typical
     - 329.7 ps, 24 pins
     - 299.4 ps, 29 pins
   * - divider port skew, shift, slow
     - 2.07 ns
     - 1.74 ns
   * - clk insertion at slow, mean and spread of all sinks
     - 3.47 ns, 3.22 ns (r009)
     - 3.18 ns, 2.49 ns
   * - root-gate group means at slow
     - 3.22 to 3.99 ns
     - 3.04 to 3.45 ns
   * - largest skew within a group at slow
     - 1.30 ns (port block)
     - 1.18 ns (port block)
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - detailed route
     - 28 minutes
     - 22 minutes
   * - utilisation after routing
     - 56.0%
     - 56.3%

The clock-tree targets of specification section 8.4 are not all met in
r013: group means spread over 0.41 ns (target 0.3) and skew within the
port-block, BIST, decision and output groups is 0.83 to 1.18 ns (target
0.5). The largest clock-pin slews at slow are in the port-block (0.37 ns)
and BIST (0.33 ns) groups, on leaf buffers that the tree builder left up to
260 um from their sinks; the flow of commit 542c646 moves such buffers to
their sinks.

The remaining misses and their causes:

- setup -0.737 ns, three endpoints from ``u_xform/rd_en[5]`` to the
  ws6/ws7 channel's port registers, a net from the east column across to
  the channel;
- hold at the fast corner, 139 endpoints, -0.200 ns at worst, on scan
  inputs inside the BIST controller, whose gate's tree took a cloned leaf
  buffer 0.57 ns down a long wire; at typical, six endpoints in the BIST
  controller, -0.119 ns, a corner the flow does not repair;
- removal at the fast corner, the free reset synchroniser into the BIST
  address registers, -0.111 ns;
- slew on ``test_mode``'s pad net (59 loads, 1.99 ns), which the resizer
  passed over as a constant net, and on two SRAM BIST write enables;
- crossings: the qualified entry still named ``fill_slot``, which after
  the reset fix crosses only through ``done_event_slot`` (entry corrected
  in commit 542c646).

6 Not checked
=============

The whole sign-off run on r013 was stopped by the machine's memory limit
(the kernel ended a DRC process and the run) after 25 checks had reported:
lock, design, size, structure, antenna, placement, equiv, bench,
parasitics, electrical, corners, slack, grid, coverage, constrained,
clocks, sdc, exceptions, routing, power, gatesim, macros, ir and rtl, and
crossings (listed above). DRC, LVS and mutants did not report in that run.
