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
The drop of ``IOVDD`` and ``IOVSS`` across the three pads of each rail is
not judged and depends on the package; it is left to integration.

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
The constraints time each clock at the frequency listed. ``smp_clk``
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
``scan_en`` are held at 0 in the func and mbist modes. The present layout
does not yet meet every timing target at sign-off, as the README states.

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
extracted parasitics. They are full load (the
testbench's sustained workload), idle (clocks running, no channel enabled,
at most 15% of full-load standard-cell power) and partial load (one
channel with 32 active codes, at most 35%). The record names each figure's
test, window, netlist, parasitics and commit, and gives the split by unit
and the clock network's share.

The figures to budget are sign-off's, listed below for release 1.1 (run
r024) and release 1.0.1 (run r019) at full load, typical corner. They come
from a simulation of the final netlist that traces every clock pin, while
the project's own power check undercounts the clock trees below the
second-level gates and the clock pins of their registers by about 5 mW at
full load (run record "Power of the full-load, idle and partial runs",
section 4).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Part
     - 1.1 (mW)
     - 1.0.1 (mW)
     - Supply
   * - standard cells
     - 35.00
     - 40.50
     - ``VDD``
   * - of which the clock network
     - 10.36
     - 15.99
     - ``VDD``
   * - SRAM macros (typical-only model, an estimate)
     - 10.46
     - 10.46
     - ``VDD``
   * - pads, mostly the 10 pF board loads
     - 18.45
     - 18.45
     - ``IOVDD``
   * - chip
     - 63.91
     - 69.40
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
     - ``write_timing_model`` on the corner's own extraction, one OpenROAD
       session a corner (``flow/handoff_corner.tcl``)
   * - ``leola_mud_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of every signal net
     - as above
     - ``extract_parasitics`` (OpenRCX) in the same session
   * - ``leola_mud_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - constraints of each mode
     - func, shift, mbist
     - copied from ``constraints/``
   * - ``leola_mud_pinout.rst``
     - pad table of section 2
     - none
     - ``flow/pinout.tcl``

The platform's extraction rules hold a single process model, so the three
SPEF files carry the same parasitics and differ in name only. Sign-off
scales their capacitance by 1.12 at the slow and 0.88 at the fast corner.
The pads and SRAMs are modelled in each corner by the kit's Liberty, whose
SRAM fast view is characterised at -55 C. The table in section 2 is made
by ``make pinout`` from the same database.

Every view was read back once on release 1.0.1 (run record "r019 release
1.0.1, the released database judged", section 5). For release 1.1 ``make
handoff`` was run on run r024's database in its clone (views written to a
scratch folder), and only these were read back: the GDS has one top cell,
``leola_mud``, 2,447.000 x 2,666.000 um at (0, 0), with 436 cells; the
LEF gives 2,447 x 2,666 um and 54 pins; the typical Liberty has 54 pin
groups; each SPEF holds 72,880 nets. The timing of the release 1.1 views
in OpenSTA alone was not repeated. Two limits were found on release 1.0.1
and are open. The timing model's arcs at ``sym_clk`` refer to that output
itself, the generated clock of the forwarded symbol clock, so a reader
drops them and the model carries no delay from ``clk`` to ``sym_clk``; the
symbol bus must be timed against ``sym_clk`` from the netlist and SPEF.
Timed with these views alone in OpenSTA, the chip's worst setup slack in
func mode at the slow corner reads -0.07 ns (symbol bus output registers)
and its worst hold at the fast corner -0.03 ns, against +0.049 and +0.050
ns from sign-off, which moves the port budgets to the mean clock arrival.
The chip's own margins are therefore sign-off's, and a flat timing of the
views at the top must allow those 0.12 ns.
