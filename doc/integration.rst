.. ==========================================================================
.. integration.rst  Leola-MUD integration notes
.. ==========================================================================

==============================
Leola-MUD integration notes
==============================

1 Design
========

Leola-MUD is a four-channel DOCSIS upstream S-CDMA multi-user detector in
IHP SG13G2, a full chip of 2,447.0 x 2,666.0 um with 66 pads (specification
section 11.1). It takes matched-filtered chips for four channels on the
sample bus, cancels the interference between codes twice, and sends soft
symbols on a source-synchronous bus with a forwarded clock. The line-card
host configures it over the serial register ring. The chip has one supply
pair for the core and one for the I/O ring. This chapter gives what a board
and a test program need. The behaviour at the ports is specified in the
interface specification.

2 Pinout
========

Every pad has a 70 x 70 um bond pad on its outer edge. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA`` (interface
specification, section 1).

.. include:: pinout.rst

3 Supplies
==========

The supplies and their pads are listed below. The core supply feeds a ring
and grid on TopMetal1 and TopMetal2, with Metal5 stripes over the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - Supply
     - Voltage (slow, typical, fast)
     - Pads
     - Sides
   * - ``VDD``
     - 1.08, 1.20, 1.32 V
     - 5
     - one west, one south, one east, two north
   * - ``VSS``
     - 0 V
     - 5
     - one west, one south, one east, two north
   * - ``IOVDD``
     - 3.0, 3.3, 3.6 V
     - 3
     - one south, one east, one north
   * - ``IOVSS``
     - 0 V
     - 3
     - one south, one east, one north

Every pad of one supply must be bonded, since the static IR-drop figure
assumes all five core pads of each rail. The static drop and its limit of
2% a rail at 1.25 times full-load power are given in the run record
"Static IR drop of the core rails".

Neither the static drop of the core rails nor any other check here counts
the pads' own current. The output pads draw their drive into the board
loads from ``IOVDD`` (pad power in the run record "Power of the
full-load, idle and partial runs"), and their share on ``VDD`` is under
0.3 mW by the pad Liberty, which would add under 0.1 mV to the core drop.
The drop of ``IOVDD`` and ``IOVSS`` is not judged by any check. The load on
these rails is given in section 3.1, and the rails are left to integration.

3.1 I/O supply
--------------

At full load the pads draw 18.45 mW in sign-off's power analysis of release
1.1 (run r024). This is the testbench's sustained workload in func mode at
the typical corner (1.20 V, ``IOVDD`` 3.3 V by the pad Liberty, 25 C),
averaged over 100 us of the run, with 10 pF on every output. The figure is
split by pad group below, with the average ``IOVDD`` current of each group
at 3.3 V.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 14 14 16

   * - Pads
     - Count
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - ``IOVDD`` (mA)
   * - ``sym_clk``
     - 1
     - 0.98
     - 7.24
     - 8.23
     - 2.49
   * - ``sym_data[15:0]``
     - 16
     - 1.21
     - 8.89
     - 10.09
     - 3.06
   * - ``sym_ch[1:0]``, ``sym_valid``, ``sym_first``
     - 4
     - 0.01
     - 0.06
     - 0.06
     - 0.02
   * - ``ring_dout``
     - 1
     - 0
     - 0
     - 0
     - 0
   * - inputs
     - 28
     - 0.02
     - 0.05
     - 0.06
     - under 0.02
   * - supply pads
     - 16
     - 0
     - 0
     - 0
     - 0
   * - all pads
     - 66
     - 2.21
     - 16.23
     - 18.45
     - 5.6

The switching power is the charge of the 10 pF board loads from ``IOVDD``,
and the internal power is the pad Liberty's energy per output edge. Both
are drawn from ``IOVDD``, apart from under 0.05 mW of the outputs' internal
power that the Liberty puts on ``VDD``. The input pads' 0.06 mW is mostly
their output into the core, on ``VDD``. The average ``IOVDD`` current at
full load is therefore 5.6 mA. Note that ``ring_dout`` did not toggle in the
window, so its share (at most 0.17 mA at the 10 MHz ring clock) is not in
the figure. The current is an average. It leaves out the peaks at each clock
edge, and its switching part grows with ``IOVDD`` to 3.6/3.3 times at the
fast corner.

The registers of the symbol bus launch ``sym_data[15:0]``, ``sym_ch[1:0]``,
``sym_valid`` and ``sym_first`` on the same rising edge of ``clk``, once in
each ``sym_clk`` period of 15.036 ns. Up to 20 outputs on the east side
can therefore switch together into their 10 pF loads. ``sym_clk`` is
launched on the falling edge of ``clk`` (specification, section 8.1) and
switches 3.76 ns after the bus. That is clear of the bus's edge at the
typical and fast corners, and it meets the end of the edge at the slow
corner, whose output transition at 10 pF is 3.7 ns. In the run r024 workload
each bus output makes 0.15 transitions per ``sym_clk`` period on average.

The figures below are C V f for 10 pF. The edge current is the mean current
over the 10-90% output transition, 0.8 C V divided by the pad Liberty's
transition time at 10 pF (typical 2.45 ns rising and 2.27 ns falling, fast
1.73 ns and 1.61 ns). The rising edges draw it from ``IOVDD`` and the falling
edges return it to ``IOVSS``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Average ``IOVDD`` current
     - Charge per edge
     - Edge current, typical (fast)
   * - ``sym_clk`` at 66.5 MHz
     - 2.19 mA
     - 33 pC
     - 10.8 mA (16.6 mA)
   * - one bus output toggling every period
     - 1.10 mA
     - 33 pC
     - 10.8 mA (16.6 mA)
   * - 20 bus outputs switching together
     - 21.9 mA
     - 660 pC
     - 216 mA (333 mA) rising, 233 mA (357 mA) falling
   * - 20 bus outputs and ``sym_clk``, every output toggling every cycle,
       with the Liberty's internal energy
     - 27 mA
     -
     -

The kit's simulation of the output drivers (SimOutDriveStrength, sections
"Sink current" and "Source current") gives ``sg13g2_IOPadOut16mA`` 16.0 mA
of source and sink current in the nominal corner and 25.5 mA of source and
24.5 mA of sink in the fast corner. The 20 bus outputs together can thus
draw at most 510 mA from ``IOVDD`` or return 490 mA to ``IOVSS`` on one edge.

