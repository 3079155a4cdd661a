# Leola-MUD

Leola-MUD is a four-channel DOCSIS upstream S-CDMA multi-user detector with
two stages of parallel interference cancellation, built as a full chip in
IHP SG13G2 at 133 MHz. It despreads each 128-chip interval of four channels
with a permuted fast Hadamard transform, cancels the interference between
codes twice, and sends 8-bit I/Q soft symbols on a source-synchronous bus.
The chip has 12 SRAM macros and 66 pads; the design is one flat level,
`leola_mud`.

<img src="runs/r024_route.png" width="320" alt="Routed design of release 1.1 (run r024)"> <img src="runs/r024_clock.png" width="320" alt="Clock tree of release 1.1 (run r024), one colour a group">

**Status: release 1.1 signed off (run r024, SIGNOFF PASS in the release
run); release 1.0.1 stays buildable at its commit.** Release 1.1 is the
clock tree of specification section 8.4 with a third less clock power
(8.54 against 12.80 mW at full load). Its database is run r024, built by
`make signoff` in a clean checkout of commit 9866482 with an empty build
folder, at that one commit from start to end. The release run (`signoff
run signoff/leola_mud.toml -D variant=r024 --release`, from the project's
root with the lock beside it) on that database gave SIGNOFF PASS at
commit de1102b: 30 checks passed, LVS 26 of 26, DRC without a marker,
setup and hold met in every mode at every corner. `make signoff`'s own
sign-off run at 9866482 ended SIGNOFF FAIL on the commit's files, not on
the design: electrical, slack and clocks passed every item but the pending
rows of r022's misses, which that commit still held and which sign-off
asks to remove, and its record check compared r024 with release 1.0.1's
figures; its DRC with the kit's extra rules had no marker.
The targets of section 8.4 that three attempts missed, and the
standard-cell saving, stand in `signoff/pending` and in section "Release
1.1" below with their figures and causes. The targets table gives r024's
figures unless a row names another run (`runs/r024_release.rst`).
Release 1.0.1 is run r019, `make signoff` of commit 5ce948e (section
"Release 1.0.1"); `make signoff` at 5ce948e still rebuilds it.

## Targets and results

