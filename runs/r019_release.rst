.. ==========================================================================
.. r019_release.rst  Release 1.0.1, the released database judged again
.. ==========================================================================

================================================
r019 release 1.0.1, the released database judged
================================================

1 Result
========

The locked limits were corrected after release 1.0: the routing table now
sets only the top supply layer, since the routing check counts port
shapes and a padded chip's ports are its bond pads on TopMetal2. Signal
routing on Metal1 to Metal5 is the layer plan's own target, held by the
flow's routing layers and by ``make signal-layers``. Commit 5ce948e takes
that lock and empties ``signoff/pending``.

Run r019 is ``make signoff`` in a fresh clone of commit 5ce948e with an
empty build folder, at that one commit from start to end (22:48 to
03:50, 5 h 2 min on 15 cores, which the release run and tree trials
shared for the last two hours). No stage reads the changed files, so it
rebuilt the database of release 1.0 (run r018).

Verdict of ``make signoff``: SIGNOFF PASS, with 29 checks passed and
lock, frozen, rebuilt, levels and faults not applicable (the clone has no
lock beside it). DRC ran the kit's extra rules (0 markers, 5,548 s), and
every project check passed with the figures of r018 to the last digit:

.. code-block:: text

   SIGNOFF PASS leola_mud: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   CHECK scan_shift PASS chains=4 flops=6432 lengths=1607,1608,1608,1608 resets=245 seed=7 time=64s
   CHECK reset_x PASS signals=104 reset_ns=400 watched_ns=5000 time=14s
   CHECK idle_macros PASS pins=42 span=296973-435373ns high=0 before_span=1 bench=pass time=200s
   CHECK bist_fault PASS cases=4 failed=0 time=82s
   CHECK power PASS workload_mw=35.082 idle_mw=3.757 partial_mw=11.225 idle=10.7% partial=32.0%
   CHECK ir_drop PASS factor=1.25 vdd_mv=8.03 vdd_pct=0.669 vss_mv=4.29 vss_pct=0.357
   CHECK gate_coverage PASS flops=6432 gated=95.2% root=88.0% two_level=76.5% ungated=307
   CHECK utilisation PASS utilisation=57.0% target=56.0% cells_um2=1125510 macros_um2=782807 core_um2=3348042
   CHECK clock_tree PASS slow clk:2.293/3.944/3.268/1.651 ...
   CHECK pad_sides PASS signal=50 supply=16
   CHECK tm2_spacing PASS polygons=1810 wide=180 markers=0
   CHECK signal_layers PASS nets=71894 segments=1105812 above=0