The outputs and the I/O supply pads on each side are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 22 22

   * - Side
     - Outputs
     - Inputs
     - ``IOVDD`` pads
     - ``IOVSS`` pads
   * - west
     - 0
     - 21
     - 0
     - 0
   * - south
     - 1 (``ring_dout``)
     - 7
     - 1
     - 1
   * - east
     - 21 (symbol bus and ``sym_clk``)
     - 0
     - 1
     - 1
   * - north
     - 0
     - 0
     - 1
     - 1

In the I/O library's layout the ``iovdd`` and ``iovss`` rails run through
every pad and filler cell and turn in the corner cells, so each rail is one
ring fed by all three of its pads. The east pair is the only pair on the
east side. It serves 21 outputs, with ten bus outputs on either side of it
and ``sym_clk`` between its two pads, and the farthest output
(``sym_data[0]``) is 1.05 mm from the ``IOVDD`` pad along the ring. How
the current of the east outputs divides between the three pairs has not
been computed.

The kit's documents that were read give no number of outputs per I/O supply
pair and no limit on outputs that switch together. These are the I/O
library's notes and its two simulations (SimOutDriveStrength and
SimInputPerformance), its library data sheets at each corner, the layout
rules (SG13G2 Layout Rules) and the process specification (SG13G2 Process
Specification). The one limit of the kit that applies is the current density
of the process specification, section 2.15 (Maximum Current Densities). By
the abstracts, each ring rail is two bars of 25.5 um on Metal3, Metal4,
Metal5 and TopMetal1 and two of 22.5 um on TopMetal2. At 2 mA/um on
Metal3 to Metal5, 15 mA/um on TopMetal1 and 16 mA/um on TopMetal2 (11 years
at 105 C), the rail carries about 1.8 A of DC current. This is a hand
estimate against 5.6 mA at full load and 27 mA with every output toggling.

