# Leola-MUD

Leola-MUD is a four-channel DOCSIS upstream S-CDMA multi-user detector with
two stages of parallel interference cancellation, built as a full chip in
IHP SG13G2 at 133 MHz. It despreads each 128-chip interval of four channels
with a permuted fast Hadamard transform, cancels the interference between
codes twice, and sends 8-bit I/Q soft symbols on a source-synchronous bus.
The chip has 12 SRAM macros and 66 pads; the design is one flat level,
`leola_mud`.

<img src="runs/r018_route.png" width="320" alt="Routed design of release 1.0.1 (runs r018 and r019)">

**Status: signed off, release 1.0.1; release 1.1 (the clock tree of
specification section 8.4) in progress, not released.** Run r022, the
`make signoff` of commit 1338c21 meant to become release 1.1, reached GDS,
and its sign-off run failed electrical (two BIST data pins of `u_ws6`),
slack (setup -0.256 ns in func and mbist) and clocks (port skew in
`shift`, 1.50 ns) before the working session ended (section "Work towards
release 1.1", `runs/r022_clean_signoff.rst`). Release 1.0.1 is
run r019, built by `make signoff` in a clean checkout of commit 5ce948e with
an empty build folder, at that one commit from start to end, and judged by
the whole sign-off run and the project's own checks: SIGNOFF PASS, and every
project check passes. The release run (`signoff run
signoff/leola_mud.toml --release`, from the project's root with the lock
beside it) on the same database also gave SIGNOFF PASS. Setup, hold,
electrical limits, clocks and port skew are met in every mode at every
corner, DRC has no marker and LVS passes. The targets table below gives
r019's figures unless a row names another run (`runs/r019_release.rst`).
The commits after 5ce948e change the clock tree's flow and checks; `make
signoff` at 5ce948e still rebuilds release 1.0.1, while `make signoff` at
the newest commit builds the tree that is still being brought to its
targets (section "Work towards release 1.1").

## Targets and results

The targets of the requirements are listed below against what was measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Interval latency, last chip in to last symbol out (workload) | 3,325 cycles | 2,780 cycles | testbench run `workload` |
| Worst latency over channel phase offsets | 3,325 cycles | 3,213 cycles | model sweep (`make model`) |
| Testbench runs on the RTL and netlists | all pass | 12 of 12 on the RTL, 24 of 24 gate-level items | sign-off `bench`, `gatesim`, r019 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 14 of 20 (90%, 70%) | sign-off `mutants`, r019 |
| Line and branch coverage | 90% | 98.9% and 98.7% | sign-off `coverage`, r019, also in CI |
| Setup, every mode, slow, extracted, 5% OCV, 0.23 ns uncertainty | >= 0 | +0.049 ns (func and mbist), +0.184 ns (shift) | sign-off `slack`, r019 |
| Hold, every mode, slow, typical and fast | >= 0 | +0.071 ns slow, +0.108 ns typical, +0.050 ns fast | sign-off `slack`, r019 |
| Slew, capacitance, fanout | Liberty and kit limits | no pin over at any corner (r017: 1 slew and 1 capacitance pin about 0.5% over) | sign-off `electrical`, r019 |
| Clock-pin slew at typical | 150 ps | no pin over (worst 136 ps) | sign-off `clocks`, r019 |
| Port registers' clock skew | 0.5 ns for `sym_clk_div`, 1.2 ns for `clk` in shift | `sym_clk_div` registers 5.777 to 5.900 ns at slow, 0.062 ns from their mean (r017: 0.648 ns); `clk` in shift within | sign-off `clocks`, r019 |
| Static IR drop | 2% a rail at 1.25 x full load | VDD 8.03 mV (0.67%), VSS 4.29 mV (0.36%) | `make ir-drop`, r019 |
| Idle power against full load (standard cells) | at most 15% | 10.7% (3.76 of 35.08 mW); every pin that the activity dump holds is annotated | `make power`, r019 |
| One channel, 32 codes, against full load | at most 35% | 32.0% (11.23 mW) | `make power`, r019 |
| Macro enables on idle cycles | none | none in the idle window | `make idle-macros`, r019 |
| Core utilisation | 56% | 57.0% after routing | `make utilisation`, r019 |
| Flops behind clock gates, two levels | 90%, a root gate per unit | 95.2%, 88.0% behind a root gate | `make gate-coverage`, r019 |
| Scan chains | four, nearly equal | 1,608 flops each, 1,607, 1,608, 1,608, 1,608 shift cycles, shift passes | `make scan-shift`, r019 |
| Control outputs after reset (Icarus) | none unknown | 104 of 104 known | `make reset-x`, r019 |
| BIST on the final netlist, stuck bit in one macro of each type | named in BIST_RESULT | fb0 0x001, ws5 0x080, tap1 0x800, clean 0x000 | `make bist-fault`, r019 |
| Pad sides | as specified | pass (50 signal, 16 supply) | `make pad-sides`, r019 |
| TopMetal2 spacing (TM2.bR) | no marker | 0 markers | `make tm2-spacing`, r019 |
| Signal routing on Metal1 to Metal5 (the layer plan) | no signal wire or via above Metal5 | none above (1,105,812 segments) | `make signal-layers` on the final DEF, and sign-off `routing`, r019 |
| Router violations, opens, shorts, antennas | 0 | 0, 0, 0, 0 | sign-off `routing`, `antenna`, r019 |
| LVS | pass | 26 of 26 items | sign-off `lvs`, r019 |
| DRC (kit deck with the extra rules) | no marker | 0 markers (r014 and r015: 1, NW.b1 above the tap store) | sign-off `drc`, r019 |
| Die area | at most 6,563,692 um2 | 6,523,702 um2 (2,447.0 x 2,666.0 um) | sign-off `goals`, r019 |
| Flow's routed timing against sign-off's | 0.1 ns on the worst 20 endpoints | 0.000 ns in all six sessions | `make timing-compare`, r013 |
| Clock insertion and skew by group, slow | specification 8.4: register skew 0.5 ns a group, means within 0.3 ns, core clock mean below 3.27 ns | core clock mean 3.268 ns, group means 2.96 to 3.60 ns, register skew 0.23 to 1.25 ns; `make clock-tree`, which now judges those targets, fails with seven misses | `make clock-tree` of the newest commit, r019 |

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
- the clock tree of specification section 8.4: root gates at the centre of
  their sinks, one trunk, clock buffers cloned for fanout and span in rounds
  until none is left over, the divider delayed to within the shift-mode port
  skew (r019: no clock pin over 150 ps, no clock buffer over 8 loads);
- the routed ECO in the chain that `make signoff` runs, in three rounds,
  each extracting as sign-off does (`runs/eco.rst`): two rounds repair one
  mode a session, and the third sizes up the drivers of pins within 5% of
  their slew or capacitance limits, delays the clocks of output registers
  that arrive early in their clock, and repairs the hold that this costs;
  setup, hold, electrical limits and port skew met in every mode at every
  corner in r019;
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

- release 1.1, the clock tree of specification section 8.4 with a fifth
  less clock power, is not released (section "Work towards release 1.1");
  release 1.0.1's tree misses the section's group targets in six of the
  nine `clk` groups, and `make clock-tree`, which now judges every target
  of section 8.4, fails on its database with seven misses;
- four of section 8.4's targets for the routed tree (group skew beside the
  macro column, the means' spread, the core clock's insertion, the
  divider's goal) were missed by three different attempts and stand in
  `signoff/pending` under `clock-tree` with their best figures; the
  standard-cell saving of release 1.1 stands there under `power`, and
  run r022's three sign-off misses (electrical, slack, clocks) under
  their checks.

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
  report text; a report that it cannot parse leaves every driver at its
  size without an error, and only sign-off's electrical check would then
  show a pin over;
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
  full-load figure is about 5 mW under sign-off's (63.85 against 69.40 mW
  for the chip, `runs/power.rst` section 4); integration budgets
  sign-off's figure, and the ratios of idle and partial load rest on the
  check's own figures;
- the hand-off views timed alone in OpenSTA read -0.07 ns of setup and
  -0.03 ns of hold where sign-off reads +0.049 and +0.050 ns, and the
  timing model carries no delay from `clk` to `sym_clk`
  (`doc/integration.rst` section 11).

## Work towards release 1.1

Release 1.1 rebuilds the clock tree to specification section 8.4 with at
most 10.2 mW of clock power (`make power`, typical, against 12.80 mW in
release 1.0.1). What is in the flow now, and what it gave:

- The tree builder is given `sg13g2_buf_8` and `sg13g2_buf_4` (it took
  `sg13g2_buf_16` for all 2,487 buffers when given no list) and no dummy
  loads; upper buffers on nets over 200 um are sized to `sg13g2_buf_16`;
  every branch below each root gate, the clock pad and the ring, sample and
  divided clocks' muxes is balanced to its latest branch, then each group
  to its clock's latest group (`flow/clock_balance.tcl`,
  `flow/clock_branch.tcl`, `flow/clock_group.tcl`, commit 79c4271 and
  the commit that carries this section).
- `make clock-tree` judges every target of section 8.4 (group skew over
  registers, group means, free registers, divider, core clock insertion,
  `sym_clk_div` port registers at slow; clock-pin slew at typical; buffer
  loads at every corner) and fails on a miss; it fails on release 1.0.1's
  database (seven misses) and on two bad inputs (`make clock-tree-bad`).
- Run r020 (`make signoff` in a clean clone of 79c4271): sign-off passed
  every check but clocks, LVS (26 of 26) and the function and logic checks
  among them; its DRC was still running when the working session ended and is not judged. The project's own checks were run on its
  database separately. It is a development run, not a release:

| Figure | release 1.0.1 (r019) | r020 |
|---|---|---|
| `make power`, full load: standard cells, clock network | 35.08 mW, 12.80 mW | 31.32 mW, 8.77 mW |
| `make power`, idle (clock), one channel of 32 codes | 3.76 mW (2.93), 11.23 mW: 10.7%, 32.0% | 3.22 mW (2.36), 9.75 mW: 10.3%, 31.1% |
| sign-off chip power, clock group | 69.40 mW, 15.99 mW | 64.26 mW, 10.59 mW |
| `clk` group skew over registers, slow | 0.23 to 1.25 ns | 0.09 to 0.81 ns (three groups over 0.5) |
| group means, slow | 2.96 to 3.60 ns | 3.43 to 3.87 ns |
| core clock mean insertion, slow | 3.268 ns | 3.613 ns |
| setup / hold WNS, sign-off | +0.049 / +0.050 ns | +0.015 / +0.036 ns |
| sign-off clocks | pass | fail: port skew in `shift` 1.93 ns (limit 1.2) |
| cell area, wire length | 1,125,510 um2, 5.326 m | 1,087,461 um2, 5.310 m |

  The clock power targets are met (8.77 mW; idle clock 2.36 mW); the
  standard cells fell by 3.76 mW, 0.26 mW less than the clock saving, so
  that target is missed. The tree met every group target at the tree
  stage and missed five once routed: the working-store and BIST trees'
  nets detour round the macro column at 2 to 2.5 times their bounding
  box, which the placement parasitics that the balance read cannot see
  (`runs/r020_tree.rst`). The port-skew failure came from the group
  balance delaying the free-tree root that also feeds the ring clock
  mux's test input; the balance now leaves that input out (trial t21).
- Balancing on a global route instead (`CLOCK_BALANCE_ON = global_route`
  in `flow/cts.mk`, trial t19, routed) meets the group means (0.15 ns)
  and the divider but raises every group to the working-store tree: core
  clock insertion 3.93 ns, which the `shift` mode's output paths cannot
  afford.
- A clock buffer for each clock net's sinks in each macro channel, placed
  at the channel's open end ahead of the tree (`CLOCK_CHANNEL_BUFFERS` in
  `flow/cts.mk`, trials t23 to t25, tree stage and global route), left the
  detours in: on the global route the working-store group's skew rose to
  1.46 ns and the insertion to 3.91 ns (`runs/clock_channels.rst`).
- These three attempts each missed the core clock's insertion, and the
  routed group targets beside the macro column follow from the column's
  channels and the root gates' place, which the release keeps. The
  targets are listed in `signoff/pending` with their best figures
  (`runs/clock_channels.rst`, section 3), and release 1.1 goes on with the
  placement balance.
- r020's worst setup, +0.015 ns against +0.049 ns in release 1.0.1, is
  the `sym_clk` output in `shift` mode (+0.184 ns in release 1.0.1),
  whose paths start at `sym_clk_q` and the core clock's registers, which
  are clocked 0.35 ns later on average with the raised insertion (review
  row TR-2). Its worst hold, +0.036 ns against
  +0.050 ns, is the divider into `slot_shown[0]` at the fast corner, the
  divider arriving 0.58 ns ahead of its goal once routed.
- The standard cells' saving fell 0.26 mW short of the clock's in r020:
  its 2,357 hold buffers draw 0.72 mW against 0.34 mW for release 1.0.1's
  1,530, the hold repair that the routed groups' skew costs.
- r020's tap1 macro clock pin (175 ps at typical) had its leaf buffer on
  the far side of the macro: the tree's copies were placed at the centre
  of their loads, a macro counting at its centre, and the legaliser put
  the copy north of `u_tap1` while its pin faces the channel to the
  south. A copy now counts a macro at its clock pin (commit 1338c21; trial
  t26 at the tree stage: worst clock-pin slew 76 ps at typical, every
  other figure within 0.01 ns).
- Run r021 (`make signoff` in a clean clone of c029995, the flow of r020
  with the group-balance fix of trial t21, started at 10:25) repeated t21
  at the tree stage to the last digit; it was set to the lowest CPU
  priority in the routed ECO's first round, since it still carries the
  tap1 fault, and was in the ECO's second round when the session ended.
- Run r022 (`make signoff` in a clean clone of 1338c21 with an empty build
  folder, started at 13:07) reached GDS in 2 h 18 min with no router
  violation and no overflow. Sign-off's run had failed three checks when
  the session ended, and its later checks and the project's own did not
  finish (`runs/r022_clean_signoff.rst`):

| Check | r022 |
|---|---|
| electrical | `u_ws6` `A_BIST_DIN[61]` and `[63]`: 0.846 ns of slew at slow against 0.595 ns, at every corner and mode |
| slack | setup -0.256 ns in func and mbist, 19 endpoints (a working-store capture register's 347 fF net into the residual unit); `shift` `sym_clk` output -0.002 ns; hold met |
| clocks | port skew in `shift` 1.50 ns against 1.2 ns: `u_collar_tap0` `read_macro`, a scan chain's end, at 5.07 ns against a mean of 3.58 ns, at the far end of the BIST tree (the same in r020 and r021) |
| design, bench, equiv, crossings, placement, antenna, parasitics, corners, coverage, grid, constrained, sdc, exceptions, power, macros, routing, gatesim, ir | pass |

Open for release 1.1: the three sign-off misses of r022 (the routed ECO's
sizing of long nets' drivers, the BIST tree's far branch or a chain end
nearer the port registers' mean), then a new `make signoff`, the release
run (`--release --record`) on its database, the run record and the
release documents; the antenna diodes on the clock trunk (10 loads in
r020, review row TR-9), after one attempt.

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
