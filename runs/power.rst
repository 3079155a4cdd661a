.. ==========================================================================
.. power.rst  Power of the full-load, idle and partial runs
.. ==========================================================================

=============================================
Power of the full-load, idle and partial runs
=============================================

1 Result
========

The three power figures of the requirements on release 1.1 (run r024,
``make signoff`` of commit 9866482) come from ``make power``
(``checks/power.tcl``), each from its own testbench run's activity on the
final routed netlist. Idle standard-cell power is 10.4% of full load
against a limit of 15%, and one channel with 32 active codes is 31.2%
against 35%. Full-load standard-cell power is 30.974 mW, of which the
clock network takes 8.54 mW; release 1.0.1 (run r019) had 35.082 mW and
12.80 mW (section 7).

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
       window. The clock network is left out of the dump, and the timer
       gives its pins the activity of their clocks through the clock
       gates. Glitches are not counted
   * - parasitics
     - sign-off's extraction of r024 at the typical corner
       (``typ_1p20V_25C.spef``), with every driver that has a load
       annotated
   * - corner
     - typical, 1.20 V, 25 C, with the kit's Liberty of the cells, pads and
       SRAMs (``typ_1p20V_25C`` and ``typ_1p2V_3p3V_25C``)
   * - constraints
     - functional mode, ``constraints/leola_mud_func.sdc``, propagated clocks
   * - macro power
     - the kit's SRAM Liberty, typical view, so the macro figures are
       estimates from a typical-only model
   * - annotation
     - every pin that the dump is meant to hold: 209,921 pins from the dump
       and 9 without activity (r019: 209,367 and 7, the divider's path into
       the symbol clock mux); the clock-network pins and the diode and
       bond-pad pins count on neither side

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

The power of each run is listed below in mW. The clock network is every
cell whose outputs all lie on a clock net: the tree buffers, the unit root
gates, the second-level gates and the test clock muxes, with the switching
of the nets that they drive. Its share is given against the run's own
standard-cell power.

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
     - 30.974
     - 8.54 (27.6%)
     - 10.321
     - 18.446
     - 100.0%
   * - idle
     - 3.226
     - 2.37 (73.5%)
     - 0.001
     - 8.280
     - 10.4% (limit 15%)
   * - partial
     - 9.663
     - 4.42 (45.8%)
     - 0.531
     - 8.939
     - 31.2% (limit 35%)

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
     - 0.576
     - 0.347
     - 0.516
   * - ``u_xform``
     - 10.357
     - 0.004
     - 2.222
   * - ``u_dec``
     - 6.415
     - 0.005
     - 0.701
   * - ``u_resid``
     - 0.709
     - 0.001
     - 0.258
   * - ``u_out``
     - 0.727
     - 0.090
     - 0.158
   * - ``u_seq``
     - 0.483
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
     - 6.248
     - 1.386
     - 2.945
   * - rest
     - 4.990
     - 1.006
     - 2.031
   * - total
     - 30.974
     - 3.226
     - 9.663

The check's verdict line was:

.. code-block:: text

   CHECK power PASS workload_mw=30.974 idle_mw=3.226 partial_mw=9.663 idle=10.4% partial=31.2%

4 Two figures of full-load power
================================

On release 1.1 (r024) sign-off's power check reads 63.91 mW for the whole
chip at full load and ``make power`` 59.74 mW for cells, macros and pads,
4.17 mW less; the split below was made on release 1.0.1 (r019), where
sign-off read 69.40 mW and ``make power`` 63.85 mW. Both
use the typical corner, sign-off's typical SPEF, the 10 pF board loads and
the same window of the workload run (10,561,565 to 10,661,638 ns), and
neither counts glitches. They differ in where a clock pin's activity comes
from: sign-off simulates the final netlist with every pin traced, clock
pins included, while ``make power`` dumps the data pins alone and lets the
timer give each clock pin its clock's activity through the clock gates.
The two were compared instance by instance (sign-off's
``power/instances.tsv`` against the check's ``workload_instances.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Sign-off (mW)
     - ``make power`` (mW)
     - Difference
   * - pads
     - 18.450
     - 18.450
     - 0
   * - macros
     - 10.456
     - 10.321
     - +0.135
   * - tree buffers below the root gates and in the free trees
     - 5.732
     - 5.806
     - -0.074
   * - tree buffers below second-level gates
     - 6.769
     - 3.812
     - +2.957
   * - registers (``sdfrbpq``), engine, decision and residual units
     - 9.868
     - 7.879
     - +1.989
   * - registers of the other units
     - 1.716
     - 1.669
     - +0.047
   * - other standard cells
     - 16.412
     - 15.916
     - +0.496
   * - total
     - 69.403
     - 63.853
     - +5.550

The outputs of the root gates and of the second-level gates carry the
same activity in both (``clk_dec`` at 29.4% of ``clk``, the port block's
gate ``_4341_`` at 25%), but the trees below the second-level gates toggle
about 1.8 times as often in the simulation as in the timer. That ratio
fits the timer multiplying the two gates' enable duties as if they were
independent, while a unit's second-level enables are high only while its
root gate is open (the root gates' duties are 0.29 to 0.84 at full load);
the timer's own propagation was not traced to confirm it.
The registers behind those gates take the rest of the difference through
their clock pins' internal power. Trees above the second-level gates and
the ungated units agree within 1%.

Integration should budget sign-off's figure, 63.91 mW at full load in
release 1.1 (35.00 mW standard cells, 10.46 mW macros, 18.45 mW pads;
release 1.0.1: 69.40 mW with 40.50 mW of standard cells), since it counts
every clock pulse that the simulation gives. The project's check
undercounts the trees below the second-level gates by about 3 mW and
their registers by about 2 mW at full load. At idle every gate is shut and
the two agree in kind; the partial run's figure carries the same
undercount on its gated trees. The ratios of section 3 keep passing on
the check's own figures; correcting them needs the gated clock's activity
from the simulation, which the check's dump leaves out, and is open.

5 Observations
==============

In the idle run four fifths of what is left is the clock network: the
trunk and root drive buffers ahead of the unit root gates keep running
with every unit gated off, and the ring, the clock unit and the sample
side's bus registers run from their free clocks. The transform engine and
the decision unit, which take 17 of the 31 mW at full load, fall to a few
microwatts. The clock network's own breakdown is in the run record "Clock
network power and tree trials".

Pads take 18.450 mW at full load, mostly the switching of the 10 pF board
loads by the output pads from IOVDD. The pad figure comes from the kit's
pad Liberty at 3.3 V and is not part of the standard-cell ratios.

6 Not checked
=============

The activity is that of a zero-delay netlist simulation, so glitch power
is not counted. The figures were not made at the slow or fast corner. The
macro power rests on the SRAMs' typical Liberty alone. The check must
fail on a bad input: ``make power-bad`` gives the idle run the full-load
activity, and the check then fails with idle at 100.0% of full load; a
dump without the decision unit's pins fails its annotation floor (57.1%).

7 Earlier runs
==============

The figures of earlier databases are listed below, each made by ``make
power`` at the typical corner with that run's own extraction and activity.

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