The release run (``signoff run signoff/leola_mud.toml -D variant=r019
--release``, from the project's root with the lock beside it, the flow
variant ``r019`` a link to the clone's results) was made at commit
ee648d4, whose only change to sign-off's inputs is the scan entry of the
configuration: the four ``sym_data`` outputs that carry the chains in
shift mode are now compared by equivalence and the RTL comparison (review
row DR-29).

Verdict of the release run: SIGNOFF PASS, with 30 checks passed (the
lock, DRC, LVS, slack, clocks, electrical, routing and ``record`` among
them) and frozen, rebuilt, levels and faults not applicable. Its closing
lines were:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3199 s
   PASS  lvs          26 of 26 items passed, 3559 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=6.5237e+06 core_area_um2=3.348e+06
   cell_area_um2=1.1255e+06 wire_length_um=5.326e+06 power_mw=69.403
   period_ns=7.518 setup_slack_ns=0.048677 hold_slack_ns=0.050196
   SIGNOFF PASS leola_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release run leaves out the kit's extra DRC rules on a design of over
10,000 cells; the plain run of ``make signoff`` ran them (below).
``record`` passed against ``runs/signoff.csv``, whose figures r019 repeats,
so the file was not written again.

.. image:: r018_route.png
   :width: 480

The picture made from r019's database is byte for byte the one of r018,
so r018's file stands for both.

2 Figures
=========

The figures of r018 (release 1.0) and r019 are listed below; every one
repeats.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (sign-off unless named)
     - r018
     - r019
   * - setup WNS, func and mbist, slow
     - +0.049 ns
     - +0.049 ns
   * - setup WNS, shift, slow
     - +0.184 ns
     - +0.184 ns
   * - hold WNS, slow / typical / fast
     - +0.071 / +0.108 / +0.050 ns
     - +0.071 / +0.108 / +0.050 ns
   * - slew, capacitance, fanout pins over
     - 0, 0, 0
     - 0, 0, 0
   * - clock-pin slew at typical, worst
     - 136 ps
     - 136 ps
   * - DRC markers (with the extra rules), LVS
     - 0, 26 of 26
     - 0, 26 of 26
   * - router violations, antennas, top-layer item
     - 0, 0, open (``tool:`` row)
     - 0, 0, no longer set by the limits
   * - cell area, wire length
     - 1,125,510 um2, 5.326 m
     - 1,125,510 um2, 5.326 m
   * - sign-off power (clock group), IR drop at that power
     - 69.40 mW, 0.32%
     - 69.40 mW (15.99 mW), 0.32%
   * - verdict of ``make signoff``
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF PASS, 29 passed
   * - verdict of the release run
     - SIGNOFF FAIL, 29 passed
     - SIGNOFF PASS, 30 passed

3 Worst paths
=============

The ten worst endpoints of sign-off's timing are listed below for setup
in each mode at the slow corner and for hold at the slow and fast corners
over all modes, from the slack rows of sign-off's ``sta.tsv`` of each mode
and corner, the worst path for each endpoint. Coordinates are the cells'
centres in um on the final database. The func and mbist lists are the same
endpoints with the same slack, since the mbist mode times the functional
clocks alike, so they are given once.

.. list-table::
   :header-rows: 1
   :widths: 9 33 33 25

   * - Setup (ns)
     - Start (unit, x, y)
     - End (unit, x, y)
     - Data flow
   * - +0.049
     - ``u_out/slot_read[1]`` (output, 1812, 1495)
     - ``u_out/sym_data_q[3]`` (output, 1530, 1555)
     - crosses: see below
   * - +0.075
     - ``u_out/slot_read[1]``
     - ``u_out/sym_data_q[15]`` (1441, 1809)
     - crosses
   * - +0.097
     - ``u_out/slot_read[1]``
     - ``u_out/sym_data_q[14]`` (1441, 1771)
     - crosses
   * - +0.101
     - ``u_out/slot_read[1]``
     - ``u_out/sym_data_q[6]`` (1441, 1472)
     - crosses
   * - +0.109
     - ``u_out/slot_read[1]``
     - ``u_out/sym_data_q[1]`` (1452, 1442)
     - crosses
   * - +0.118
     - ``u_out/slot_read[1]``
     - ``u_out/sym_data_q[4]`` (1541, 1469)
     - crosses
   * - +0.213
     - ``u_xform/xin_bank_b`` (engine, 1691, 675)
     - ``u_xform/x[134]`` (engine, 1999, 826)
     - follows: bank select into the engine's input registers
   * - +0.223
     - ``u_resid/select_low`` (residual, 1623, 629)
     - ``u_resid/wr_points[38]`` (residual, 1531, 932)
     - follows: select into the residual's write registers
   * - +0.225
     - ``u_xform/xin_bank_b``
     - ``u_xform/x[133]`` (1983, 826)
     - follows
   * - +0.230
     - ``u_out/slot_read[1]``
     - ``u_out/sym_data_q[9]`` (1440, 1813)
     - crosses

Seven of the ten are one launch, ``slot_read[1]`` of the output unit, into
the symbol bus's output registers, launched by ``clk`` and captured by
``sym_clk_div``. The register stands at the east column's east side, near
the symbol pads, but the output registers that it feeds through the queue's
read mux lie 270 to 370 um west of it and up to 320 um north, spread over
the unit, and their outputs then run back east to the pads. That path
crosses the floorplan's flow, which ends at the east pads. The other three
follow the flow inside the engine and the residual unit, where one select
register fans out to a row of data registers 300 um long.

In shift mode the worst setup is the forwarded clock's output,
``u_out/sym_clk_q`` (1886, 837) to the ``sym_clk`` pad, at +0.184 ns; the
next endpoint has +17.7 ns, since shift runs at 25 MHz, and the other eight
are the symbol bus outputs at +20.1 to +20.6 ns.

.. list-table::
   :header-rows: 1
   :widths: 9 9 31 31 20

   * - Hold (ns)
     - Mode
     - Start (unit, x, y)
     - End (unit, x, y)
     - Data flow
   * - +0.071 slow
     - shift
     - ``smp_data[7]`` pad (west)
     - ``u_smp_in/chip[7]`` (sample, 550, 629)
     - follows: west pad to the sample unit
   * - +0.100 slow
     - shift
     - ``smp_data[5]`` pad
     - ``u_smp_in/chip[5]`` (512, 637)
     - follows
   * - +0.141 slow
     - func
     - ``u_out/sym_index[0]`` (1803, 1472)
     - ``u_out/sym_first_q`` (1829, 1465)
     - local, 30 um
   * - +0.153 slow
     - func
     - ``u_out/slot_shown[1]`` (1786, 1457)
     - ``u_out/sym_valid_q`` (1826, 1469)
     - local
   * - +0.177 slow
     - shift
     - ``u_dec/u_tap_port/write_word[35]`` (937, 2043)
     - ``u_dec/u_tap0`` ``A_DIN[35]`` (853, 1946)
     - follows: port register to its macro
   * - +0.191 slow
     - shift
     - ``u_smp_in/wr_chip[2]`` (498, 592)
     - ``u_smp_in/u_fb1`` ``A_DIN[2]`` (812, 711)
     - follows
   * - +0.205 slow
     - func
     - ``u_out/slot_data[141]`` (1307, 1650)
     - ``u_out/sym_data_q[13]`` (1446, 1805)
     - crosses, as the setup paths
   * - +0.212 slow
     - shift
     - ``u_dec/u_tap_port/write_word[50]`` (1097, 2024)
     - ``u_dec/u_tap0`` ``A_DIN[50]``
     - follows
   * - +0.219 slow
     - shift
     - ``smp_data[2]`` pad
     - ``u_smp_in/chip[2]`` (483, 588)
     - follows
   * - +0.220 slow
     - shift
     - ``u_smp_in/wr_addr[3]`` (860, 558)
     - ``u_smp_in/u_fb1`` ``A_ADDR[3]``
     - follows
   * - +0.050 fast
     - func
     - ``u_out/queue_data[169]`` (1617, 1540)
     - ``u_xform/u_port/g_port[4].din_q[41]`` (1018, 1438)
     - follows: symbols back into the store, between two root gates
   * - +0.052 fast
     - func
     - ``u_mbist/u_collar_ws3/odd`` (859, 1238)
     - ``u_ws3`` ``A_BIST_DIN[33]`` (853, 1298)
     - follows: collar to its macro
   * - +0.053 fast
     - shift
     - ``u_xform/wr_en[5]`` (1621, 701)
     - port block gate ``_4351_`` enable (958, 951)
     - follows: engine to port block
   * - +0.053 fast
     - func
     - ``u_xform/u_bfly/out[193]`` (1709, 1125)
     - ``g_port[3].din_q[1]`` (1218, 1211)
     - follows: lanes to port block
   * - +0.053 fast
     - func
     - ``u_dec/write_mask[4]`` (1610, 1378)
     - ``g_port[4].bm_q[0]`` (820, 1412)
     - follows: decision unit to port block
   * - +0.054 fast
     - shift
     - ``g_port[2].din_q[1]`` (1220, 1132)
     - ``u_ws2`` ``A_DIN[1]`` (853, 1091)
     - follows: port register to its macro
   * - +0.056 fast
     - func
     - ``u_dec/u_tap_port/write_word[35]``
     - ``u_dec/u_tap0`` ``A_DIN[35]``
     - follows
   * - +0.056 fast
     - shift
     - ``u_out/queue_count[2]`` (1880, 1484)
     - ``g_port[4].din_q[31]`` (815, 1438)
     - follows, 1,100 um
   * - +0.057 fast
     - func
     - ``u_dec/u_lane_even/taps_s6[37]`` (1268, 2202)
     - ``u_lane_even/h12_s5[4]`` scan input
     - local
   * - +0.057 fast
     - func
     - ``u_dec/u_tap_port/capture1[60]`` (1206, 2104)
     - ``u_mbist/u_collar_tap1/failed`` (1237, 2020)
     - local

The fast corner's hold endpoints lie at the ECO's hold margin of 0.05 ns.
Seven of the ten run between two root-gate trees (output unit, engine,
decision unit or BIST to the port block), whose group means lie up to
0.68 ns apart on this tree, so that hold buffers made up the difference.
The slow corner's worst hold is the shift mode's sample bus inputs, whose
minimum input delay of 1 ns meets the sample clock's tree.

To widen the setup margin, the paths point at the output stage: the
symbol bus's output registers and ``slot_read`` belong in a small region
at the east edge beside the symbol pads, and ``slot_read[1]``, which feeds
all sixteen output bits through the read mux, could be cloned for each
byte. The engine's ``xin_bank_b`` and the residual unit's ``select_low``
could be cloned for each half of their rows. For hold at the fast corner,
the next tree's balanced group means (specification section 8.4.1) shrink
the skew between root-gate trees that these paths see, which takes hold
buffers off rather than adding margin by them.

4 Notes printed by sign-off
===========================

Every note that sign-off printed in the release run is listed below, with
its cause in the design and what covers what the note leaves out. The
make signoff run printed the same notes, and one more, that equivalence
and the RTL comparison did not compare ``sym_data[0]`` to ``sym_data[3]``;
its configuration listed those outputs as rewired by scan, and the
release run's no longer does (review row DR-29).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Note (check)
     - Cause
     - Covered by
   * - ``bondpad_70x70`` has no Liberty (structure, crossings)
     - the bond pad is a metal square with one pin and no logic
     - LVS; pad-sides
   * - compared only with ``scan_en`` = 0, ``test_mode`` = 0 (equiv,
       rtl)
     - scan is inserted after synthesis; the functional mode holds the
       test inputs low
     - ``make scan-shift`` (every chain, final netlist)
   * - no ``ANTENNAGATEAREA`` for the inputs of ``bondpad_70x70`` and
       ``sg13g2_IOPadOut16mA`` (antenna)
     - the kit's pad LEFs carry no antenna values
     - the kit's antenna deck in DRC on the GDS, which passed
   * - 22 pad pins face the board; load held to their tables' range
       (electrical)
     - the output pads drive the 10 pF board loads, beyond their own
       limits, listed under ``[[timing.macro_pin]]``
     - the pads' delay tables reach 10 to 30 pF
   * - extraction rules nominal; max and min RC are 1.12 and 0.88 times
       (parasitics)
     - the kit's rules hold one model
     - slow and fast timing use the scaled values
   * - crossings inside the two-port frame buffers not seen (crossings)
     - each frame buffer writes on ``smp_clk`` and reads on ``clk``
     - the sample unit's interval protocol, run ``reset_smp`` and the
       workload; specification section 8.3
   * - mode shift only shifts, not searched (crossings)
     - in shift every register runs on ``clk`` through the test muxes
     - ``make scan-shift``
   * - an input timed against a clock is taken as synchronous (crossings)
     - the sample bus is timed against ``smp_clk`` by its input delays
     - slack on the sample bus inputs in every mode
   * - structure only: Gray codes, pulse widths, data stability left to
       the bench (crossings)
     - the checker sees the synchroniser structure alone
     - bench runs ``errors``, ``reset_*`` and the workload
   * - 4 points in constant code not counted (coverage)
     - branches that tied configuration bits switch off
     - none needed; 98.9% lines and 98.7% branches counted
   * - paths through the disabled test-clock mux arcs not timed (slack)
     - ``set_disable_timing`` on the test inputs of the sample and ring
       clock muxes, since OpenSTA ignores the case analysis on the clock
       network (``constraints/leola_mud_func.sdc`` line 40)
     - shift mode times those muxes' test inputs
   * - the router's checker skips some ``LEF58_ENCLOSURE`` rules
       (routing)
     - the technology LEF's enclosure rules in a form that the checker
       does not read
     - the kit's DRC deck on the GDS, 0 markers
   * - activity without cell delays, so glitch power is left out
       (power)
     - the workload is a zero-delay netlist simulation
     - not covered; listed in the power record
   * - activity counted from 10,561,600 to 10,661,600 ns (power)
     - the workload's load window, as the bench prints it
     - the same window in ``make power``
   * - the pads' own current is left out; IOVDD and IOVSS not analysed;
       static, ideal supplies at the pads (ir)
     - the check solves the core rails only
     - ``make ir-drop``; the I/O rails are not judged (review row DR-32)
   * - 26 of 22,802 points rest on 20,000 random cycles:
       ``power_s6`` of both decision lanes (rtl)
     - a folded squarer that synthesis rebuilds as another adder tree
     - equivalence of synthesized and final netlists; bench on the final
       netlist; weakness, review row DR-30
   * - ``A_BM[32]`` and up of the odd working-store macros always X in
       the RTL's random cycles (rtl)
     - their upper mask bits have no reset and synthesis merges them with
       the lower ones, as those macros are written only whole
     - review row DR-31: no write can meet an unknown mask; equivalence
       compares the netlists
   * - black boxes in DRC and LVS: the SRAM macros, bond pads, I/O cells,
       corner and I/O fillers (drc, lvs)
     - the kit's own cells, placed as the kit draws them
     - the kit's verification of its cells; the ports and wiring round
       them are compared by LVS
   * - 794 markers not counted inside black boxes, where a bond pad meets
       its I/O cell (``Pad.fR`` on Metal2 to TopMetal2) (drc)
     - the bond pad cell sits on the I/O cell's pad opening, as the kit's
       pad ring places it; the rule sees the two cells' metal as one
       frame
     - not examined further; the same placement as the kit's pad ring
   * - the kit's extra rules not run on a release of over 10,000 cells
       (drc)
     - sign-off's time limit for a release run
     - the plain run of ``make signoff`` ran them: 0 markers
   * - nine surviving mutants (mutants)
     - each explained in the design review's table of survivors
     - ``doc/design_review.rst``, section "Surviving mutants"

5 Hand-off views read back
==========================

``make handoff`` was run in r019's clone on its database (build folder
left as ``make signoff`` wrote it, views written to a scratch folder) and
every view was read back once as an integrator would. One fault was
found: the netlists left the antenna diodes out, while the SPEF, written
from the database, holds them on 21 nets, so OpenSTA dropped those nets'
parasitics (21 drivers with loads unannotated, 958 warnings). Commit
170813f keeps every cell that has a Liberty model and signal pins in
the netlists; the netlist and LEF rules of ``flow/handoff.mk`` were run
again at that commit on the same database, and the read-back below is of
those views. The Liberty, SPEF and SDC views did not change.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Read with
     - Result
   * - GDS
     - KLayout (``klayout.db``, Python): top cells, bounding box, layers
       with shape counts
     - one top cell, ``leola_mud``; 2,447.000 x 2,666.000 um at (0, 0);
       437 cells; 57 layer and datatype pairs with shapes
   * - LEF
     - LEF ``SIZE`` and ``PIN`` names against the final DEF's ``DIEAREA``
       and ``PINS``
     - 2,447 x 2,666 um in both; 54 pins in both, none in one alone
   * - Liberty, slow, typical, fast
     - OpenSTA: kit Liberty of cells, pads and SRAMs at the corner,
       ``leola_mud.v`` linked, the corner's ``leola_mud_CORNER.lib`` read
       and its cell's pins listed against the netlist's ports
     - 58 pins each: every one of the netlist's 50 ports, the four buses
       as bus pins, and the four supply pins ``VDD``, ``VSS``, ``IOVDD``,
       ``IOVSS``, which the netlist without supplies leaves out; no port
       missing from the model. Two warnings (STA-1212): the model's two
       arcs at ``sym_clk`` are related to ``sym_clk`` itself, the
       generated clock on that output, so OpenSTA drops them and the
       model gives no delay from ``clk`` to the forwarded clock
   * - SPEF, each corner
     - OpenSTA: netlist and the corner's SPEF, then
       ``report_parasitic_annotation -report_unannotated``, each
       unannotated driver sorted by kind
     - 0 partly annotated; 591 unannotated drivers, every one without a
       load (541: the tree builder's dummy loads and unused SRAM outputs)
       or outside the core's nets (28 ports and 22 pad outputs, whose
       nets lie inside the pad cells); 0 warnings
   * - SDC, func, shift, mbist
     - OpenSTA at the slow corner, one session a mode: netlist, SPEF,
       ``read_sdc``, propagated clocks, ``check_setup -verbose``
     - every mode read with no unmatched object and no ``check_setup``
       message; 5 clocks in func and mbist, 1 in shift

