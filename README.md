# Leola-MUD

Leola-MUD is a four-channel DOCSIS upstream S-CDMA multi-user detector with
two stages of parallel interference cancellation, built as a full chip in
IHP SG13G2 at 133 MHz. It despreads each 128-chip interval of four channels
with a permuted fast Hadamard transform, cancels the interference between
codes twice, and sends 8-bit I/Q soft symbols on a source-synchronous bus.
The chip has 12 SRAM macros and 66 pads; the design is one flat level,
`leola_mud`.

<img src="runs/r014_route.png" width="320" alt="Routed design, run r014">

**Status: not signed off.** The latest run, r014, was built by `make
signoff` from a clean checkout (build folder empty) and judged by the whole
sign-off run and the project's own checks. Its checkout was commit efd7dda,
moved to dc37570 (the new density fill, no other change) before its GDS
step. Function, equivalence, crossings, placement, antennas, the power grid,
IR drop, power and LVS pass; setup, hold, electrical and clock misses remain
on a few hundred endpoints and pins, and stand in `signoff/pending` with
their figures. The routed ECO that is to close them is not yet part of the
chain. Figures below come from r014 unless a row names run r013 (commit
8bebe56, built by `make gds` in a checkout of that commit).

## Targets and results

The targets of the requirements are listed below against what was measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Interval latency, last chip in to last symbol out (workload) | 3,325 cycles | 2,780 cycles | testbench run `workload` |
| Worst latency over channel phase offsets | 3,325 cycles | 3,213 cycles | model sweep (`make model`) |
| Testbench runs on the RTL and netlists | all pass | 12 of 12 on the RTL, 24 of 24 gate-level items | sign-off `bench`, `gatesim`, r014 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 14 of 20 (90%, 70%) | sign-off `mutants`, r014 |
| Line and branch coverage | 90% | 98.9% and 98.7% | sign-off `coverage`, r014, also in CI |
| Core clock, func, slow, extracted, 5% OCV | WNS >= 0 | -0.737 ns, 61 endpoints (r013: -0.737 ns, 3) | sign-off `slack`, r014 (open) |
| Hold, every mode, slow, typical and fast | >= 0 | -0.524 ns slow, -0.529 ns typical, -0.560 ns fast (r013: +0.049, -0.119, -0.200) | sign-off `slack`, r014 (open) |
| Slew, capacitance, fanout | Liberty and kit limits | 1 slew, 3 capacitance, 1 fanout pin over at slow | sign-off `electrical`, r014 (open) |
| Clock-pin slew at typical | 150 ps | 387.0 ps, 9 pins over | sign-off `clocks`, r014 (open) |
| Port registers' clock skew | 1.2 ns in shift | 1.41 ns (the divider register) | sign-off `clocks`, r014 (open) |
| Static IR drop | 2% a rail at 1.25 x full load | VDD 7.25 mV (0.60%), VSS 4.60 mV (0.38%) | `make ir-drop`, r014 |
| Idle power against full load (standard cells) | at most 15% | 11.1% (3.86 of 34.67 mW); the check fails, 94.7% of pins annotated against its 95% floor | `make power`, r014 (open) |
| One channel, 32 codes, against full load | at most 35% | 31.9% (11.07 mW), same annotation miss | `make power`, r014 (open) |
| Macro enables on idle cycles | none | none in the idle window | `make idle-macros`, r014 |
| Core utilisation | 56% | 56.7% after routing | `make utilisation`, r014 |
| Flops behind clock gates, two levels | 90%, a root gate per unit | 95.2%, 88.0% behind a root gate | `make gate-coverage`, r014 |
| Scan chains | four, nearly equal | 1,607, 1,608, 1,608, 1,608 flops, shift passes | `make scan-shift`, r014 |
| Control outputs after reset (Icarus) | none unknown | 104 of 104 known | `make reset-x`, r014 |
| BIST on the final netlist, stuck bit in one macro of each type | named in BIST_RESULT | fb0 0x001, ws5 0x080, tap1 0x800, clean 0x000 | `make bist-fault`, r014 |
| Pad sides | as specified | pass | `make pad-sides`, r014 |
| TopMetal2 spacing (TM2.bR) | no marker | 0 markers | `make tm2-spacing`, r014 |
| Signal wires and vias on Metal1 to Metal5 | none above | none above (1,086,495 segments) | `make signal-layers`, r014 |
| Global-route overflow, router violations, antennas | 0 | 0, 0, 0 | r014, sign-off `routing`, `antenna` |
| 26 of 26 items | pass | 26 of 26 items | sign-off `lvs`, r014 (r013: 26 of 26) |
| DRC (kit deck with the extra rules) | no marker | 1 marker (NW.b1 at the tap stores' top edge; r011: 30) | sign-off `drc`, r014 |
| Die area | at most 6,563,692 um2 | 6,523,702 um2 (2,447.0 x 2,666.0 um) | sign-off `goals`, r014 |
| Flow's routed timing against sign-off's | 0.1 ns on the worst 20 endpoints | 0.000 ns in all six sessions | `make timing-compare`, r013 |
| Clock insertion, core clock, slow | reported by group | mean 3.18 ns, group means 3.04 to 3.45 ns, largest group skew 1.18 ns | `make clock-tree`, r013 |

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
  their sinks, one trunk, clock buffers cloned for fanout and span;
- scan chains stitched after global placement, ordered by clock-gate group
  (`runs/scan_order.rst`);
- the density fill on every layer (`runs/fill.rst`), and rows that keep the
  kit's NW.b1 distance from the macros;
- the project's own checks, each seen to fail on a bad input; hand-off views
  by `make handoff`.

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

Open (each in `signoff/pending` with its figure):

- setup: 61 endpoints at the slow corner, -0.737 ns at worst, from the port
  block's capture registers in a channel to the engine in the east column,
  nets that global routing estimates within about 10% but whose repair at
  global route is undone in part when the changed nets are routed again;
- hold: BIST collar registers into the SRAMs' BIST pins (-0.52 ns at slow,
  where the macros' hold times are longest) and scan inputs at the fast
  corner (697 endpoints); the tree stage repairs them on placement
  estimates, and they reopen on the routed wires;
- typical-corner hold, which the flow does not repair (448 endpoints);
- the own power check: the ratios are within their limits (idle 11.1%,
  partial 31.9%), but only 94.7% of the pins carry simulated activity,
  against the check's floor of 95%, since 11,583 pins of the larger clock
  tree are left out of the activity dump;
- clock-pin slew at typical on BIST collar clock pins (387 ps), the
  divider's port skew in shift mode (1.41 ns against 1.2), and one clock
  buffer with 9 loads;
- the routed ECO (`make eco`): the cause of DRT-1010 is found (the
  extraction rewrites each net's wire, and the router misreads it), and the
  ECO script times with sign-off's parasitics from a session of its own.
  A whole `make eco` on r011's database (`runs/eco.rst`) met hold at every
  corner (+0.049, +0.100 and +0.035 ns at slow, typical and fast) with 0
  router and antenna violations, and moved setup from -3.08 to -2.35 ns;
  it was not run on r013 or r014 and is not yet in the chain that `make
  signoff` runs;
- sign-off's routing check counts the bond pads' port pins on TopMetal2 as
  signal routing (a fault of the check for a padded chip, listed as
  `tool:`); `make signal-layers` stands in.

Known weaknesses, not covered:

- the BIST collars' free cycle at a pad reset during a march is checked by
  no simulation, since the RAM wrappers' checks are off while `rst_n` is low
  and no port shows it (surviving mutant in the tap0 collar);
- the placement estimate reads about 0.42 of the extraction on the longest
  nets, which detour round the macro column; repairs are repeated at global
  route, whose estimate reads 0.94;
- the own netlist simulations start from all-zero flops, give the divider a
  10 ps clock-to-output delay and do not trace the clock network, since
  Verilator stops on it;
- the core ring is strapped to the supply pads on the west and east sides
  only; the north and south core pads reach it through the pad ring's own
  rails, which the IR model counts.

## Release 1.0

Release 1.0 is not cut yet, since the design is not signed off and the
release run (`signoff run signoff/leola_mud.toml --release`) has not been
made. The candidate is the commit that carries this README. It contains the
RTL, testbench, constraints, flow and checks above; `make signoff` rebuilds
its database from a clean checkout (run r014, `runs/r014_clean_signoff.rst`)
and `make handoff` writes the hand-off views (sealed and filled GDS, LEF,
Liberty at three corners, netlists with and without supplies, SPEF per
corner, SDC per mode) into `build/handoff`; `doc/integration.rst` lists
them with their commands. What is open is listed above and in
`signoff/pending`.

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
| `make eco` | the routed ECO on the routed database (not yet in the chain) |
| `make check` | constraint, macro, supply, floorplan and scan checks on the placed design |
| `make signoff` | the flow to GDS, then `signoff run` and the project's own checks |
| `make timing-compare` | the flow's routed timing against sign-off's, worst 20 endpoints a mode and corner |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff` |
| `make pinout` | `doc/pinout.rst` from the final layout |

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
