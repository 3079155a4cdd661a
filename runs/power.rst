.. ==========================================================================
.. power.rst  Power of the full-load, idle and partial runs
.. ==========================================================================

=============================================
Power of the full-load, idle and partial runs
=============================================

1 Result
========

The three power figures of the requirements were made on run r011 by
``make power`` (``checks/power.tcl``), each from its own testbench run's
activity on the routed netlist. Idle standard-cell power is 9.7% of full
load against a limit of 15%, and one channel with 32 active codes is
30.1% against 35%. These are trial figures of r011, the best routed
database at the time, and not of a signed-off layout.

2 Basis
=======

Each figure rests on the items listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Source
   * - layout
     - run r011, the flow of commit 8a1fd0e from synthesis to GDS
       (``6_final.odb`` and ``6_final.v``)
   * - activity
     - netlist simulation of ``6_final.v`` under the top-level testbench of
       commit dd2524b (``make activity``, Verilator, zero delay), dumped
       over each run's window. Clock-network pins take their activity from
       the SDC clocks, and glitches are not counted
   * - parasitics
     - sign-off's extraction of r011 at the typical corner
       (``typ_1p20V_25C.spef``), read with ``read_spef``, with every
       driver that has a load annotated
   * - corner
     - typical, 1.20 V, 25 C, with the kit's Liberty of the cells, pads and
       SRAMs (``typ_1p20V_25C`` and ``typ_1p2V_3p3V_25C``)
   * - constraints
     - functional mode, ``constraints/leola_mud_func.sdc``, propagated clocks
   * - macro power
     - the kit's SRAM Liberty, typical view, so the macro figures are
       estimates from a typical-only model
   * - annotation
     - 95.2% of pins in every run, against the check's floor of 95%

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
gates, the second-level gates and the test clock muxes. Its share is given against the run's own standard-cell power.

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
     - 33.772
     - 10.877 (32.2%)
     - 10.321
     - 18.431
     - 100.0%
   * - idle
     - 3.261
     - 2.466 (75.6%)
     - 0.001
     - 8.265
     - 9.7% (limit 15%)
   * - partial
     - 10.150
     - 4.868 (48.0%)
     - 0.531
     - 8.923
     - 30.1% (limit 35%)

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
     - 0.490
     - 0.276
     - 0.433
   * - ``u_xform``
     - 10.555
     - 0.004
     - 2.251
   * - ``u_dec``
     - 6.477
     - 0.005
     - 0.728
   * - ``u_resid``
     - 0.669
     - 0.001
     - 0.243
   * - ``u_out``
     - 0.729
     - 0.113
     - 0.178
   * - ``u_seq``
     - 0.483
     - 0.058
     - 0.471
   * - ``u_ring``
     - 0.132
     - 0.132
     - 0.132
   * - ``u_mbist``
     - 0.183
     - 0.052
     - 0.077
   * - ``u_clkrst``
     - 0.196
     - 0.174
     - 0.186
   * - clock tree
     - 9.531
     - 1.661
     - 3.878
   * - rest
     - 4.327
     - 0.786
     - 1.575
   * - total
     - 33.772
     - 3.261
     - 10.150

The check's verdict line was:

.. code-block:: text

   CHECK power PASS workload_mw=33.772 idle_mw=3.261 partial_mw=10.150 idle=9.7% partial=30.1%

Against run r009 (standard cells 33.931, 3.360 and 10.265 mW, idle 9.9%
and partial 30.3%), the figures moved by 3% or less.

4 Observations
==============

In the idle run three quarters of what is left is the clock network: the
buffers ahead of the unit root gates keep running with every unit gated
off, and the ring, the clock unit and the sample side's bus registers run
from their free clocks. The transform engine and the decision unit, which
take 17 of the 34 mW at full load, fall to a few microwatts.

Pads take 18.4 mW at full load, mostly the switching of the 10 pF board
loads by the output pads. The pad figure comes from the kit's pad
Liberty at 3.3 V and is not part of the standard-cell ratios.

5 Not checked
=============

The activity is that of a zero-delay netlist simulation, so glitch power
is not counted. The figures were not made at the slow or fast corner. The
macro power rests on the SRAMs' typical Liberty alone. The check must
fail on a bad input: ``make power-bad`` gives the idle run the full-load
activity, and the check then fails with idle at 100.0% of full load.

Commands:

.. code-block:: text

   make activity FLOW_VARIANT=r011 SIM_OUT=build/h_handoff/checks
   make power FLOW_VARIANT=r011 SIGNOFF_OUT=build/signoff/r011 \
       ACTIVITY_DIR=build/h_handoff/checks/activity LAYOUT_CHECK_OUT=build/h_handoff/checks/layout

Run r014
========