The targets of the requirements are listed below against what was measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Interval latency, last chip in to last symbol out (workload) | 3,325 cycles | 2,780 cycles | testbench run `workload` |
| Worst latency over channel phase offsets | 3,325 cycles | 3,213 cycles | model sweep (`make model`) |
| Testbench runs on the RTL and netlists | all pass | 12 of 12 on the RTL, 24 of 24 gate-level items | sign-off `bench`, `gatesim`, r024 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 14 of 20 (90%, 70%) | sign-off `mutants`, r024 |
| Line and branch coverage | 90% | 98.9% and 98.7% | sign-off `coverage`, r024, also in CI |
| Setup, every mode, slow, extracted, 5% OCV, 0.23 ns uncertainty | >= 0 | +0.083 ns (func and mbist), +0.135 ns (shift) | sign-off `slack`, r024 |
| Hold, every mode, slow, typical and fast | >= 0 | +0.161 ns slow, +0.099 ns typical, +0.033 ns fast (release 1.0.1: +0.050 ns) | sign-off `slack`, r024 |
| Slew, capacitance, fanout | Liberty and kit limits | no pin over at any corner | sign-off `electrical`, r024 |
| Clock-pin slew at typical | 150 ps | no pin over (worst 115 ps) | sign-off `clocks` and `make clock-tree`, r024 |
| Port registers' clock skew | 0.5 ns for `sym_clk_div`, 1.2 ns for `clk` in shift | `sym_clk_div` registers 6.325 to 6.423 ns at slow, by the tree alone; `clk` in shift within | sign-off `clocks`, `make clock-tree`, r024 |
| Static IR drop | 2% a rail at 1.25 x full load | VDD 7.40 mV (0.62%), VSS 4.68 mV (0.39%) | `make ir-drop`, r024 |
| Idle power against full load (standard cells) | at most 15% | 10.4% (3.23 of 30.97 mW); every pin that the activity dump holds is annotated | `make power`, r024 |
| One channel, 32 codes, against full load | at most 35% | 31.2% (9.66 mW) | `make power`, r024 |
| Clock network power at full load (release 1.1) | at most 10.2 mW | 8.54 mW (release 1.0.1: 12.80 mW); idle 2.37 mW | `make power`, `make clock-power`, r024 |
| Macro enables on idle cycles | none | none in the idle window | `make idle-macros`, r024 |
| Core utilisation | 56% | 55.8% after routing | `make utilisation`, r024 |
| Flops behind clock gates, two levels | 90%, a root gate per unit | 95.2%, 88.0% behind a root gate | `make gate-coverage`, r024 |
| Scan chains | four, nearly equal | 1,608 flops each, 1,607, 1,608, 1,608, 1,608 shift cycles, shift passes | `make scan-shift` at the commit that fixes its clock trace (section "Release 1.1"), r024 |
| Control outputs after reset (Icarus) | none unknown | 104 of 104 known | `make reset-x`, r024 |
| BIST on the final netlist, stuck bit in one macro of each type | named in BIST_RESULT | fb0 0x001, ws5 0x080, tap1 0x800, clean 0x000 | `make bist-fault`, r024 |
| Pad sides | as specified | pass (50 signal, 16 supply) | `make pad-sides`, r024 |
| TopMetal2 spacing (TM2.bR) | no marker | 0 markers | `make tm2-spacing`, r024 |
| Signal routing on Metal1 to Metal5 (the layer plan) | no signal wire or via above Metal5 | none above (1,101,059 segments) | `make signal-layers` on the final DEF, and sign-off `routing`, r024 |
| Router violations, opens, shorts, antennas | 0 | 0, 0, 0, 0 | sign-off `routing`, `antenna`, r024 |
| LVS | pass | 26 of 26 items | sign-off `lvs`, r024 |
| DRC (kit deck with the extra rules) | no marker | 0 markers (`make signoff`'s run; the release run, without the extra rules: 0) | sign-off `drc`, r024 |
| Die area | at most 6,563,692 um2 | 6,523,702 um2 (2,447.0 x 2,666.0 um) | sign-off `goals`, r024 |
| Flow's routed timing against sign-off's | 0.1 ns on the worst 20 endpoints | 0.000 ns in all six sessions | `make timing-compare`, r013 |
| Clock insertion and skew by group, slow | specification 8.4: register skew 0.5 ns a group, means within 0.3 ns, core clock mean below 3.27 ns | core clock mean 3.683 ns, group means 3.53 to 3.90 ns, register skew 0.09 to 0.72 ns (release 1.0.1: 3.268, 2.96 to 3.60, 0.23 to 1.25 ns); `make clock-tree` fails with six misses at slow and the buffer loads at each corner | `make clock-tree`, r024 |

## What is closed and what is open

Closed:

- specification, interface specification, design review
  (`doc/spec.rst`, `doc/interface.rst`, `doc/design_review.rst`, DR-1 to
  DR-28, with the surviving mutants explained) and integration notes with
  the generated pinout (`doc/integration.rst`, `doc/pinout.rst`);
- the reference model and its checks, the RTL of every unit at full size,
  and the testbench of twelve runs with mutants and coverage in CI;
- the three functional fixes after the freeze (below), each with its test;
- constraints for func, shift and mbist, every crossing listed by scheme;
- the flow to a sealed and filled GDS, with the settings of each stage in a
  file of its own (`flow/synth.mk`, `floorplan.mk`, `place.mk`, `cts.mk`,
  `route.mk`), so that a change reruns only its stage and those after;
- the flow's timing made equal to sign-off's: the same Liberty, wire RC fitted
  per layer to sign-off's extraction (`flow/layer_rc.tcl`, generated by
  `flow/rc_fit.py`), and a routed timing session that extracts as sign-off
  does (`runs/r013_signoff_timing.rst`);
- synthesis that carries constants across module ports, which removed the
  constant logic behind the 789 slew misses of r011;
- the clock tree of specification section 8.4 in release 1.1: root gates
  at the centre of their sinks, one trunk, small buffers with
  `sg13g2_buf_16` on long upper nets, tree buffers moved onto the way to
  their loads, copies for fanout and span in rounds until none is left
  over, every branch and group balanced, the forwarded clock's register
  and the divider on targets of their own (r024: clock network 8.54 mW at
  full load, no clock pin over 150 ps at typical);
- the routed ECO in the chain that `make signoff` runs, in three rounds,
  each extracting as sign-off does (`runs/eco.rst`): two rounds repair one
  mode a session, and the third sizes up the drivers of pins within 5% of
  their slew or capacitance limits (a macro's input pins among them),
  buffers the far loads of slow drivers on setup paths that still fail,
  delays the clocks of output registers that arrive early in their clock,
  and repairs the hold that this costs; setup, hold, electrical limits and
  port skew met in every mode at every corner in r024;
- scan chains stitched after global placement, ordered by clock-gate group
  (`runs/scan_order.rst`);
- the density fill on every layer (`runs/fill.rst`), and rows that keep the
  kit's NW.b1 distance from the macros' wells as the GDS draws them;
- the project's own checks, each seen to fail on a bad input (the power
  check also on a dump that lacks the decision unit); hand-off views by
  `make handoff`.

