.. ==========================================================================
.. r024_release.rst  Release 1.1, the clock tree of specification 8.4
.. ==========================================================================

======================================================
r024 release 1.1, the clock tree of specification 8.4
======================================================

1 Result
========

Run r024 is ``make signoff`` in a fresh clone of commit 9866482 with an
empty build folder, at that one commit from start to end (started
2026-12-27 17:06, GDS at 18:57, in 1 h 51 min). Commit 9866482 holds the
tree of run r022 (commit 1338c21) with three fixes found on r022's
database (section 3): tree buffers far off their loads move onto the way
from their driver, the routed ECO's last round sizes the driver of a
macro input pin over its slew limit and buffers the far loads of slow
drivers on failing setup paths, and the forwarded clock's register is
balanced on its own. The detailed route and every ECO round ended without
a router violation.

The release run, ``signoff run signoff/leola_mud.toml -D variant=r024
--release`` from the project's root with the lock beside it, at commit
de1102b:

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings, bench, equiv,
         antenna, parasitics, electrical, slack, corners, coverage, grid,
         clocks, constrained, sdc, exceptions, power, routing, ir, macros,
         gatesim, mutants, rtl, drc, lvs, goals, record
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS leola_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's own run inside ``make signoff`` (in the clone, commit 9866482):