``make activity`` and ``make power`` were run again on the database of run
r014 (``make signoff`` from a clean checkout), at the typical corner with
sign-off's typical SPEF of that run. The check fails: 94.7% of the pins
carry simulated activity, against its floor of 95%, so it gives no figure
as its result. The figures it printed are listed below and are not judged.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Run
     - Cells (mW)
     - Clock network (mW)
     - Macros (mW)
     - Against full load
   * - workload
     - 34.674
     - 12.801
     - 10.321
     - 100%
   * - idle
     - 3.860
     - 3.034
     - 0.001
     - 11.1%
   * - partial
     - 11.066
     - 5.967
     - 0.531
     - 31.9%

The activity dump leaves out 24,369 pins, 11,583 of them on the clock
network, which the cloned clock buffers of r014 enlarged. By unit at full
load, the engine takes 10.04 mW, the decision unit 6.38 mW and the clock
tree's top-level buffers 10.10 mW.

Run r017
========

``make signoff`` of run r017 (a clean checkout, ``runs/r017_clean_signoff.rst``)
ran ``make activity`` and ``make power`` on its final routed netlist with
sign-off's typical SPEF of that run, at the typical corner. The check
passes. Since commit 8b6ecb6 its 95% floor counts the pins that the
activity dump is meant to hold: the clock network's pins, which the dump
leaves out by design and the timer gives their clocks' activity through
the clock gates (11,725 pins), and the pins of antenna diodes and bond pads
(212), count on neither side. 209,367 pins carry simulated activity and 7
do not (the divider's path into the symbol clock mux, which the dump
leaves out with the clock network but the timer does not reach as a
clock), so 100.0% are annotated. On r014 the old count read 94.7%. A dump
without the decision unit's pins is the check's bad input for the floor
(``tests/cases/layout/thin_idle.py``: 57.1%, fails).

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Run
     - Cells (mW)
     - Clock network (mW)
     - Macros (mW)
     - Against full load
   * - workload
     - 35.069
     - 12.784
     - 10.321
     - 100%
   * - idle
     - 3.746
     - 2.914
     - 0.001
     - 10.7% (limit 15%)
   * - partial
     - 11.213
     - 6.019
     - 0.531
     - 32.0% (limit 35%)

Standard-cell power by unit, in mW:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit
     - workload
     - idle
     - partial
   * - u_smp_in
     - 0.575
     - 0.348
     - 0.515
   * - u_xform
     - 10.194
     - 0.004
     - 2.183
   * - u_dec
     - 6.434
     - 0.005
     - 0.704
   * - u_resid
     - 0.711
     - 0.001
     - 0.259
   * - u_out
     - 0.718
     - 0.075
     - 0.144
   * - u_seq
     - 0.486
     - 0.061
     - 0.474
   * - u_ring
     - 0.132
     - 0.132
     - 0.132
   * - u_mbist
     - 0.180
     - 0.052
     - 0.077
   * - u_clkrst
     - 0.165
     - 0.145
     - 0.156
   * - clock tree (top-level buffers)
     - 9.900
     - 2.040
     - 4.464
   * - rest (repair and hold buffers, glue, ties)
     - 5.572
     - 0.883
     - 2.106

The windows are those of r014 (workload 10,561,565 to 10,661,638 ns, idle
296,973 to 371,973 ns, partial 721,575 to 796,575 ns); no macro enable is
high on any idle cycle (``make idle-macros``, r017). Sign-off's own power
check reads 69.39 mW for the whole chip at full load (r017), and this
check 63.84 mW for cells, macros and pads together; the cause of the
difference was not examined.

Run r018
========

``make signoff`` of run r018 (``runs/r018_clean_signoff.rst``) ran
``make activity`` and ``make power`` on its final routed netlist with
sign-off's typical SPEF of that run, at the typical corner, in the windows
of r014. The check passes with every pin that the dump holds annotated
(100.0%). The third ECO round added 4 delay cells and 6 hold buffers and
sized up 5 cells, which moved the figures by 0.013 mW at most.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Run
     - Cells (mW)
     - Clock network (share)
     - Macros (mW)
     - Against full load
   * - workload
     - 35.082
     - 36.5%
     - 10.321
     - 100%
   * - idle
     - 3.757
     - 77.9%
     - 0.001
     - 10.7% (limit 15%)
   * - partial
     - 11.225
     - 53.7%
     - 0.531
     - 32.0% (limit 35%)

By unit the figures are those of r017 within 0.02 mW (u_xform 10.194 mW,
u_dec 6.434 mW and the clock tree's top-level buffers 9.902 mW at full
load). No macro enable is high on any idle cycle (``make idle-macros``,
r018). Sign-off's own power check reads 69.40 mW for the whole chip at
full load (r018).