RTL changes after the freeze (commit 032dece), each with the failing case
that is its reason and the test that covers it (review rows DR-26 to
DR-28):

- a reset of one domain alone near a clock edge could leave a job launch
  half taken, since the interval state reset asynchronously; reset requests
  now pass a synchroniser into each clock, and the run `reset_launch` sweeps
  the reset across the launch handshake;
- two errors of one kind on one channel less than about 125 ns apart could
  cancel in the toggle crossing; each flag is now a request toggle with an
  acknowledge and a pending bit, and the `errors` run sends pairs 1 to 7
  `smp_clk` cycles apart;
- a pad reset during a BIST march could cut a macro access between clock
  edges; no register at a macro pin has an asynchronous reset now, and the
  `mbist` run resets the chip at seven points of a march.

Open:

- the targets of specification section 8.4 for the routed tree that three
  attempts and release 1.1 missed (group skew beside the macro column,
  the means' spread, the core clock's insertion, the divider's goal, and
  two clock nets over 8 loads by antenna diodes) stand in
  `signoff/pending` under `clock-tree` with their figures, and the
  standard-cell saving of release 1.1 under `power`; `make clock-tree`
  fails on release 1.1 with six misses at the slow corner;
- release 1.1's hold, +0.033 ns, is below release 1.0.1's +0.050 ns
  (section "Release 1.1").

Closed since release 1.0: the routing check's top-layer item. The locked
limits no longer set a top layer for ports, since a padded chip's ports are
its bond pads on TopMetal2; signal routing on Metal1 to Metal5 is the layer
plan's own target, held by the flow's routing layers and by `make
signal-layers` on the final DEF, and sign-off's routing check passes.
Equivalence and the RTL comparison now compare `sym_data[0]` to
`sym_data[3]` too (review row DR-29).

Known weaknesses, not covered:

- the BIST collars' free cycle at a pad reset during a march is checked by
  no simulation, since the RAM wrappers' checks are off while `rst_n` is low
  and no port shows it (surviving mutant in the tap0 collar);
- the placement estimate reads about 0.42 of the extraction on the longest
  nets, which detour round the macro column; repairs are repeated at global
  route, whose estimate reads 0.94, and the ECO estimates the nets it
  reroutes with a 30% allowance at the slow corner and then judges them
  extracted in its second and third rounds;
- the third ECO round reads the pins near their limits from the timer's
  report text; a report without its max slew or max capacitance heading
  stops the round with an error, but a line of another form within it is
  passed over without one, and only sign-off's electrical check would then
  show a pin over;
- the third round's route can lengthen the nets that it reroutes (r022:
  a BIST data net from 269 to 2,075 um in the first round's route), and
  no session of the ECO reads the nets after that last route; sign-off
  does;
- the third round's clock trim measures each delay cell at the register
  before legalisation; a cell placed away from its register (up to 35 um in
  r018) arrives a few picoseconds off the measured figure;
- the own netlist simulations start from all-zero flops, give the divider a
  10 ps clock-to-output delay and do not trace the clock network, since
  Verilator stops on it; the power check takes the clock network's activity
  from the clocks through their gates;
- the core ring is strapped to the supply pads on the west and east sides
  only; the north and south core pads reach it through the pad ring's own
  rails, which the IR model counts.
- the decision lanes' squared main-tap magnitude (`power_s6`) is not
  proved equal between the RTL and the synthesized netlist (26 points rest
  on the RTL comparison's random cycles), and no vector set drives a main
  tap above 300, so its top three bits never leave 0 (review row DR-30);
- the pads' own current is left out of both IR-drop checks, and no check
  judges the IOVDD and IOVSS rails (review row DR-32).
- `make power` gives the trees below the second-level gates about 0.56
  of the clock pulses that a simulation of every clock pin counts, so its
  full-load figure is under sign-off's (release 1.1: 59.74 against
  63.91 mW for the chip; release 1.0.1: 63.85 against 69.40 mW,
  `runs/power.rst` section 4); integration budgets sign-off's figure, and
  the ratios of idle and partial load rest on the check's own figures;
- the hand-off views of release 1.0.1 timed alone in OpenSTA read
  -0.07 ns of setup and -0.03 ns of hold where sign-off reads +0.049 and
  +0.050 ns, and the timing model carries no delay from `clk` to
  `sym_clk` (`doc/integration.rst` section 11); release 1.1's views were
  written by `make handoff` on r024 and read back only for their outline,
  pins and net counts, not timed.

## Release 1.1