The following stay unchecked:

* the static and dynamic drop of ``IOVDD`` and ``IOVSS`` along the ring and
  in the supply pads, since sign-off's IR-drop analysis and ``make
  ir-drop`` cover only the core rails;
* electromigration in the ring and in the pad cells' own connections
  between bond pad and rail, beyond the hand estimate above;
* the noise of the 20 outputs that switch together (ground bounce), which
  depends on the package, the bond wires and the board's decoupling,
  none of which the chip's files hold;
* whether one ``IOVDD`` and ``IOVSS`` pair is enough for the 21 outputs
  on the east side, since the kit gives no ratio to judge it by;
* the pad power at the slow and fast corners, since sign-off's power
  analysis runs at the typical corner only, and the pad power rests on the
  Liberty's tables at 10 pF, beyond their capacitance limit (section 9).

4 Clocks
========

The chip takes three clocks and forwards one, as listed below. The
relationships are set out in the specification, section 8.1.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Clock
     - Direction
     - Frequency
     - Relationship
   * - ``clk``
     - in
     - 133.0 MHz (7.518 ns)
     - core clock, 25 MHz in scan shift
   * - ``smp_clk``
     - in
     - 40.96 MHz (24.414 ns)
     - from the front end with the sample bus, asynchronous to ``clk``
   * - ``ring_clk``
     - in
     - 10 MHz (100 ns)
     - from the host with the ring, asynchronous to ``clk``
   * - ``sym_clk``
     - out
     - 66.5 MHz (15.036 ns)
     - ``clk`` divided by two, rising three quarters of its period after
       the symbol bus changes

No phase relation is needed between ``clk``, ``smp_clk`` and ``ring_clk``.
The constraints time each clock at the frequency listed.
``clk`` and ``smp_clk`` run at the frequencies listed. ``smp_clk``
must run while memory BIST starts and runs (interface specification,
section 5.4). A stopped ``ring_clk`` has no effect on processing.

5 Reset
=======

``rst_n`` is active low, asserted asynchronously and released through a
synchroniser in each clock domain. It resets every domain and register. Two
bits of the ``CTRL`` register reset the core domain (``core_reset``) and the
sample domain (``smp_reset``) alone (specification, section 8.2, and
interface specification, section 5.3). The minimum length of each reset is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Domain
     - Reset by
     - Minimum length
   * - every domain
     - ``rst_n`` low
     - 400 ns (four ``ring_clk`` cycles)
   * - core
     - ``CTRL.core_reset`` set
     - 400 ns, which two ring frames always give
   * - sample
     - ``CTRL.smp_reset`` set
     - 400 ns, as for the core

The input clocks must run during ``rst_n``, since its length covers three
cycles of every clock and the core pipelines. A ring frame is accepted from
the first ``ring_clk`` edge after ``rst_n`` rises. After the release of a
domain reset, a chip 0 may be refused until the limit given in the
interface specification, section 5.3. While ``test_mode`` is 1, every
domain reset follows ``rst_n`` alone.

6 Register ring
===============

6.1 Normal operation
--------------------

The host reaches every register with 40-bit frames on ``ring_frame``,
``ring_din`` and ``ring_dout`` (interface specification, section 4). After
reset it brings a channel into service as follows:

1. read ``ID`` (0x4C4D5544) to check the ring,
2. for each active code, write ``TAP_H0`` to ``TAP_H2`` and then
   ``TAP_CMD`` with the code and channel, and wait until ``STATUS.tap_busy``
   reads 0,
3. write ``CH_CFGn`` with the modulation, the active code range and
   ``enable`` at 1,
4. start the sample traffic of that channel.

A configuration write applies from the first interval whose chip 0
follows it, and a tap write from the first interval whose stage-1 decision
pass starts after it (interface specification, sections 5.1 and 5.2).
``ERRORS`` records sample-bus faults per channel and is cleared by writing
1s (interface specification, section 4.3).

6.2 Memory BIST
---------------