.. code-block:: text

   FAIL  electrical   28 of 29 items passed
         fail pending/*: nothing fails under the pending row leola_mud:electrical: remove the row
   FAIL  slack        63 of 64 items passed
         fail pending/*: nothing fails under the pending row leola_mud:slack: remove the row
   FAIL  clocks       27 of 28 items passed
         fail pending/*: nothing fails under the pending row leola_mud:clocks: remove the row
   PASS  drc          3 of 3 items passed, 3797 s   (with the kit's extra rules)
   FAIL  record       17 of 19 items passed
         fail cell_area_um2: 1.0856e+06, recorded as 1.1255e+06 (within 2.25e+04)
         fail power_mw: 63.907, recorded as 69.403 (within 1.39)
   SIGNOFF FAIL leola_mud (not signed off): 25 passed; failed: slack, clocks,
         electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Every other item of electrical, slack and clocks passed. The three
failing items are the pending rows of r022's misses that the commit still
held, and the two record items compare r024's figures with release
1.0.1's, which the run was meant to move; commits b1f9f6b and de1102b
removed the rows and renewed the record before the release run. The kit's extra DRC rules, which a release run leaves
out on a design of over 10,000 cells, ran there with no marker.

Sign-off's own run inside ``make signoff`` read the pending list of
9866482, which still held the rows of r022's three misses; every item of
electrical, slack and clocks passed, and sign-off failed each of the three
checks on its pending row alone ("nothing fails under the pending row ...:
remove the row"). Commit b1f9f6b removed the rows. The record of figures
(``runs/signoff.csv``) then held release 1.0.1's figures, which power and
cell area leave by more than 2%; sign-off refuses to record in a release
run ("write it in a run of your own"), so a run of its own with
``--record`` (``--only`` the checks with figures) renewed the file
(commit de1102b), and the release run (``signoff run
signoff/leola_mud.toml -D variant=r024 --release``) judged r024's
database at that commit.

2 Figures against release 1.0.1
===============================

Release 1.0.1 is run r019 (the database of r018). Power is ``make power``
and ``make clock-power`` at the typical corner on sign-off's typical
extraction; skew, means and insertion are ``make clock-tree`` at the slow
corner on sign-off's slow extraction; the rest are sign-off's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0.1 (r019)
     - release 1.1 (r024)
   * - standard cells at full load, clock network
     - 35.08 mW, 12.80 mW
     - 30.97 mW, 8.54 mW
   * - idle (its clock), one channel of 32 codes
     - 3.76 mW (2.93), 11.23 mW: 10.7%, 32.0%
     - 3.23 mW (2.37), 9.66 mW: 10.4%, 31.2%
   * - sign-off chip power, its clock group
     - 69.40 mW, 15.99 mW
     - 63.91 mW, 10.36 mW
   * - ``clk`` group register skew, slow
     - 0.23 to 1.25 ns
     - 0.09 to 0.72 ns; over 0.5 ns: BIST 0.721, port block 0.575
   * - group means, slow (spread)
     - 2.96 to 3.60 ns (0.64)
     - 3.53 to 3.90 ns (0.37)
   * - core clock mean insertion, slow
     - 3.268 ns
     - 3.683 ns
   * - free ``clk`` registers against the root groups' mean
     - spread over 1.44 ns
     - 3.23 to 3.52 ns against 3.70, none beyond 0.5 ns
   * - divider against its goal (latest group less 0.8 ns)
     - not a target
     - 2.503 ns against 3.097 ns, missed
   * - ``sym_clk_div`` port registers, slow
     - 5.78 to 5.90 ns
     - 6.33 to 6.42 ns (0.10)
   * - ``sym_clk_q``, slow
     - not reported
     - 3.895 ns
   * - worst clock-pin slew, typical
     - 136 ps
     - 115 ps
   * - clock buffers over 8 loads (antenna diodes counted)
     - none
     - 2: the core clock trunk (10, five diodes) and ``clock_split_68``
       (9, one diode)
   * - setup WNS (all modes, slow)
     - +0.049 ns
     - +0.083 ns (func and mbist); shift +0.135 ns at the ``sym_clk``
       output
   * - hold WNS
     - +0.050 ns
     - +0.033 ns (shift, fast); func and mbist +0.051 ns (fast)
   * - placed cells, cell area
     - 71,743, 1,125,510 um2
     - 72,278, 1,085,619 um2
   * - hold buffers of the flow and ECO
     - 1,530
     - 2,250
   * - wire length
     - 5.326 m
     - 5.227 m

The clock network's power at full load fell from 12.80 to 8.54 mW
(-4.26 mW, a third), and at idle from 2.93 to 2.37 mW. The standard cells
fell by 4.11 mW, 0.16 mW less than the clock: the logic outside the clock
network draws 22.44 mW against 22.28 mW, and its 2,250 hold buffers draw
0.61 mW (``make power``'s instance list, names ``hold*``) against 0.34 mW
for release 1.0.1's 1,530, more than the difference (review row TR-8: the
routed groups' skew beside the macro column costs hold repair).

3 What r024 changed from r022
=============================

r022 (run record "r022 the release 1.1 candidate, three sign-off misses")
failed three checks; their causes were read on its database and each fix
was judged before r024 started.

Port skew in ``shift``. The tap collars' registers are port registers in
``shift`` through the test-mode reset from ``rst_n`` and hang on the BIST
group's branch that ran 235 um south and 850 um back north round the
macros (review row TR-11). ``flow/clock_straighten.tcl`` moves a tree
buffer that stands more than 100 um off its loads' box to the point of
that box nearest its driver (specification 8.4). On r019's placement
(trials t27 to t29): moving every such buffer (t27, 135 buffers) raised
the core clock's mean insertion at the tree stage from 3.214 to 3.280 ns,
since 68 of the moves gained no way; moving only those that gain more
than 100 um (t28) left tap0's leaf buffers and their driver in place;
t29, which also moves any buffer more than 300 um off its box, moved 25
buffers and kept every target of section 8.4 at the tree stage (insertion
3.210 ns). On the first route's extraction, before the ECO, the latest
register in ``shift`` at slow came 0.79 ns after the mean of all
registers in run r023 (commit 3712015, the first two fixes), against
1.56 ns for the tap collars in r022 at the same stage.

Slew and setup. The third ECO round's trim skipped a macro's input pins
with its outputs, and the setup sessions add no buffers (review row
TR-12). The trim now sizes the driver of a macro input pin over its slew
limit up to three steps and buffers the far loads of each driver slewing
by more than 0.4 ns on a setup path that still fails. On r022's third-round
input the session estimated the ``u_ws6`` BIST data driver at
``sg13g2_buf_16`` within the limit and set 10 buffers, worst setup
+0.02 ns. In r024 the trim found one pin near its limit (a scan-enable
fanout buffer, 2.509 ns against 2.507) and no failing setup path, and
added no buffer.

``shift``-mode ``sym_clk`` output. r023 carries the first two fixes; its
sign-off passed electrical and clocks, and missed only the ``sym_clk``
output's setup in ``shift`` (-0.043 ns). ``sym_clk_q`` took its root's
delay cells with the free registers; commit 9866482 splits it off the
free tree and gives it the free registers' mean delay less 0.33 ns
(review row TR-2; trials t30 to t34). At the tree stage it came 0.20 ns
earlier than in r022 (3.867 against 4.067 ns, t33); a lead of 0.46 ns
(t34) brought it 0.52 ns earlier, which would leave the symbol bus's func
setup to ``sym_clk`` about +0.17 ns, so 0.33 ns stands. In r024 the
``sym_clk`` output in ``shift`` has +0.135 ns and the symbol bus's func
output setup +0.709 ns.

4 Clock power before and after
==============================

``make clock-power`` on r024, full load, by part, against release 1.0.1
(run record "Clock network power and tree trials", section 2):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part (full load, mW)
     - release 1.0.1
     - release 1.1
   * - trunk, pad to the root gates
     - 0.142
     - 0.116
   * - root gates and their drives
     - 0.272
     - 0.257
   * - second-level gates
     - 0.220
     - 0.205
   * - test clock muxes
     - 0.025
     - 0.023
   * - tree buffers, levels 1 to 4
     - 4.242
     - 1.783
   * - tree buffers, levels 5 and deeper
     - 6.628
     - 4.905
   * - delay and balance cells
     - 0.390 (46 cells)
     - 0.709 (87 cells)
   * - the tree builder's dummy loads
     - 0.340
     - none
   * - register and macro clock pins
     - 0.491
     - 0.491
   * - leakage of cells without outputs
     - 0.049
     - 0.050
   * - total
     - 12.797
     - 8.538

By kind, 4.99 mW (58%) is internal power and 3.50 mW (41%) switching:
2.09 mW charges wire, 0.92 mW tree cells' pins, 0.48 mW registers' clock
pins. The clock nets hold 54.8 pF of wire and 46.0 pF of pins (release
1.0.1: 57.5 and 70.0 pF). By role, the 1,428 ``sg13g2_buf_8`` leaf buffers
take 2.55 mW and the 247 upper ``sg13g2_buf_16`` 2.47 mW.

By group at full load: port block 2.68 mW (480 buffers, 45,922 um of
wire, 83.5% enable duty), free ``clk`` registers 1.51 mW, decision
1.21 mW, sequencer 1.10 mW, engine 0.60 mW, ``smp_clk`` 0.50 mW, output
0.32 mW, divider 0.16 mW, the rest below 0.14 mW each. At idle
(2.37 mW) every root gate is shut; the free tree (1.51 mW), the sample
clock above its write gate (0.31 mW), the trunk (0.12 mW), the divider
(0.11 mW) and the ring clock (0.05 mW) still toggle, since they are
ungated by design.

5 Targets of release 1.1
========================

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Target
     - r024
     - State
   * - clock network at full load at most 10.2 mW (typical)
     - 8.54 mW
     - met
   * - standard cells lower than 35.08 mW by at least the clock saving
     - 4.11 against 4.26 mW
     - missed by 0.16 mW, hold buffers (``signoff/pending``, power)
   * - idle at most 15%, one channel at most 35%
     - 10.4%, 31.2%
     - met
   * - idle clock below 2.93 mW
     - 2.37 mW
     - met
   * - every ``clk`` group within 0.5 ns of skew
     - BIST 0.721, port block 0.575
     - missed (``signoff/pending``, clock-tree)
   * - group means within 0.3 ns
     - 0.368 ns
     - missed (clock-tree)
   * - free ``clk`` registers within 0.5 ns of the root groups' mean
     - none beyond
     - met
   * - core clock mean insertion below 3.27 ns
     - 3.683 ns
     - missed (clock-tree)
   * - clock-pin slew at most 150 ps at typical
     - 115 ps
     - met
   * - no clock buffer over 8 loads
     - two, by antenna diodes
     - missed (clock-tree; review row TR-9)
   * - ``sym_clk_div`` port registers within 0.5 ns by the tree
     - 0.098 ns, no delay cell of the ECO
     - met
   * - SIGNOFF PASS under the lock
     - release run: SIGNOFF PASS
     - met; ``make signoff``'s own run failed on its pending rows and
       record (section 1)
   * - every own check passing
     - ``make clock-tree`` fails (six misses at slow, buffer loads at each
       corner); ``make scan-shift`` failed on its own clock trace and
       passes at 4f9617d; the other twelve pass
     - missed: ``make clock-tree``
   * - worst setup and hold not below release 1.0.1's
     - setup +0.083, hold +0.033 ns
     - hold missed by 0.017 ns (below)

The hold figure below release 1.0.1's is a scan shift link at the fast
corner, ``u_out/sym_ch_q[0]`` to ``u_out/slot_chan[4]`` (``SCD``), at
+0.033 ns. The routed ECO repairs hold to a margin of 0.05 ns on
estimated parasitics for the nets that it reroutes; the last round's
route left this link 0.017 ns short of the margin. It passes sign-off;
it is listed here and in the README as a miss of the release target.

6 What failed on the way
========================

- r020 (79c4271): port skew in ``shift`` 1.93 ns at the ring registers,
  behind the free tree's delay cells through the ring mux's test input
  (fixed, trial t21); tap1's clock pin 175 ps at typical (fixed in
  1338c21, review row TR-10).
- r021 (c029995): set aside in the ECO's first round for r022.
- r022 (1338c21): electrical, slack and clocks failed (section 3).
- r023 (3712015): passed electrical and clocks; the ``sym_clk`` output's
  setup in ``shift`` missed by 0.043 ns. It was stopped in sign-off's DRC
  once r024's figures came in.
- Trial t30 gave the forwarded clock's register a target that left out
  the half period from which its clock pin's arrival counts (no delay
  cell, about 1.4 ns ahead of r022) and was stopped; the first attempt of t31 stopped
  on an error, a name pattern that matched a cell without a clock pin,
  fixed in the same trial.

The project's own checks in ``make signoff``'s chain on r024:

.. code-block:: text

   CHECK scan_shift FAIL chains=4 flops=6432 lengths=1608,1608,1608,1608 resets=246 seed=7
   CHECK reset_x PASS signals=104 reset_ns=400 watched_ns=5000
   CHECK idle_macros PASS pins=42 span=296973-435373ns high=0 before_span=1 bench=pass
   CHECK bist_fault PASS cases=4 failed=0
   CHECK activity PASS runs=3
   CHECK power PASS workload_mw=30.974 idle_mw=3.226 partial_mw=9.663 idle=10.4% partial=31.2%
   CHECK clock_power PASS workload clock_mw=8.5380 cells_mw=30.9737 share=27.6%
   CHECK clock_power PASS idle clock_mw=2.3707 cells_mw=3.2263 share=73.5%
   CHECK ir_drop PASS factor=1.25 vdd_mv=7.40 vdd_pct=0.617 vss_mv=4.68 vss_pct=0.390
   CHECK gate_coverage PASS flops=6432 gated=95.2% root=88.0% two_level=76.5% ungated=307
   CHECK utilisation PASS utilisation=55.8% target=56.0%
   CHECK clock_tree FAIL slow clk:2.503/4.298/3.683/1.795 ... misses=6
   CHECK clock_tree FAIL typ ... misses=1
   CHECK clock_tree FAIL fast ... misses=1
   CHECK pad_sides PASS signal=50 supply=16
   CHECK tm2_spacing PASS polygons=1810 wide=180 markers=0
   CHECK signal_layers PASS nets=72944 segments=1101059 above=0

The scan-shift failure is the check's: its trace of a falling-edge flop's
clock stopped at the delay cells that the forwarded clock's balance put
after ``sym_clk_q``'s inverter, so it expected 1,608 shift cycles in
chain 0 where the netlist shifts 1,607 with that flop on the falling
edge, as in release 1.0.1. Commit 4f9617d passes delay cells in the trace;
at that commit the check passes on r024 (``CHECK scan_shift PASS ...
lengths=1607,1608,1608,1608``) and still fails on its bad input.

7 Not run
=========

- ``make timing-compare`` (the flow's routed timing against sign-off's)
  was not run on r024; its last figures are r013's.
- The hand-off views of release 1.1 (``make handoff`` on r024) were read
  back only for the GDS's top cell, outline and cell count, the LEF's
  size and pins, the typical Liberty's pin groups and the SPEF's net
  count; they were not timed in OpenSTA alone as release 1.0.1's were.
- No attempt was made at the clock nets that antenna diodes take over 8
  loads (review row TR-9) beyond the one recorded for r020.
- Nothing reads the nets after the ECO's last route but sign-off; r024's
  last route left no pin over a limit.