The three SPEFs hold the same, nominal parasitics, since the kit's
extraction rules have one model; sign-off scales capacitance by 1.12 at
the slow and 0.88 at the fast corner. Timed with the hand-off views alone
in OpenSTA (propagated clocks, the SDC's derates and uncertainty), the
worst setup slack in func mode at the slow corner is -0.07 ns, at
``u_out/sym_data_q[3]`` from ``slot_read[1]``, and the worst hold slack
at the fast corner is -0.03 ns, at port-block data registers, where
sign-off gives +0.049 and +0.050 ns on the same paths. The same session
with sign-off's own slow and fast SPEFs gave -0.07 and -0.01 ns, so the
difference lies in how the timing is set up (sign-off moves the port
budgets to the mean clock arrival and reads its own corner settings) and
not in the parasitics. The cause was not found; integration notes say
that the views are for the chip's own sign-off margins only with
sign-off's setup (``doc/integration.rst``, section on views).

Commands (views in ``H``, database in ``R``):

.. code-block:: text

   make handoff HANDOFF=H
   make -f flow/handoff.mk H/leola_mud.v HANDOFF=H RESULTS=R ORFS="..."
   python gds_read.py H/leola_mud.gds
   python lef_def.py H/leola_mud.lef R/6_final.def
   HANDOFF=H CORNER=slow|typ|fast MODES=func|shift|mbist sta -no_init -exit sta_read.tcl

The read-back scripts were written for this record in a scratch folder
and are not part of the project's checks.

6 Not checked
=============

The release run skipped the kit's extra DRC rules, which the plain run
ran. The hand-off views' timing differs from sign-off's by about 0.12 ns
at the worst endpoints for a cause that was not found (section 5). The
four-state simulations behind review row DR-31 were run once outside the
project's checks. ``make power``'s undercount below the second-level gates
(``runs/power.rst`` section 4) is not corrected. The specification's own
clock-tree targets (section 8.4) remain unmet, as in release 1.0.