A write of 1 to ``BIST_CTRL.start`` puts the core and sample domains in
reset and runs the march test on all twelve macros, with ``smp_clk``
running. ``STATUS.bist_busy`` is 1 while it runs, which takes 5,157 ``clk``
cycles (38.8 us). At the end ``STATUS.bist_done`` is 1, ``STATUS.bist_fail``
tells whether any macro failed, and ``BIST_RESULT`` names the failing
macros. The march overwrites every macro, so the taps must be written again
before traffic. ``BIST_CTRL.stop`` ends a run early (interface
specification, section 5.4).

7 Scan test
===========

Every flop is on one of four scan chains, inserted by the flow with the
kit's scan flops (specification, section 9). Chain n enters at
``smp_data[n]`` and leaves at ``sym_data[n]`` while ``test_mode`` is 1. The
chains of the final netlist of run r019 are listed below, as traced by
``make scan-shift``, which shifts patterns through every chain in a netlist
simulation.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - Chain
     - In
     - Out
     - Flops
     - Shift cycles
   * - 0
     - ``smp_data[0]``
     - ``sym_data[0]``
     - 1,608
     - 1,607, since one flop takes the falling edge
   * - 1
     - ``smp_data[1]``
     - ``sym_data[1]``
     - 1,608
     - 1,608
   * - 2
     - ``smp_data[2]``
     - ``sym_data[2]``
     - 1,608
     - 1,608
   * - 3
     - ``smp_data[3]``
     - ``sym_data[3]``
     - 1,608
     - 1,608

Shift runs with ``test_mode`` and ``scan_en`` at 1 and ``clk`` at 25 MHz or
below, which drives every domain through the test clock muxes. ``rst_n``
must stay high while shifting, since it replaces every domain reset in test
mode. Capture is a cycle with ``scan_en`` at 0 and ``test_mode`` at 1. No
mode of the constraints times the capture cycle, in which the paths between
the clock domains run on one clock.

8 Port timing
=============

The budgets at the pins in each mode are listed below, as the constraints
set them (``constraints/leola_mud_func.sdc``, ``_mbist.sdc`` and
``_shift.sdc``). Input delays are counted from the rising edge of the
named clock at its pin, and output delays are the setup (max) and hold (min)
that the receiver needs before and after that edge.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 22 22

   * - Ports
     - Modes
     - Clock
     - Input (min, max)
     - Output (min, max)
   * - ``smp_data``, ``smp_ch``, ``smp_valid``, ``smp_frame``
     - func, mbist
     - ``smp_clk``
     - 1.0 ns, 11.0 ns
     -
   * - ``sym_data``, ``sym_ch``, ``sym_valid``, ``sym_first``
     - func, mbist
     - ``sym_clk``
     -
     - 0 ns, 6.8 ns
   * - ``ring_frame``, ``ring_din``, ``ring_dout``
     - func, mbist
     - ``ring_clk``
     - 0 ns, 40.0 ns
     - 0 ns, 40.0 ns
   * - every port but ``clk``
     - shift
     - ``clk`` at 40 ns
     - 1.0 ns, 10.0 ns
     - 0 ns, 10.0 ns

``rst_n`` is asynchronous and has no budget at the pin. ``test_mode`` and
``scan_en`` are held at 0 in the func and mbist modes.

8.1 Symbol bus at the pads
--------------------------

The symbol bus is source-synchronous. ``sym_data``, ``sym_ch``,
``sym_valid`` and ``sym_first`` change after a rising edge of ``clk``, once
every two periods, and ``sym_clk`` rises on the falling edge of ``clk``
that follows 11.277 ns (one and a half periods) later. The Liberty models
of section 11 give both delays from the ``clk`` pin. Their arc to
``sym_clk`` is a falling-edge arc, and the model cannot tell which of the
two falling edges in a ``sym_clk`` period it is, so the board timing must
add the 11.277 ns itself.

