.. ==========================================================================
.. power.rst  Power of the full-load, idle and partial runs
.. ==========================================================================

=============================================
Power of the full-load, idle and partial runs
=============================================

1 Result
========

The three power figures of the requirements come from ``make power``
(``checks/power.tcl``), each from its own testbench run's activity on the
final routed netlist. On the database of release 1.1 (run r024, ``make
signoff`` of commit 9866482), measured with the check of commit 2f15a7e,
idle standard-cell power is 9.1% of full load against a limit of 15%, and
one channel with 32 active codes is 31.1% against 35%. Full-load
standard-cell power is 35.498 mW, of which the clock network takes
10.53 mW. The chip reads 64.40 mW, 0.8% above sign-off's 63.91 mW on the
same database (section 5).

Commit 2f15a7e changed how the check gives activity to the clock network
and to the SRAM outputs (section 4). Every figure of this record before
that commit, and of release 1.1's own record, rests on the earlier count,
which read 30.974 mW and 8.54 mW for the same database.

2 Basis
=======

Each figure rests on the items listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Source
   * - layout
     - run r024, ``make signoff`` in a clean checkout of commit 9866482
       (``6_final.odb`` and ``6_final.v``)
   * - activity
     - netlist simulation of ``6_final.v`` under the top-level testbench
       (``make activity``, Verilator, zero delay), dumped over each run's
       window. The clock network is left out of the dump. Each clock
       gate's output takes the pulses counted from the dump (section 4),
       and the timer carries them through the tree to the registers.
       Glitches are not counted
   * - parasitics
     - sign-off's extraction of r024 at the typical corner
       (``typ_1p20V_25C.spef``), with every driver that has a load
       annotated
   * - corner
     - typical, 1.20 V, 25 C, with the kit's Liberty of the cells, pads and
       SRAMs (``typ_1p20V_25C`` and ``typ_1p2V_3p3V_25C``)
   * - SRAM views
     - run-time copies of the kit's typical SRAM views in the check's
       output folder, in which each port's clock-to-output arc is a
       combinational arc from its memory enable (section 4); the macro
       figures are estimates from a typical-only model
   * - constraints
     - functional mode, ``constraints/leola_mud_func.sdc``, propagated clocks
   * - annotation
     - every pin that the dump is meant to hold: 209,921 pins from the dump
       and 9 without activity (the divider's path into the symbol clock
       mux); the clock-network pins and the diode and bond-pad pins count
       on neither side; no pin is left with an activity of unknown origin

The runs and their windows are listed below. Each window covers whole
intervals after the first, as the testbench prints them
(``load_start_ns`` and ``load_end_ns``).

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 36

   * - Figure
     - Test
     - Window (ns)
     - Traffic
   * - full load
     - ``workload``
     - 10,561,565 to 10,661,638
     - four channels, all 128 codes, both stages, case taps2
   * - idle
     - ``idle``
     - 296,973 to 371,973
     - clocks running, no channel enabled
   * - partial
     - ``partial``
     - 721,575 to 796,575
     - channel 0 alone, codes 32 to 63, 64-QAM

3 Figures
=========

The power of each run on release 1.1's database is listed below in mW. The
clock network is every cell whose outputs all lie on a clock net: the tree
buffers, the unit root gates, the second-level gates and the test clock
muxes, with the switching of the nets that they drive. Its share is given
against the run's own standard-cell power.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 14 22

   * - Run
     - Cells
     - Clock network
     - Macros
     - Pads
     - Cells against full load
   * - full load
     - 35.498
     - 10.53 (29.7%)
     - 10.459
     - 18.446
     - 100.0%
   * - idle
     - 3.226
     - 2.37 (73.5%)
     - 0.001
     - 8.280
     - 9.1% (limit 15%)
   * - partial
     - 11.027
     - 5.04 (45.7%)
     - 0.555
     - 8.939
     - 31.1% (limit 35%)

The standard-cell power of each unit is listed below in mW. A cell
belongs to the unit named second in its instance path (``u_core/u_dec``
and so on). The clock tree row holds the tree's buffers, which the tree
tools name at the top level. The rest holds the repair and hold buffers
named at the top, the glue and tie cells of ``mud_core``, and the leakage
of the fill, decap and antenna cells.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit
     - Full load
     - Idle
     - Partial
   * - ``u_smp_in``
     - 0.597
     - 0.347
     - 0.519
   * - ``u_xform``
     - 11.424
     - 0.004
     - 2.737
   * - ``u_dec``
     - 7.356
     - 0.005
     - 0.827
   * - ``u_resid``
     - 0.750
     - 0.001
     - 0.281
   * - ``u_out``
     - 0.761
     - 0.090
     - 0.162
   * - ``u_seq``
     - 0.481
     - 0.061
     - 0.472
   * - ``u_ring``
     - 0.132
     - 0.132
     - 0.132
   * - ``u_mbist``
     - 0.176
     - 0.052
     - 0.076
   * - ``u_clkrst``
     - 0.162
     - 0.142
     - 0.153
   * - clock tree
     - 8.001
     - 1.386
     - 3.525
   * - rest
     - 5.658
     - 1.006
     - 2.143
   * - total
     - 35.498
     - 3.226
     - 11.027