Release 1.1 is the database of run r024: `make signoff` in a clean
checkout of commit 9866482 with an empty build folder, at that one commit
from start to end (GDS in 1 h 51 min, no router violation, no global-route
overflow), with the documents and pending rows of the commit that carries
this section (`runs/r024_release.rst`).

Verdicts:

- The release run (`signoff run signoff/leola_mud.toml -D variant=r024
  --release`, at commit de1102b): **SIGNOFF PASS**, 30 checks passed, not
  applicable: frozen, rebuilt, levels, faults. A release run does not run
  the kit's extra DRC rules on a design of over 10,000 cells.
- `make signoff`'s own sign-off run (commit 9866482): SIGNOFF FAIL, 25
  passed; electrical, slack and clocks failed only their pending rows of
  r022's misses ("nothing fails under the pending row ...: remove the
  row"), and record failed cell area and power against release 1.0.1's
  figures. DRC with the kit's extra rules passed with no marker. Commit
  b1f9f6b removed the three rows.
- Before the release run, `signoff run ... --record` (a run of its own,
  `--only` the checks with figures) renewed `runs/signoff.csv` (commit
  de1102b): sign-off refuses to record in a release run, and release
  1.0.1's figures, which power and cell area leave by more than 2%, would
  have failed its record check.

Release 1.0.1 against release 1.1 (power at the typical corner, `make
power` and `make clock-power` on sign-off's typical extraction; tree
figures at the slow corner, `make clock-tree` on sign-off's slow
extraction; the rest sign-off's figures):

| Figure | release 1.0.1 (r019) | release 1.1 (r024) |
|---|---|---|
| standard cells at full load, clock network | 35.08 mW, 12.80 mW | 30.97 mW, 8.54 mW |
| idle (its clock), one channel of 32 codes | 3.76 mW (2.93), 11.23 mW: 10.7%, 32.0% | 3.23 mW (2.37), 9.66 mW: 10.4%, 31.2% |
| sign-off chip power, its clock group | 69.40 mW, 15.99 mW | 63.91 mW, 10.36 mW |
| `clk` group register skew | 0.23 to 1.25 ns | 0.09 to 0.72 ns (BIST 0.721, port block 0.575 over 0.5) |
| group means (spread) | 2.96 to 3.60 ns (0.64) | 3.53 to 3.90 ns (0.37) |
| core clock mean insertion | 3.268 ns | 3.683 ns |
| worst clock-pin slew, typical | 136 ps | 115 ps |
| setup WNS, all modes, slow | +0.049 ns | +0.083 ns |
| hold WNS | +0.050 ns | +0.033 ns (shift, fast; func and mbist +0.051) |
| placed cells, cell area | 71,743, 1,125,510 um2 | 72,278, 1,085,619 um2 |
| wire length | 5.326 m | 5.227 m |

Against the targets of release 1.1:

- met: clock network at full load 8.54 mW (at most 10.2), idle 10.4% and
  one channel 31.2% (at most 15% and 35%), idle clock 2.37 mW (below
  2.93), clock-pin slew 115 ps at typical (at most 150), free `clk`
  registers within 0.5 ns of the root groups' mean, the divided clock's
  port registers within 0.10 ns by the tree alone, setup +0.083 ns (not
  below +0.049), SIGNOFF PASS under the lock;
- missed, in `signoff/pending` with their best figures: the standard
  cells fell by 4.11 mW against a clock saving of 4.26 mW (the logic
  outside the clock network draws 0.16 mW more; its 2,250 hold buffers
  draw 0.61 mW against 0.34 mW for release 1.0.1's 1,530); register skew in the BIST (0.721 ns) and port-block
  (0.575 ns) groups, the means' spread (0.368 ns), the core clock's
  insertion (3.683 ns against 3.27), the divider's goal (2.503 against
  3.097 ns), and two clock nets over 8 loads by antenna diodes (review row
  TR-9); these follow from the macro column's channels round which the
  clock nets route, and three attempts at them are recorded
  (`runs/clock_channels.rst`);
- missed, listed here: hold +0.033 ns against release 1.0.1's +0.050 ns,
  a scan shift link at the fast corner (`u_out/sym_ch_q[0]` to
  `slot_chan[4]`), repaired by the routed ECO to its margin of 0.05 ns on
  estimated parasitics and left 0.017 ns short of it by the last route; it
  passes sign-off;
- own checks, in `make signoff`'s chain on r024: every one passed but
  two. `make clock-tree` fails on the tree targets above (six misses at
  slow, the buffer loads at each corner). `make scan-shift` failed at
  9866482 on a fault of the check itself: its trace of a falling-edge
  flop's clock stopped at the two delay cells that the forwarded clock's
  balance now puts after its inverter, so it expected 1,608 shift cycles
  in chain 0 where the netlist shifts 1,607, as release 1.0.1 did. Commit
  4f9617d lets the trace pass delay cells; rerun on r024 at that commit the
  check passes (1,607, 1,608, 1,608, 1,608 cycles, no mismatch), and it
  still fails on its bad input.

What changed from the first clean run of this tree (r022, which failed
electrical, slack and clocks; `runs/r022_clean_signoff.rst`): tree buffers
far off their loads move onto the way from their driver, which took the
BIST branch to the tap collars off its 850 um detour (review row TR-11;
BIST skew 1.42 to 0.72 ns); the routed ECO's last round sizes a macro
input pin's driver over its slew limit and buffers far loads of slow
drivers on failing setup paths (TR-12); the forwarded clock's register
is balanced on its own, 0.33 ns short of the free registers' delay, for
its `shift`-mode output (TR-2; +0.135 ns there, the symbol bus's func
output setup +0.709 ns). Run r023 (commit 3712015, the first two fixes)
passed electrical and clocks and missed only that output (-0.043 ns).

How release 1.1 was reached, in short (the records hold the rest):

- the tree builder takes `sg13g2_buf_8` and `sg13g2_buf_4` and no dummy
  loads, upper buffers on long nets become `sg13g2_buf_16`, and every
  branch and group is balanced to its latest (`runs/clock_power.rst`,
  trials t10 to t16);
- run r020 built it end to end and missed five routed targets beside the
  macro column (`runs/r020_tree.rst`); balancing on global routes (t19)
  and channel buffers ahead of the tree (t23 to t25) missed them too
  (`runs/clock_channels.rst`); those settings stay in `flow/cts.mk`, off;
- a macro load counts at its clock pin (1338c21, TR-10), and the group
  balance leaves the ring mux's test input out (t21).

## Release 1.0.1

Release 1.0.1 is the database of run r019, built by `make signoff` in a
clean checkout of commit 5ce948e (`runs/r019_release.rst`), with the
documents and hand-off fixes of the commit that carries this section. It is
signed off: `make signoff` gave SIGNOFF PASS with every project check
passing, and the release run (`signoff run signoff/leola_mud.toml
--release`, from the project's root with the lock beside it) on the same
database gave SIGNOFF PASS. The release run was made at commit ee648d4,
whose configuration also compares the four scan-muxed `sym_data` outputs
(review row DR-29). A release run does not run the kit's extra DRC rules
on a design of over 10,000 cells; the plain run did, with no marker.

Release 1.0 (commit 30fe52d, run r018) was the same database, released not
signed off while the locked limits set a top layer for ports that a padded
chip cannot meet; that limit was corrected in the lock.

`make signoff` rebuilds the database from a clean checkout and judges it
(about four hours on this machine), and `make handoff` writes the hand-off
views (sealed and filled GDS, LEF, Liberty at three corners, netlists with
and without supplies, SPEF per corner, SDC per mode, pinout) into
`build/handoff`; `doc/integration.rst` lists them with their commands and
the two limits found when they were read back.

## Tools

The project needs the installed `signoff` command (the sign-off of every
check), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the CI test command: installs what is missing and runs `make ci` |
| `make ci` | model checks, `signoff --only lock,design,bench,mutants,coverage`, the flow through placement, the placed checks with a bad input, and `signoff --early` |
| `make model` | the reference model's code-set, layout, request-table, schedule and vector checks |
| `make place`, `cts`, `grt`, `route`, `final`, `gds` | the flow in `build/flow`, each stage rerun when its inputs' content changes |
| `make eco` | the routed ECO's three rounds on the routed database (part of `make final` and `make signoff`) |
| `make check` | constraint, macro, supply, floorplan and scan checks on the placed design |
| `make signoff` | the flow to GDS, then `signoff run` and the project's own checks |
| `make timing-compare` | the flow's routed timing against sign-off's, worst 20 endpoints a mode and corner |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff` |
| `make pinout` | `doc/pinout.rst` from the final layout |
| `make power`, `clock-power`, `clock-tree`, `clock-tree-bad` | the own power, clock network power and clock-tree checks on the final database, the last on its bad inputs (`checks/layout.mk`) |

`build/` is a work folder and is never committed; it may be a link to a
cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, pinout |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the reference model and its checks |
| `tests/cases/` | vectors generated by the model and the checks' bad inputs |
| `constraints/` | SDC by mode |
| `flow/` | flow settings by stage and hooks |
| `checks/` | the project's own checks of the layout and netlist |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and their records |
