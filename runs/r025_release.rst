.. ==========================================================================
.. r025_release.rst  Release 1.1.1, the hand-off of release 1.1
.. ==========================================================================

===============================================
r025 release 1.1.1, the hand-off of release 1.1
===============================================

1 Result
========

Run r025 is ``make signoff`` in a fresh clone of commit 2f15a7e with an
empty build folder, at that one commit from start to end (started
2026-12-27 22:31, GDS at 00:32, in 2 h 01 min). Commit 2f15a7e holds
release 1.1's design and flow with the hand-off and power-check changes
of section 2. The detailed route and every ECO round ended without a
router violation.

Sign-off's own run inside ``make signoff`` (in the clone, commit 2f15a7e,
the kit's extra DRC rules included):

.. code-block:: text

   PASS  lock, design, size, structure, placement, antenna, bench, equiv,
         crossings, parasitics, electrical, slack, corners, grid, coverage,
         constrained, clocks, exceptions, sdc, power, routing, macros, ir,
         gatesim, mutants, lvs, rtl, drc, goals, record
   N/A   rebuilt, frozen, levels, faults
         note: not counted: 794 markers inside black boxes, where a bond pad
         meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
         Pad.fR_TM1, Pad.fR_TM2)
   figures: ... cell_area_um2=1.0856e+06 wire_length_um=5.2271e+06
         power_mw=63.907 period_ns=7.518 setup_slack_ns=0.08329
         hold_slack_ns=0.0327 ...
   SIGNOFF PASS leola_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run, ``signoff run signoff/leola_mud.toml -j 6 --release --out
build/signoff/release`` in the same clone at commit 2f15a7e, with the lock
beside it (the lock compared, 3 of 3 items), after the GDS and beside the
run's own checks:

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings, antenna, equiv,
         grid, parasitics, electrical, slack, corners, bench, clocks,
         constrained, sdc, exceptions, coverage, routing, power, macros,
         gatesim, ir, drc, rtl, mutants, lvs, goals, record
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS leola_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal release 1.1's record (``runs/signoff.csv``), so the
record was not renewed. The project's own checks in ``make signoff``'s
chain:

.. code-block:: text

   CHECK scan_shift PASS chains=4 flops=6432 lengths=1607,1608,1608,1608 resets=246 seed=7
   CHECK reset_x PASS signals=104 reset_ns=400 watched_ns=5000
   CHECK idle_macros PASS pins=42 span=296973-435373ns high=0 before_span=1 bench=pass
   CHECK bist_fault PASS cases=4 failed=0
   CHECK activity PASS runs=3 workload=10561565-10661638 idle=296973-371973 partial=721575-796575
   CHECK power PASS workload_mw=35.498 idle_mw=3.226 partial_mw=11.027 idle=9.1% partial=31.1%
   CHECK clock_power PASS workload clock_mw=10.5266 cells_mw=35.4975 share=29.7%
   CHECK clock_power PASS idle clock_mw=2.3707 cells_mw=3.2263 share=73.5%
   CHECK ir_drop PASS factor=1.25 vdd_mv=7.70 vdd_pct=0.642 vss_mv=4.85 vss_pct=0.404
   CHECK gate_coverage PASS flops=6432 gated=95.2% root=88.0% two_level=76.5% ungated=307
   CHECK utilisation PASS utilisation=55.8% target=56.0% cells_um2=1085619
   CHECK clock_tree FAIL slow clk:2.503/4.298/3.683/1.795 ... misses=6
   CHECK clock_tree FAIL typ ... misses=1
   CHECK clock_tree FAIL fast ... misses=1
   CHECK pad_sides PASS signal=50 supply=16
   CHECK tm2_spacing PASS polygons=1810 wide=180 markers=0
   CHECK signal_layers PASS nets=72944 segments=1101059 above=0

Every own check passed but ``make clock-tree``, whose misses are release
1.1's listed tree targets: register skew of 0.721 ns in the BIST group and
0.575 ns in the port block's group, the means' spread of 0.368 ns, the
divider at 2.503 ns against its goal of 3.097 ns, the core clock's mean
insertion of 3.683 ns, and two clock buffers over 8 loads at each corner
(review row TR-9). ``make signoff`` therefore ended with an error, on that
check alone. The IR drop reads 7.70 mV on VDD (0.64%) against release
1.1's 7.40 mV, since it is solved from the power check's instance powers,
which now carry the counted clock pulses.

2 What changed from release 1.1
===============================