The check's verdict line was:

.. code-block:: text

   CHECK power PASS workload_mw=35.498 idle_mw=3.226 partial_mw=11.027 idle=9.1% partial=31.1%

4 Activity of the gated clocks and the SRAM outputs
===================================================

Two faults of the earlier count were found by setting the check's
instance list beside sign-off's (``power/instances.tsv`` of the release
run on r024), which put the chip 4.17 mW under sign-off's 63.91 mW.

The first is the gated clock trees. The dump leaves out the clock
network, and the timer gave a gate's output its input clock's activity
times its enable's duty. A second-level gate's input clock is its unit
gate's output, so the timer multiplied the two enables' duties as if they
were independent, while a unit's second-level enables are high only while
its unit gate is open. The trees below the second-level gates ran at
about 0.56 of their pulses. The check now counts each gate's pulses from
the dump (``checks/gated_clocks.tcl`` and ``gated_clocks.py``): the
netlist gives every gate's path back through buffers, inverters, the test
clock muxes (on the input that their select holds in the dump) and the
divider flop to its root clock, and a pulse is an edge of the root clock
at which every gate on the path had its enable or test enable high just
before the edge. Each gate's output is set to that count, and the timer
carries it through the tree.

The check shows one second-level gate beside its unit gate in each run
and fails if a register clock pin below it takes other than the counted
pulses. In the full-load run on r024:

.. code-block:: text

   GATE workload u_core/u_xform/_7008_ parent=u_core/u_clkrst/u_gate_eng/u_gate cycles=13311
        parent_pulses=4720 pulses=3960 timer_product=1431
        leaf=u_core/u_xform/rd_index\[1\]$_DFFE_PN0P_/CLK leaf_pulses=3960

The engine's unit gate is open in 4,720 of the window's 13,311 cycles and
the second-level gate in 3,960 of them, where the timer's product gave
1,431. The 147 gates' counts were set beside sign-off's simulation of
every clock pin (its activity file of the release run), and all 147
agree within 0.1%.

The second is the SRAM outputs. The timer gives the outputs of a cell
with clocked arcs but no sequential function no activity, and every net
behind them none either, whatever the dump holds, and a pin activity set
on them is ignored. The 768 macro data outputs, 623 buffers behind them
and the 704 capture registers' data pins were left at no toggles
(0.8 mW at full load). The check therefore reads the SRAM views from
run-time copies in which each port's clock-to-output arc is a
combinational arc from its memory enable, so the dump's activity applies.
An arc from the clock would carry the clocks onto those nets, and the
timer would count their buffers in the clock group. Every pin must now
have an activity from the dump, a clock or a counted gate, and the check
fails on a pin of unknown origin.

The bad inputs of ``make power-bad`` fail as listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Bad input
     - Failure
   * - idle run given the full-load activity
     - ``idle is 100.0% of full load, above 15.0%``
   * - idle dump without the decision unit's pins
     - ``POWER idle FAIL 57.2% of pins annotated, below 95.0%``
   * - idle dump without the decision unit's gate enable
     - ``POWER idle FAIL clock gate activity: ... not in the dump``
   * - the kit's SRAM views as shipped
     - ``POWER workload FAIL 2718 pins of unknown activity``

5 Against sign-off's power
==========================

Sign-off's power check and ``make power`` both use the typical corner,
sign-off's typical SPEF, the 10 pF board loads and the same window of the
workload run, and neither counts glitches. Sign-off simulates the final
netlist with every pin traced, clock pins included. The two instance lists
are compared below by group, in mW, on release 1.1 (r024) and release
1.0.1 (r019).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Group
     - r024 sign-off
     - r024 check
     - r024 difference
     - r019 sign-off
     - r019 check
     - r019 difference
   * - clock tree buffers
     - 10.064
     - 10.182
     - -0.118
     - 15.677
     - 15.861
     - -0.184
   * - clock gates
     - 0.267
     - 0.271
     - -0.003
     - 0.287
     - 0.292
     - -0.005
   * - flops and latches
     - 11.486
     - 11.532
     - -0.046
     - 11.584
     - 11.630
     - -0.047
   * - other buffers, inverters and delay cells
     - 7.834
     - 7.953
     - -0.119
     - 7.570
     - 7.688
     - -0.118
   * - other logic
     - 5.302
     - 5.510
     - -0.208
     - 5.331
     - 5.539
     - -0.208
   * - fill, decap, diodes and ties
     - 0.050
     - 0.050
     - 0
     - 0.049
     - 0.049
     - 0
   * - macros
     - 10.457
     - 10.459
     - -0.002
     - 10.456
     - 10.458
     - -0.002
   * - pads
     - 18.445
     - 18.446
     - 0
     - 18.450
     - 18.450
     - 0
   * - chip
     - 63.907
     - 64.402
     - -0.495 (0.8%)
     - 69.403
     - 69.967
     - -0.564 (0.8%)