The relation at the pads that the models give is listed below for the
10 pF board load and an ideal edge at the ``clk`` pin. The setup margin is
the time from the last bus pin to change until the ``sym_clk`` rising edge,
less the receiver's 6.8 ns. The hold margin is the time from the preceding
``sym_clk`` rising edge until the first bus pin changes, against the
receiver's 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 18 12 12 14

   * - Corner
     - ``clk`` fall to ``sym_clk`` rise
     - ``clk`` rise to bus, latest
     - ``clk`` rise to bus, earliest
     - Setup margin
     - Hold margin
     - Sign-off setup, hold
   * - slow
     - 8.817 ns
     - 11.485 ns (``sym_data[3]``)
     - 10.625 ns (``sym_data[14]``)
     - 1.809 ns
     - 5.567 ns
     - 0.709 ns, 4.578 ns
   * - typical
     - 5.456 ns
     - 7.055 ns (``sym_data[3]``)
     - 6.327 ns (``sym_data[8]``)
     - 2.878 ns
     - 4.630 ns
     - 2.128 ns, 3.995 ns
   * - fast
     - 3.710 ns
     - 4.743 ns (``sym_data[0]``)
     - 4.144 ns (``sym_data[8]``)
     - 3.444 ns
     - 4.193 ns
     - 2.880 ns, 3.728 ns

The last column gives sign-off's worst output slack on the same ports in
func mode. It is smaller than the models' margin by 0.47 to 1.10 ns, since
sign-off applies the 5% early and late derates of the constraints to the
clock and data paths, the setup uncertainty of 0.23 ns and the hold
uncertainty of 0.05 ns, and drives ``clk`` through a ``sg13g2_buf_4``. The
models carry none of these. Sign-off's figures are the margins that hold at
the board. A board budget built on the models' delays must add its own
on-chip variation and clock uncertainty.

9 Board load
============

Every output drives a board load of 10 pF, and every input is timed as
driven by a ``sg13g2_buf_4``. The output pads drive 16 mA. The pads'
Liberty gives the pad pin a capacitance limit of 4.2 pF at the typical
corner, below the board load, though its delay tables reach 15 pF. The
output timing at 10 pF is therefore read from the tables within their
range.

10 Power
========

The three power figures of the requirements are given in the run record
"Power of the full-load, idle and partial runs", each from its own
testbench run's activity on the routed netlist, at the typical corner with
extracted parasitics. They are full load (the testbench's sustained
workload), idle (clocks running, no channel enabled, at most 15% of
full-load standard-cell power) and partial load (one channel with 32
active codes, at most 35%). The record names each figure's test, window,
netlist, parasitics and commit, and gives the split by unit and the clock
network's share.

The figures to budget are listed below for release 1.2 (run r029) and
release 1.1 (run r024, the layout of release 1.1.1) at full load, typical
corner, from sign-off's power check and from the project's check, which
counts each gated clock's pulses from the simulation. The two agree within
0.8% on both databases. Release 1.0.1's figures are in the run record
"Power of the full-load, idle and partial runs".

.. list-table::
   :header-rows: 1
   :widths: 32 13 13 13 13 16

   * - Part
     - 1.2 sign-off (mW)
     - 1.2 check (mW)
     - 1.1 sign-off (mW)
     - 1.1 check (mW)
     - Supply
   * - standard cells
     - 35.21
     - 35.71
     - 35.00
     - 35.50
     - ``VDD``
   * - of which the clock network
     - 10.41
     - 10.59
     - 10.36
     - 10.53
     - ``VDD``
   * - SRAM macros (typical-only model, an estimate)
     - 10.46
     - 10.46
     - 10.46
     - 10.46
     - ``VDD``
   * - pads, mostly the 10 pF board loads
     - 18.45
     - 18.45
     - 18.45
     - 18.45
     - ``IOVDD``
   * - chip
     - 64.11
     - 64.61
     - 63.91
     - 64.40
     -

11 Hand-off views
=================

The hand-off views are built from the final database by ``make handoff``
into ``build/handoff`` (``HANDOFF=`` names another folder and
``FLOW_VARIANT=`` another run). Each view, its corner and mode, and the
command that makes it are listed below. Every OpenROAD session leaves its
log in ``logs/`` beside the views.