Release 1.1.1 keeps release 1.1's RTL, constraints, floorplan, clock tree
and ECO. The lock was taken again, and its RTL, testbench, vector sets
and limits are byte-equal to the repository's. Two commits changed scripts
and one the documents.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - 51faf36
     - hand-off views: the Liberty models are written from their own
       functional constraints (``flow/handoff_model.sdc``), each mode's
       SDC propagates the clocks with on-chip variation
       (``flow/handoff_views.sdc``), and each corner's SPEF carries
       sign-off's via resistances and capacitance scale
   * - 2f15a7e
     - power check: the gated clocks' pulses are counted from the dump,
       the SRAM views are read with combinational output arcs, and no pin
       may keep an activity of unknown origin (run record "Power of the
       full-load, idle and partial runs", section 4); pending power row
       restated under both counts
   * - a6c4341
     - documents only, after the run's commit: a short README, the release
       notes, the power record, and the integration notes' I/O supply,
       symbol bus, power and view sections

No input of a flow stage changed, so the database is release 1.1's
rebuilt. The run's DEF, Verilog netlist and SDC equal run r024's once the
clone's folder name is taken out of their paths, and its GDS equals r024's
but for the time stamps of its 437 library and structure records. The
layout picture ``runs/r024_route.png`` is therefore r025's too (a picture
made from r025's database is the same file, byte for byte). Sign-off's
timing facts of the two release runs match line for line, apart from the
constraint files' paths.

3 Power
=======

``make power`` in the run's chain counts each gated clock's pulses from
the dump and reads the SRAM outputs' activity (run record "Power of the
full-load, idle and partial runs", section 4). Its figures on r025 are
listed below beside release 1.1's own figures, which rest on the earlier
count, in mW at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (r024, earlier count)
     - Release 1.1.1 (r025)
     - Sign-off (r025)
   * - standard cells at full load
     - 30.974
     - 35.498
     - 35.00
   * - clock network at full load
     - 8.54
     - 10.53
     - 10.36
   * - idle, against full load
     - 3.226, 10.4%
     - 3.226, 9.1%
     -
   * - one channel of 32 codes, against full load
     - 9.663, 31.2%
     - 11.027, 31.1%
     -
   * - chip at full load
     - 59.74
     - 64.40
     - 63.91

The check's chip figure lies 0.8% above sign-off's, within the 1% by which
the two are taken to agree (run record "Power of the full-load, idle and
partial runs", section 5), so the README no longer lists the power check's
undercount. Under the counted pulses the clock network misses release
1.1's target of 10.2 mW, which it met under the earlier count. Release
1.0.1's clock network reads 16.23 mW under the counted pulses, so the
saving is 35.1% (33.3% under the earlier count), and the standard cells
save 5.56 mW against the clock network's 5.70 mW. Both misses stand in
``signoff/pending`` under ``power``.

In the full-load run the check shows the engine's second-level gate
``u_xform/_7008_``, open in 3,960 of the window's 13,311 cycles within
its unit gate's 4,720, where the timer's product of duties gave 1,431.
Its register ``rd_index[1]`` takes the 3,960 pulses.

4 Hand-off views
================

``make handoff`` ran in the run's checkout at commit 2f15a7e on r025's
database and wrote every view into ``build/handoff``. Each view was then
read back once by scratch scripts (KLayout for the GDS, OpenSTA for the
Liberty, SDC, SPEF and netlists, yosys for the netlists' links), with the
results listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Read back
   * - ``leola_mud.gds``
     - one top cell ``leola_mud``, 2,447.000 x 2,666.000 um, 436 cells, 57
       layers, the kit's seal ring and fill on every fill layer (Metal1
       78,497 shapes to TopMetal2 14,347), 66 labelled pin shapes on
       TopMetal2 for 54 pin names
   * - ``leola_mud.lef``
     - 2,447 x 2,666 um, equal to the final DEF's die; 54 pins with 66
       shapes, each equal in layer, box and direction to the DEF's pin
   * - ``leola_mud_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - each read without a message, 54 pins, 73 timing groups; ``clk``
       falling to ``sym_clk`` 8.649, 5.347 and 3.633 ns, ``clk`` rising to
       ``sym_data[0]`` 11.297, 6.940 and 4.666 ns at 9 pF
   * - ``leola_mud_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - each read on the linked netlist with no warning and no unmatched
       object (5, 1 and 5 clocks)
   * - ``leola_mud_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 72,880 nets annotated in each, no driver partly annotated; the 114
       drivers without parasitics are 28 port nets and 22 output pads' bond
       pad pins (no routed wire) and the 64 unused read outputs of the
       frame buffers; the three files differ, with capacitance at 1.12,
       1.00 and 0.88 of the typical file
   * - ``leola_mud.v``, ``leola_mud_pg.v``
     - both link, 72,356 instances each, equal to the database's logical
       cells; every supply pin connected in the second
   * - ``leola_mud_pinout.rst``
     - 66 pads, each on its side and at a DEF pin's centre

The views were also timed alone in OpenSTA, from ``leola_mud.v``, each
corner's SPEF, the kit's Liberty and each mode's hand-off SDC, in one
session a mode and corner. In all nine sessions the worst 20 endpoints
are sign-off's (release run on r025) and lie within 0.013 ps of its slack,
for example func at slow +0.0833 ns setup and shift at fast +0.0327 ns
hold. ``make timing-compare`` on r025 against the same release run:

.. code-block:: text

   CHECK timing_compare PASS largest difference 0.0000 ns, limit 0.1 ns, 6 sessions

The models carry functional-mode arcs only: ``scan_en`` and ``test_mode``
have none, ``rst_n`` has setup checks alone, and ``clk`` has no clock tree
path arcs, since the divided clock is also defined on it (integration
notes, section 11.1). Each arc holds the late delay without derates.

5 Pad.fR markers in the pad cells
=================================

Sign-off's DRC of release 1.1 lists 794 markers of the recommended rule
Pad.fR inside the kit's pad cells and does not count them. Pad.fR asks
that each metal leaving a pad (Passiv over dfpad) continues at full width
for 7 um ("SG13G2 Layout Rules", section 6.9 "Pad Dimensions"). It is
checked by the kit's pad rules (``rule_decks/beol/6_9_pad.drc`` of the
kit's KLayout deck), which run only with the recommended rules, as
sign-off runs them.

Every one of the 794 markers lies in an I/O cell, 3 to 7 um inside its
outer edge, on Metal2 to TopMetal2. Each kind of I/O cell carries the same
markers, listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 12 12 12

   * - I/O cell
     - Pads
     - Metal2
     - Metal3 to TopMetal1, each
     - TopMetal2
     - A pad
     - All
   * - ``sg13g2_IOPadIn``
     - 28
     - 3
     - 1
     - 1
     - 8
     - 224
   * - ``sg13g2_IOPadOut16mA``
     - 22
     - 6
     - 1
     - 1
     - 11
     - 242
   * - ``sg13g2_IOPadVdd``
     - 5
     - 24
     - 1
     - 4
     - 32
     - 160
   * - ``sg13g2_IOPadVss``
     - 5
     - 4
     - 1
     - 1
     - 9
     - 45
   * - ``sg13g2_IOPadIOVdd``
     - 3
     - 24
     - 1
     - 4
     - 32
     - 96
   * - ``sg13g2_IOPadIOVss``
     - 3
     - 4
     - 1
     - 1
     - 9
     - 27

The kit's deck (pad rules, recommended rules on) was run in a scratch
folder on each I/O cell as the kit ships it, on the cell with the bond
pad at the kit's own placement, and on an ``sg13g2_IOPadOut16mA`` clipped
from run r024's GDS with its bond pad. The counts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Pad.fR markers
   * - each of the six I/O cells alone, from the kit's GDS
     - 0
   * - ``sg13g2_IOPadOut16mA`` with ``bondpad_70x70`` at the kit's offset
       (5, -70) um
     - 11
   * - the other five cells at that offset
     - 8, 32, 9, 32 and 9, as in the chip
   * - the cells with the kit's own bond pad PCell at that offset
     - 5 a pad, 8 on the two VDD kinds
   * - ``sg13g2_IOPadOut16mA`` clipped from r024's GDS
     - 11, the same boxes as at the kit's offset

Every kit I/O cell ends in a strip 70 um wide and 3 um deep on Metal2 to
TopMetal2 (its ``pad`` pin), and its own metal on Metal3 to TopMetal1
starts 6.1 to 7 um inside the edge. A bond pad abutting the strip leaves
a 3 um stub, and the deck flags the band beside it. The kit's own flow
configuration for these cells places the bond pad at (5, -70) um, which
is where ``flow/pad.tcl`` puts it, so the markers are the kit cells' own
and the placement was left as it is. Overlapping the strip by 3 um
(offset (5, -67) um) cut them to 36 but brought 37 markers of the
recommended rule Pad.gR into each cell tested in the kit's full deck
(``sg13g2_maximal.drc``, which sign-off does not run), since the
TopVia2 of the strip then sits inside the pad opening with 1.05 um of
TopMetal1 enclosure against 1.4 um.

6 Worst paths
=============

The timing facts of the release run on r025 equal those of release 1.1's
release run on r024 line for line, apart from the constraint files' paths,
so the endpoints below, read on r024, are r025's too.

The slacks, start points and end points below are sign-off's, from the
timing facts of the release run on run r024 (commit de1102b), which give
every endpoint's slack with its start point. The places are cell
centres on run r024's database. The stages of each path were read from an
OpenSTA session on that database with sign-off's extracted parasitics and
its effective constraints, one session for each mode and corner at 4
threads. Its slacks equal sign-off's on every endpoint listed.

Units are named by the instance's second level, as in specification section
6.1. ``u_xform`` is the engine, and ``u_xform/u_port`` its working-store port
block. ``u_dec`` is the decision unit, ``u_resid`` the residual unit,
``u_out`` the output unit, ``u_smp_in`` the sample unit, ``u_ring`` the ring
unit, ``u_seq`` the sequencer, ``u_mbist`` the BIST controller and
``u_clkrst`` the clock and reset unit. Places are in um. The core runs from
(360, 363) to (2087, 2302). The macro column spans x = 460 to 1,245 um, with
the frame-buffer band at its south end, the working-store channels named by
their macro pair and the tap band at its north end. The south band is the
200 um high strip east of the column along the core's south edge, and the
east column lies above it (specification section 11.2).

6.1 Setup at the slow corner
----------------------------

Ten endpoints are given for each mode. The ten worst setup endpoints of
``func`` at the slow corner are listed below. Those of ``mbist`` are the
same ten endpoints from the same start points with the same slacks, since
both modes time the core clock at 133 MHz on the same paths.

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 18 20

   * - Slack (ns)
     - Start point
     - End point
     - Units
     - Places, start and end
     - Data flow
   * - 0.083
     - ``u_core/u_xform/xin_bank_b$_DFF_PN0_/Q``
     - ``u_core/u_xform/x[10]$_DFFE_PP_/D``
     - engine to engine
     - (1691, 675) east column, (2039, 1215) east column
     - Yes, within the engine in the east column, but the bank select sits by the south band, 540 um south of the register, and the path runs 2,314 um.
   * - 0.097
     - ``u_core/u_dec/write_en[1]$_DFF_PN0_/Q``
     - ``u_core/u_xform/u_port/g_port[2].din_q[42]$_DFFE_PP_/D``
     - decision to port block
     - (1634, 837) east column, (1015, 1140) channel ws2/ws3
     - Yes, from the decision unit through the port block's merge in the east column to a port register in channel ws2/ws3.
   * - 0.108
     - ``u_core/u_out/queue_head[0]$_DFFE_PN0P_/Q``
     - ``u_core/u_xform/u_port/g_port[6].din_q[29]$_DFFE_PP_/D``
     - output to port block
     - (1783, 1442) east column, (795, 1684) channel ws6/ws7
     - Yes, the output unit's symbol write through the port block to a port register in channel ws6/ws7.
   * - 0.114
     - ``u_core/u_xform/xin_bank_b$_DFF_PN0_/Q``
     - ``u_core/u_xform/x[66]$_DFFE_PP_/D``
     - engine to engine
     - (1691, 675) east column, (1995, 830) east column
     - Yes, within the engine from the same start as the first row, and the path runs 2,130 um for ends 459 um apart.
   * - 0.115
     - ``u_core/u_xform/xin_bank_b$_DFF_PN0_/Q``
     - ``u_core/u_xform/x[49]$_DFFE_PP_/D``
     - engine to engine
     - (1691, 675) east column, (2007, 1344) east column
     - Yes, within the engine from the same start as the first row, with a path of 2,448 um.
   * - 0.117
     - ``u_core/u_xform/u_port/g_port[1].capture[19]$_DFFE_PP_/Q``
     - ``u_core/u_dec/u_lane_even/z_q_s5[13]$_DFFE_PP_/D``
     - port block to decision
     - (1122, 966) channel ws0/ws1, (1541, 1699) east column
     - Yes, from a capture register of channel ws0/ws1 to the even decision lane, whose sum stage is placed 700 um north of the channel.
   * - 0.118
     - ``u_core/u_xform/u_port/g_port[1].capture[38]$_DFFE_PP_/Q``
     - ``u_core/u_dec/u_lane_odd/z_i_s5[12]$_DFFE_PP_/D``
     - port block to decision
     - (970, 977) channel ws0/ws1, (1350, 2092) east column
     - In direction only, since the odd lane's register is placed by the tap band, 1,100 um north of the channel that it reads.
   * - 0.122
     - ``u_core/u_xform/xin_bank_b$_DFF_PN0_/Q``
     - ``u_core/u_xform/x[82]$_DFFE_PP_/D``
     - engine to engine
     - (1691, 675) east column, (2041, 1344) east column
     - Yes, within the engine from the same start as the first row, with a path of 2,366 um.
   * - 0.134
     - ``u_core/u_resid/select_low$_DFFE_PP_/Q``
     - ``u_core/u_resid/wr_points[29]$_DFFE_PP_/D``
     - residual to residual
     - (1623, 629) east column, (1581, 943) east column
     - Within the residual unit, but its select register sits by the south band and its net runs north to y = 1,374 um and back.
   * - 0.142
     - ``u_core/u_out/slot_read[1]$_DFFE_PN0P_/Q``
     - ``u_core/u_out/sym_data_q[10]$_DFFE_PN0P_/D``
     - output to output
     - (1812, 1495) east column, (1456, 1816) east column
     - Yes, within the output unit, from the core clock to the divided clock, with seven hold delay cells (4.86 ns) on the path.

The ten worst setup endpoints of ``shift`` at the slow corner are listed
below. The clock is 25 MHz in this mode, and only the forwarded clock's
output comes near its limit.

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 18 20

   * - Slack (ns)
     - Start point
     - End point
     - Units
     - Places, start and end
     - Data flow
   * - 0.135
     - ``u_core/u_out/sym_clk_q$_DFF_N_/Q``
     - ``sym_clk``
     - output to port
     - (1886, 837) east column, east pad
     - Yes, from the forwarded clock's register in the east column to its east pad, whose 10 pF load takes 4.48 ns.
   * - 17.711
     - ``u_core/u_out/sym_clk_q$_DFF_N_/Q``
     - ``u_core/u_seq/seq_gate_en$_DFF_PN1_/SCD``
     - output to sequencer
     - (1886, 837) east column, (1503, 1314) east column
     - Scan link between two units of the east column, not a data path.
   * - 18.663
     - ``u_core/u_clkrst/divider$_DFF_PN0_/Q``
     - ``u_core/u_out/sym_clk_q$_DFF_N_/D``
     - clocks and resets to output
     - (1798, 561) south band, (1886, 837) east column
     - Yes, from the divider in the south band to the forwarded clock's register above it.
   * - 18.665
     - ``u_core/u_clkrst/divider$_DFF_PN0_/Q``
     - ``u_core/u_out/sym_clk_q$_DFF_N_/SCD``
     - clocks and resets to output
     - (1798, 561) south band, (1886, 837) east column
     - Scan input of the same register.
   * - 19.718
     - ``u_core/u_out/queue_data[241]$_DFFE_PP_/Q``
     - ``sym_data[1]``
     - output to port
     - (1656, 1476) east column, east pad
     - Yes, scan chain 1 out to its east pad.
   * - 19.807
     - ``u_core/u_out/queue_data[208]$_DFFE_PP_/Q``
     - ``sym_data[2]``
     - output to port
     - (1643, 1480) east column, east pad
     - Yes, scan chain 2 out to its east pad.
   * - 19.988
     - ``u_core/u_seq/job_cycle[10]$_DFF_PN0_/Q``
     - ``sym_data[0]``
     - sequencer to port
     - (1597, 471) south band, east pad
     - Yes, scan chain 0 out from the south band to its east pad.
   * - 20.202
     - ``u_core/u_out/region_written[4]$_DFFE_PN0P_/Q``
     - ``sym_data[3]``
     - output to port
     - (2077, 1408) east column, east pad
     - Yes, scan chain 3 out to its east pad.
   * - 20.717
     - ``u_core/u_out/sym_ch_q[0]$_DFFE_PN0P_/Q``
     - ``sym_ch[0]``
     - output to port
     - (1907, 1408) east column, east pad
     - Yes, the channel output register to its east pad.
   * - 20.757
     - ``u_core/u_out/sym_data_q[4]$_DFFE_PN0P_/Q``
     - ``sym_data[4]``
     - output to port
     - (1541, 1469) east column, east pad
     - Yes, the symbol output register to its east pad.

6.2 Hold at the slow and fast corners
-------------------------------------

An endpoint whose hold slack is the same in several modes, to 0.5 ps, is
listed once with those modes. The ten worst hold endpoints at the slow
corner, over all three modes, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 21 21 11 16 16

   * - Slack (ns)
     - Mode
     - Start point
     - End point
     - Units
     - Places, start and end
     - Data flow
   * - 0.161
     - shift
     - ``smp_data[7]``
     - ``u_core/u_smp_in/chip[7]$_DFF_P_/D``
     - port to sample
     - west pad, (550, 629) frame-buffer band
     - Yes, the sample bus from the west pads to its capture register at the west end of the frame-buffer band.
   * - 0.187
     - all three
     - ``u_core/u_mbist/u_collar_ws3/addr[1]$_DFFE_PP_/Q``
     - ``u_core/u_xform/u_port/u_ws3/u_sram/A_BIST_ADDR[1]``
     - BIST to ws3 macro
     - (840, 1246) channel ws2/ws3, ws3 pins, channel ws2/ws3
     - Yes, the BIST collar in the channel beside its macro's pins.
   * - 0.190
     - all three
     - ``u_core/u_mbist/u_collar_ws3/addr[4]$_DFFE_PP_/Q``
     - ``u_core/u_xform/u_port/u_ws3/u_sram/A_BIST_ADDR[4]``
     - BIST to ws3 macro
     - (860, 1253) channel ws2/ws3, ws3 pins, channel ws2/ws3
     - Yes, the BIST collar beside its macro's pins.
   * - 0.207
     - all three
     - ``u_core/u_mbist/u_collar_ws3/addr[0]$_DFFE_PP_/Q``
     - ``u_core/u_xform/u_port/u_ws3/u_sram/A_BIST_ADDR[0]``
     - BIST to ws3 macro
     - (840, 1253) channel ws2/ws3, ws3 pins, channel ws2/ws3
     - Yes, the BIST collar beside its macro's pins.
   * - 0.215
     - all three
     - ``u_core/u_mbist/u_collar_ws7/addr[5]$_DFFE_PP_/Q``
     - ``u_core/u_xform/u_port/u_ws7/u_sram/A_BIST_ADDR[5]``
     - BIST to ws7 macro
     - (852, 1801) channel ws6/ws7, ws7 pins, channel ws6/ws7
     - Yes, the BIST collar beside its macro's pins.
   * - 0.224
     - all three
     - ``u_core/u_xform/u_port/g_port[3].din_q[20]$_DFFE_PP_/Q``
     - ``u_core/u_xform/u_port/u_ws3/u_sram/A_DIN[20]``
     - port block to ws3 macro
     - (690, 1242) channel ws2/ws3, ws3 pins, channel ws2/ws3
     - Yes, the port register beside its macro's pins.
   * - 0.227
     - all three
     - ``u_core/u_mbist/u_collar_ws7/addr[3]$_DFFE_PP_/Q``
     - ``u_core/u_xform/u_port/u_ws7/u_sram/A_BIST_ADDR[3]``
     - BIST to ws7 macro
     - (847, 1794) channel ws6/ws7, ws7 pins, channel ws6/ws7
     - Yes, the BIST collar beside its macro's pins.
   * - 0.231
     - all three
     - ``u_core/u_mbist/u_collar_ws3/addr[5]$_DFFE_PP_/Q``
     - ``u_core/u_xform/u_port/u_ws3/u_sram/A_BIST_ADDR[5]``
     - BIST to ws3 macro
     - (851, 1249) channel ws2/ws3, ws3 pins, channel ws2/ws3
     - Yes, the BIST collar beside its macro's pins.
   * - 0.236
     - all three
     - ``u_core/u_dec/u_lane_odd/taps_s7[55]$_DFFE_PP_/Q``
     - ``u_core/u_dec/u_lane_odd/taps_s8_q[55]$_DFFE_PP_/D``
     - decision to decision
     - (1299, 2085) east column, (1317, 2081) east column
     - Yes, the odd lane's tap delay line by the tap band, 22 um.
   * - 0.239
     - all three
     - ``u_core/u_dec/u_lane_odd/taps_s7[40]$_DFFE_PP_/Q``
     - ``u_core/u_dec/u_lane_odd/taps_s8_q[40]$_DFFE_PP_/D``
     - decision to decision
     - (1419, 2047) east column, (1434, 2039) east column
     - Yes, the odd lane's tap delay line by the tap band, 23 um.

The ten worst hold endpoints at the fast corner, over all three modes, are
listed below. They set the release's hold margin of +0.033 ns.

.. list-table::
   :header-rows: 1
   :widths: 7 8 21 21 11 16 16

   * - Slack (ns)
     - Mode
     - Start point
     - End point
     - Units
     - Places, start and end
     - Data flow
   * - 0.033
     - shift
     - ``u_core/u_out/sym_ch_q[0]$_DFFE_PN0P_/Q``
     - ``u_core/u_out/slot_chan[4]$_DFFE_PP_/SCD``
     - output to output
     - (1907, 1408) east column, (1870, 1408) east column
     - Scan link between neighbours of the output unit, 37 um with no cell between.
   * - 0.041
     - shift
     - ``u_core/u_smp_in/g_chan[1].start_event_slot$_DFFE_PN0P_/Q``
     - ``u_core/u_seq/u_ival/started[3]$_DFF_PN0_/D``
     - sample to sequencer
     - (1182, 463) frame-buffer band, (1510, 444) south band
     - Yes, the sample unit's start event to the sequencer in the south band, 357 um.
   * - 0.051
     - all three
     - ``u_core/u_xform/u_port/g_port[2].wen_q$_DFF_P_/Q``
     - ``u_core/u_xform/u_port/u_ws2/u_sram/A_WEN``
     - port block to ws2 macro
     - (861, 1143) channel ws2/ws3, ws2 pins, channel ws2/ws3
     - Yes, the port register beside its macro's pins.
   * - 0.051
     - all three
     - ``u_core/u_ring/cfg_core[55]$_DFFE_PN0P_/Q``
     - ``u_core/u_seq/u_ival/g_snapshot[6].value[8]$_DFFE_PP_/D``
     - ring to sequencer
     - (1661, 384) south band, (1671, 399) south band
     - Yes, within the south band, 25 um.
   * - 0.051
     - all three
     - ``u_core/u_mbist/u_collar_ws3/addr[1]$_DFFE_PP_/Q``
     - ``u_core/u_xform/u_port/u_ws3/u_sram/A_BIST_ADDR[1]``
     - BIST to ws3 macro
     - (840, 1246) channel ws2/ws3, ws3 pins, channel ws2/ws3
     - Yes, the BIST collar beside its macro's pins.
   * - 0.051
     - all three
     - ``u_core/u_ring/cfg_core[34]$_DFFE_PN0P_/Q``
     - ``u_core/u_seq/u_ival/choice_valid$_DFF_PN0_/D``
     - ring to sequencer
     - (1500, 474) south band, (1531, 467) south band
     - Yes, within the south band, 39 um.
   * - 0.051
     - all three
     - ``u_core/u_ring/cfg_core[24]$_DFFE_PN0P_/Q``
     - ``u_core/u_seq/u_ival/g_snapshot[2].value[11]$_DFFE_PP_/D``
     - ring to sequencer
     - (1747, 490) south band, (1759, 501) south band
     - Yes, within the south band, 23 um.
   * - 0.052
     - all three
     - ``u_core/u_ring/cfg_core[21]$_DFFE_PN0P_/Q``
     - ``u_core/u_seq/u_ival/g_snapshot[2].value[8]$_DFFE_PP_/D``
     - ring to sequencer
     - (1643, 391) south band, (1658, 395) south band
     - Yes, within the south band, 19 um.
   * - 0.052
     - all three
     - ``u_core/u_smp_in/g_event_sync[0].u_done_sync/sync_out$_DFF_PN0_/Q``
     - ``u_core/u_smp_in/done_last[0]$_DFF_PN0_/D``
     - sample to sample
     - (1203, 501) frame-buffer band, (1254, 501) south band
     - Yes, the done event's synchroniser beside fb0 to the sample unit's core side at the south band's west end.
   * - 0.052
     - all three
     - ``u_core/u_smp_in/wr_addr[4]$_DFFE_PP_/Q``
     - ``u_core/u_smp_in/u_fb1/u_sram/A_ADDR[4]``
     - sample to fb1 macro
     - (834, 546) frame-buffer band, fb1 pins, frame-buffer band
     - Yes, the write address register in the frame-buffer channel beside fb1's pins.

6.3 What would be tried next
----------------------------

Setup (+0.083 ns in ``func`` and ``mbist``, run r024). Five of the ten
setup endpoints start at a one-bit register that selects between the halves
of the working store's read data. Four start at the engine's bank select
``xin_bank_b``, which steers 256 mux inputs, and one at the residual unit's
``select_low``. Both registers are placed by the south band (y = 675 and
629 um), while the mux gates that they steer stand at the west side of the
east column, near the channels' mouths, up to y = 1,435 um. The select nets
pass six to eight buffers and inverters (1.4 to 2.1 ns) and end at an
``sg13g2_o21ai_1``, of which the kit has no larger size, driving 60 to
117 fF of wire in 0.8 to 1.4 ns. One copy of each select register for each
bank of read data, placed among its mux gates, would be tried first, since
it removes most of that tree. A buffer beside each mux gate that drives a
long wire would take the rest.

The two port-block write paths (``din_q[42]`` and ``din_q[29]``) run from
the east column into channels ws2/ws3 and ws6/ws7 through chains of small
fanout buffers. Five ``sg13g2_buf_1`` in series take 4.0 ns on
``din_q[42]``, and nine ``sg13g2_buf_1`` to ``sg13g2_buf_4`` take 2.7 ns on
``din_q[29]``. Their last merge gate, again an ``sg13g2_o21ai_1``, drives
the wire towards the channel (62 and 123 fF, 0.84 and 1.51 ns). Larger
fanout buffers and a merge gate at the channel's mouth are the next step
there.

The two decision-lane paths start at capture registers in channel ws0/ws1,
and ``capture[38]`` drives 248 fF from the flop itself (1.38 ns). The lane
registers that they reach are placed 700 and 1,100 um north of that
channel, the second beside the tap band. A buffer beside the capture
register and lane registers kept nearer the channels would be tried. On
nine of the ten paths the capture clock reaches its register 0.09 to
0.92 ns (with the 5% derate) before the launch clock reaches the start, and
the largest gaps are on these two paths, whose capture registers take the
port block's clock in channel ws0/ws1.

The output unit's path to ``sym_data_q[10]`` crosses from the core clock to
the divided clock, which arrives 2.25 ns later, and carries seven hold delay
cells (4.86 ns). A further delay cell, ``hold18723``, sits on the divider's
output ahead of the branch to the divided clock's mux. It delays the
divided clock by 0.65 to 0.72 ns at slow as well as the forwarded clock
register's input, which shares the net. Moving it onto that input alone
would have to be weighed against the symbol bus's output timing.

Hold (+0.033 ns in ``shift`` at fast, run r024). The two worst hold
endpoints are tight only in ``shift``, and each is launched by a register
whose clock passes a test clock mux
(``u_sym_clk_mux`` for ``sym_ch_q[0]``, ``u_smp_clk_mux`` for the sample
unit's start event). In ``shift`` both muxes take ``clk`` from the trunk
buffer ``clkbuf_1_0_0_clk_core``, and their registers are clocked 0.32 and
0.37 ns before the capturing registers of the unit trees. Neither data path
holds a delay cell (0.23 and 0.31 ns). One delay cell on each, inserted
after the last route and judged on its extraction, would lift hold to the
next endpoint at +0.051 ns. Both endpoints have at least 2.8 ns of setup
slack in ``func`` at slow and over 36 ns in ``shift``. The lasting fix is a
delay on the ``clk`` input of the two test clock muxes, which only
``shift`` uses, so that their registers are clocked with the core clock's
insertion. Past +0.051 ns the endpoints are the routed ECO's own hold
repairs at its 0.05 ns margin, most with one or two delay cells, and their
capture clocks arrive 0.18 to 0.52 ns after their launch clocks. At the slow
corner the worst hold is +0.161 ns, on the sample bus input in ``shift``,
and does not bound the margin.

7 Targets of release 1.1.1
==========================

The targets of the release are listed below with their results.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Target
     - Result
   * - Liberty models with ``clk`` to ``sym_clk`` and to the symbol bus at
       each corner, read back with their arcs
     - met (section 4; integration notes, sections 8.1 and 11.1)
   * - hand-off views timed alone within 10 ps of sign-off
     - met, within 0.013 ps in every mode and corner
   * - no two SPEF files with the same content under different corners
     - met, capacitance at 1.12, 1.00 and 0.88
   * - ``make timing-compare`` on the release database
     - passes, 0.0000 ns in all six sessions
   * - gated clock activity from the simulation, shown on one gate, failing
       on a bad input
     - met (section 3; power record, section 4), with four bad inputs
   * - power check and sign-off within a stated margin
     - 0.8% on r019 and on r024, against 1%
   * - worst setup and hold endpoints with their units and data flow
     - section 6
   * - the Pad.fR markers examined
     - the kit cells' own (section 5); placement unchanged
   * - I/O supply's current, outputs switching together, outputs per pair
     - integration notes, section 3.1; the rails stay unchecked
   * - a short README with the size row, release histories in the release
       notes
     - README of 9 kB; ``doc/release_notes.rst``
   * - one clean ``make signoff`` at one commit, SIGNOFF PASS, own checks
       passing but ``clock-tree``
     - met: both SIGNOFF PASS, every own check but ``clock-tree`` passes
   * - release run SIGNOFF PASS at the same commit
     - met, 30 checks
   * - ``make handoff`` with every view read back
     - met, 14 of 14 read-back items (section 4)

These stay missed and listed in ``signoff/pending`` and the README:

- the clock network at full load reads 10.53 mW under the counted pulses,
  above release 1.1's target of 10.2 mW (8.54 mW under the earlier count),
- the standard cells save 5.56 mW against the clock network's 5.70 mW,
- the tree targets of specification section 8.4 (``make clock-tree``),
- hold +0.033 ns on a scan shift link at fast, below release 1.0.1's
  +0.050 ns (section 6.3 gives what would be tried).

8 What failed on the way
========================

The first copy of the SRAM views for the power check turned the
clock-to-output arcs into combinational arcs from the clock. The dump's
activity then applied, but the clocks reached the macro outputs. ``make
clock-power`` on r024 stopped on it:

.. code-block:: text

   CHECK clock_power FAIL workload group 'unknown' has no row

and the power check's clock group held the 623 buffers behind the outputs
(10.99 mW). Stopping the clocks there with ``set_sense -stop_propagation``
cleared the pins' clocks but not the timer's clock group, and disabling
the outputs' arcs left 1,950 pins of unknown activity again. A pin
activity set on a macro output had no effect. The arcs now start at the
memory enables.

The check of unknown activity came first in the check's order and made
the bad input without the decision unit's pins fail on it rather than on
the annotation floor, so ``make power-bad`` reported "bad input of power
was not caught". The check now runs after the floor.

The timing figures of release 1.0.1's views timed alone (-0.07 ns setup,
-0.03 ns hold) were not reproduced: the scratch views of r019 that were
found left 591 drivers without parasitics, so they did not belong
together, and they were not written again.

9 Not run
=========

The hold margin was not widened and the paths of section 6.3 were not
changed, since the release keeps release 1.1's design. Release 1.0.1's
views were not timed again. The models hold functional-mode arcs only.
No check judges the I/O rails, and the pad power was taken at the typical
corner only.