The check reads 0.8% above sign-off on both databases. The free and gated
trees alike read about 1% higher at the same pulse counts, and the data
logic about 0.2 mW, which points at the cells' input slews and the data
activity of the two simulations rather than at the clock pulses. That was
not traced further. The two figures are taken to agree when the chip's
figure lies within 1% of sign-off's, which both databases meet.

6 Release 1.0.1 against release 1.1
===================================

Release 1.1's clock-network target (at most 10.2 mW at full load) was set
against release 1.0.1's 12.80 mW of the earlier count. Both databases
measured under each count are listed below in mW.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - r019, earlier count
     - r024, earlier count
     - r019, counted pulses
     - r024, counted pulses
   * - standard cells, full load
     - 35.082
     - 30.974
     - 41.059
     - 35.498
   * - clock network, full load
     - 12.80
     - 8.54
     - 16.23
     - 10.53
   * - clock network, idle
     - 2.93
     - 2.37
     - 2.93
     - 2.37
   * - idle against full load
     - 10.7%
     - 10.4%
     - 9.2%
     - 9.1%
   * - partial against full load
     - 32.0%
     - 31.2%
     - 31.9%
     - 31.1%

Under the counted pulses release 1.1 saves 5.70 mW (35.1%) of clock power
at full load, against 4.26 mW (33.3%) under the earlier count. Its 10.53
mW misses the target of 10.2 mW, which the earlier count met at 8.54 mW.
The standard cells save 5.56 mW under the counted pulses, 0.14 mW less
than the clock network, as under the earlier count (4.11 against 4.26
mW): r024's 2,250 hold buffers draw 0.61 mW against 0.34 mW for r019's
1,530. Both misses stand in ``signoff/pending`` under ``power``.

7 Observations
==============

In the idle run three quarters of what is left is the clock network: the
trunk and root drive buffers ahead of the unit root gates keep running
with every unit gated off, and the ring, the clock unit and the sample
side's bus registers run from their free clocks. The transform engine and
the decision unit, which take 19 of the 35 mW at full load, fall to a few
microwatts. The clock network's own breakdown is in the run record "Clock
network power and tree trials".

Pads take 18.446 mW at full load, mostly the switching of the 10 pF board
loads by the output pads from ``IOVDD``. The pad figure comes from the
kit's pad Liberty at 3.3 V and is not part of the standard-cell ratios.

8 Not checked
=============

The activity is that of a zero-delay netlist simulation, so glitch power
is not counted. The figures were not made at the slow or fast corner. The
macro power rests on the SRAMs' typical Liberty alone. The cause of the
0.8% between the check and sign-off (section 5) was not traced.

9 Earlier runs
==============

The figures of earlier databases are listed below, each made by ``make
power`` at the typical corner with that run's own extraction and
activity. All but the last two rows rest on the earlier count (section 4).

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 40

   * - Run
     - Full load (mW)
     - Idle
     - Partial
     - Note
   * - r009
     - 33.931
     - 9.9%
     - 30.3%
     - first routed database
   * - r011
     - 33.772
     - 9.7%
     - 30.1%
     - clock network 10.88 mW
   * - r014
     - 34.674
     - 11.1%
     - 31.9%
     - not judged: 94.7% of pins annotated, under the floor of that
       time, since the dump leaves the cloned clock buffers' pins out
   * - r017
     - 35.069
     - 10.7%
     - 32.0%
     - the floor counts only the pins that the dump is meant to hold
   * - r018
     - 35.082
     - 10.7%
     - 32.0%
     - release 1.0; the ECO's third round moved the figures by 0.013 mW
       at most
   * - r019
     - 35.082
     - 10.7%
     - 32.0%
     - release 1.0.1, the database of r018 rebuilt; clock network 12.80 mW
   * - r022
     - 30.969
     - 10.2%
     - 31.0%
     - the release 1.1 tree before the fixes of r024; clock network
       8.49 mW; the project's check run apart, on its sign-off extraction
   * - r024
     - 30.974
     - 10.4%
     - 31.2%
     - release 1.1; clock network 8.54 mW
   * - r019
     - 41.059
     - 9.2%
     - 31.9%
     - release 1.0.1 under the counted pulses (commit 2f15a7e); clock
       network 16.23 mW
   * - r024
     - 35.498
     - 9.1%
     - 31.1%
     - release 1.1 under the counted pulses (commit 2f15a7e); clock
       network 10.53 mW