.. list-table::
   :header-rows: 1
   :widths: 24 30 16 30

   * - File
     - Content
     - Corner, mode
     - Made by
   * - ``leola_mud.gds``
     - layout with the kit's seal ring and density fill
     - none
     - ``make gds`` (``flow/gds_finish.py``), copied
   * - ``leola_mud.lef``
     - abstract of the die with its bond-pad pins
     - none
     - ``write_abstract_lef -bloat_occupied_layers``
       (``flow/handoff_netlist.tcl``)
   * - ``leola_mud.v``
     - netlist without supply pins; fill, decap, filler and bond pads left
       out, antenna diodes kept, since the SPEF loads their nets
     - none
     - ``write_verilog`` (``flow/handoff_netlist.tcl``)
   * - ``leola_mud_pg.v``
     - netlist with supply pins
     - none
     - ``write_verilog -include_pwr_gnd`` (``flow/handoff_netlist.tcl``)
   * - ``leola_mud_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the chip
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C, in func
     - ``write_timing_model`` from ``flow/handoff_model.sdc`` on the
       corner's own extraction, one OpenROAD session a corner
       (``flow/handoff_corner.tcl``)
   * - ``leola_mud_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of every signal net
     - as above
     - ``extract_parasitics`` (OpenRCX) in the same session, capacitance
       scaled to the corner (section 11.2)
   * - ``leola_mud_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - constraints of each mode, with every clock propagated and on-chip
       variation
     - func, shift, mbist
     - ``constraints/`` with the section of ``flow/handoff_views.sdc``
       appended
   * - ``leola_mud_pinout.rst``
     - pad table of section 2
     - none
     - ``flow/pinout.tcl``

The pads and SRAMs are modelled in each corner by the kit's Liberty, whose
SRAM fast view is characterised at -55 C. The table in section 2 is made
by ``make pinout`` from the same database.

11.1 Timing models
------------------

Each Liberty model is written in an OpenROAD session of its own corner,
from ``flow/handoff_model.sdc``. These are the functional constraints with
three differences. ``sym_clk`` is an ordinary output without its generated
clock, the clock ports have no driving cell, and the divided clock of the
symbol registers is also defined on ``clk``, where it stops at the pad.
The last is needed because ``write_timing_model`` writes a clock-to-output
arc only from a clock that starts at a port. With two clocks on ``clk``,
the model has no clock tree path arcs for ``clk``. Port delays, loads and
derates do not enter a model, and each arc holds the late delay only.

Each model was read back in OpenSTA. All three have 54 pin groups and 73
timing groups, with the arcs listed below at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Arcs
   * - ``smp_data[15:0]``, ``smp_ch[1:0]``, ``smp_valid``, ``smp_frame``
     - setup and hold to the rising edge of ``smp_clk``
   * - ``ring_din``, ``ring_frame``
     - setup and hold to the rising edge of ``ring_clk``
   * - ``ring_dout``
     - clock-to-output from the rising edge of ``ring_clk``
   * - ``rst_n``
     - setup to the rising edges of ``clk``, ``smp_clk`` and ``ring_clk``
   * - ``sym_data[15:0]``, ``sym_ch[1:0]``, ``sym_valid``, ``sym_first``
     - clock-to-output from the rising edge of ``clk``
   * - ``sym_clk``
     - clock-to-output from the falling edge of ``clk``
   * - ``smp_clk``, ``ring_clk``
     - minimum and maximum clock tree path
   * - ``clk``, ``scan_en``, ``test_mode``, supplies
     - none

The release 1.1 views first written by the earlier flow lacked every arc
of the symbol bus. Their ``sym_clk`` arcs referred to ``sym_clk`` itself,
and the data outputs had none, because their clock starts at the divider.

11.2 Parasitics
---------------

The extraction rules hold a single nominal model. Sign-off scales its
capacitance, ground and coupling alike, by 1.12 at the slow corner and by
0.88 at the fast corner, keeps the resistance, and sets the kit's via
resistances before it extracts. Each corner's SPEF is written the same way,
with the scale applied to its values and a capacitance unit of 1 pF, so the
three files differ. The table below lists the scale and the comparison with
sign-off's own SPEF of run r024.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - SPEF
     - Capacitance scale
     - Resistance scale
     - Against sign-off's SPEF
   * - ``leola_mud_slow.spef``
     - 1.12
     - 1.00
     - 72,880 nets, capacitances within 0.002 fF, resistances equal
   * - ``leola_mud_typ.spef``
     - 1.00
     - 1.00
     - as above
   * - ``leola_mud_fast.spef``
     - 0.88
     - 1.00
     - as above

11.3 Timing of the views
------------------------

In OpenSTA the netlist links against the cells' Liberty of the flow's
platform, revision 0.1.3, which the flow and sign-off read, and the kit's
Liberty of the pads and SRAMs. Every SDC reads
without a warning. Each corner's SPEF annotates 72,880 nets and leaves no
driver partly annotated. The 114 drivers without parasitics are the 50 port
nets that join a pad to its bond pad, which have no routed wire, and the 64
unused outputs of the frame buffers' write port.

The views were timed alone in OpenSTA, from ``leola_mud.v``, the corner's
SPEF, the same Liberty files, and each mode's
hand-off SDC as written. The worst slacks are listed below beside sign-off's
release run on the same database. At every mode and corner the worst 20
endpoints are the same as sign-off's and lie within 0.013 ps of its slack.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - func
     - slow
     - 0.083 ns
     - 0.083 ns
     - 0.187 ns
     - 0.187 ns
   * - func
     - typical
     - 2.128 ns
     - 2.128 ns
     - 0.099 ns
     - 0.099 ns
   * - func
     - fast
     - 2.721 ns
     - 2.721 ns
     - 0.051 ns
     - 0.051 ns
   * - shift
     - slow
     - 0.135 ns
     - 0.135 ns
     - 0.161 ns
     - 0.161 ns
   * - shift
     - typical
     - 3.794 ns
     - 3.794 ns
     - 0.099 ns
     - 0.099 ns
   * - shift
     - fast
     - 5.693 ns
     - 5.693 ns
     - 0.033 ns
     - 0.033 ns
   * - mbist
     - slow
     - 0.083 ns
     - 0.083 ns
     - 0.187 ns
     - 0.187 ns
   * - mbist
     - typical
     - 2.128 ns
     - 2.128 ns
     - 0.099 ns
     - 0.099 ns
   * - mbist
     - fast
     - 2.721 ns
     - 2.721 ns
     - 0.051 ns
     - 0.051 ns

The views of the earlier flow did not agree, for two causes. Their SDC was
a plain copy of ``constraints/``, which sets no propagated clock, so a
reader timed ideal clocks. Their three SPEF files held the nominal
parasitics. The effect of each cause on run r024's views is listed below,
as the worst slack minus sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Mode
     - Corner
     - As handed over, setup, hold
     - Clocks propagated, nominal SPEF, setup, hold
     - Scaled SPEF, ideal clocks, setup, hold
     - Both fixed, setup, hold
   * - func
     - slow
     - -2.026 ns, -0.800 ns
     - +0.169 ns, +0.009 ns
     - -2.281 ns, -0.786 ns
     - 0.000 ns, 0.000 ns
   * - func
     - typical
     - -1.414 ns, -0.479 ns
     - 0.000 ns, 0.000 ns
     - -1.414 ns, -0.479 ns
     - 0.000 ns, 0.000 ns
   * - func
     - fast
     - -0.965 ns, -0.305 ns
     - -0.010 ns, -0.075 ns
     - -0.943 ns, -0.311 ns
     - 0.000 ns, 0.000 ns
   * - shift
     - slow
     - +4.139 ns, -0.774 ns
     - +0.084 ns, +0.034 ns
     - +4.116 ns, -0.761 ns
     - 0.000 ns, 0.000 ns
   * - shift
     - typical
     - +2.597 ns, -0.479 ns
     - 0.000 ns, 0.000 ns
     - +2.597 ns, -0.479 ns
     - 0.000 ns, 0.000 ns
   * - shift
     - fast
     - +1.719 ns, -0.287 ns
     - -0.040 ns, -0.057 ns
     - +1.730 ns, -0.293 ns
     - 0.000 ns, 0.000 ns

mbist reads as func at every corner. Reading the SPEF before or after the
SDC gave the same slacks in every mode at the slow corner, and the
analysis type changed no worst slack by more than 0.01 ps in func mode at
the slow corner. The constraints count the port budgets from the clock at
the pin, as sign-off does, and set no clock source latency.

The limits that were open on release 1.0.1 are closed for release 1.1. The
models carry the delays from ``clk`` to ``sym_clk`` and to the symbol bus,
and the views alone time as sign-off does. The figures of release 1.0.1's
views were not timed again.

The views of release 1.1.1 (run r025, the same layout as r024) were
written by ``make handoff`` at the release commit and read back once:
the GDS's top cell, size, layers, seal ring and fill, the LEF against the
final DEF, each Liberty with its arcs, each SDC with no unmatched object,
each SPEF annotating every routed net, both netlists and the pinout. The
results are in the run record "r025 release 1.1.1, the hand-off of release
1.1", section 4. Timed alone, they agree with that run's release sign-off
within 0.013 ps, as r024's did.

11.4 Views of release 1.2
-------------------------

Release 1.2's views are built by ``make scale-handoff`` into
``build/handoff/scale``, with the same scripts, from the ECO's final
database (run r029). They were read back once, as release 1.1.1's were:
the GDS has one top cell of 2,447 x 2,666 um with the seal ring and fill,
the LEF's 54 pins equal the final DEF's, each Liberty has 54 pin groups
and 73 timing groups, each SDC reads on the linked netlist with no
warning, and each SPEF annotates 73,743 nets. The 117 drivers without
parasitics are the 50 port nets, the 64 unused frame-buffer outputs, two
unloaded ring clock buffers and one unloaded tie cell. The run record
"r029 release 1.2 ECO with the launch-edge symbol reset", section 8,
gives the details.

Timed alone in OpenSTA as in section 11.3, the views give the worst slacks
listed below beside sign-off's release run on the same database. At every
mode and corner the worst 20 endpoints are the same as sign-off's and lie
within 0.011 ps of its slack. mbist reads as func. The last two columns
are the same views timed with the kit's own cell Liberty, revision 0.1.4,
instead of the platform's revision 0.1.3 that the flow and sign-off read.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - Mode
     - Corner
     - Setup, views and sign-off
     - Hold, views and sign-off
     - Setup, kit cells 0.1.4
     - Hold, kit cells 0.1.4
   * - func
     - slow
     - +0.052 ns
     - +0.187 ns
     - -0.083 ns
     - +0.134 ns
   * - func
     - typical
     - +2.113 ns
     - +0.099 ns
     - +2.077 ns
     - +0.058 ns
   * - func
     - fast
     - +2.718 ns
     - +0.051 ns
     - +2.703 ns
     - +0.010 ns
   * - shift
     - slow
     - +0.110 ns
     - +0.125 ns
     - +0.093 ns
     - +0.098 ns
   * - shift
     - typical
     - +3.779 ns
     - +0.099 ns
     - +3.766 ns
     - +0.058 ns
   * - shift
     - fast
     - +5.683 ns
     - +0.033 ns
     - +5.669 ns
     - +0.001 ns

With the kit's revision 0.1.4 the design misses setup at the slow corner by
0.083 ns, on a working-store write register of the transform engine. In
func and mbist 16 endpoints fall below zero: 12 in the transform engine,
two in the decision lanes, one in the residual unit, all outside the ECO's
cones, and the decision unit's clock-gate enable (-0.023 ns), whose path
from the BIST controller's busy register runs through the core reset's
buffers. Hold at fast in shift
keeps +0.001 ns, on a scan input of the output unit. The worst endpoints
move by up to 223 ps between the two revisions. The design is closed
against revision 0.1.3 only; a chip that signs off with revision 0.1.4
needs a timing repair first. Release 1.1.1's views, written by the same
scripts from run r028's rebuild of its database and timed the same way,
give its sign-off figures with revision 0.1.3 (setup +0.083 ns, hold in
shift at fast +0.033 ns) and miss setup at slow by 0.080 ns on 13
endpoints with revision 0.1.4, with +0.0004 ns of hold in shift at fast:
the difference is release 1.1.1's and not the ECO's.
