# Leola-MUD

Leola-MUD is a four-channel DOCSIS upstream S-CDMA multi-user detector with
two stages of parallel interference cancellation, built as a full chip in
IHP SG13G2 at 133 MHz. It despreads each 128-chip interval of four channels
with a permuted fast Hadamard transform, cancels the interference between
codes twice, and sends 8-bit I/Q soft symbols on a source-synchronous bus.
The chip has 12 SRAM macros and 66 pads; the design is one flat level,
`leola_mud`.

<img src="runs/r006_tree.png" width="320" alt="Design after the clock tree, run r006">

**Status: not signed off.** The RTL is complete and passes its testbench on
the RTL and on the synthesised netlist. The flow runs through the clock tree,
where setup and hold close on placement parasitics, and stops at global
routing: the nets that the engine's port block runs between the working
store's channels cannot cross the macros, and the router overflows there
(27,952 after twenty iterations on run r006). Nothing has been
detailed-routed, no GDS exists, and the sign-off checks of the layout have
not run. Layout figures come from run r006 (the flow of commit 69d6319 on
the RTL of commit 80c90fe) unless a row names another; testbench and mutant
figures from the CI run of commit b38208d.

## Targets and results

The targets of the requirements are listed below against what was measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Interval latency, last chip in to last symbol out (workload) | 3,325 cycles | 2,780 cycles | testbench run `workload` |
| Worst latency over channel phase offsets | 3,325 cycles | 3,213 cycles | model sweep (`make model`) |
| Testbench runs on the RTL | all pass | 11 of 11 | `signoff --only bench` |
| Testbench runs on the synthesised netlist | all pass, 4 starts | 44 of 44 | `signoff --only gatesim`, r005 (final netlist not built) |
| Mutants caught | 26 of 30, 14 of 20 in control | met (survivors listed by the run) | `signoff --only mutants` |
| Line and branch coverage | 90% | 98.9% and 98.7% | `signoff --only coverage`, r005 |
| Cells, synthesised | 96,000 (1.5 x 64,000) | 62,019 | `signoff --only size`, r005 |
| Core clock, func, slow, after the tree (placement parasitics) | WNS >= 0 | +0.04 ns | r006 tree stage |
| Hold, func, fast and slow, after the tree | >= 0 | +0.10 ns | r006 tree stage |
| Register clock latency, mean by root gate | balanced | 3.46 to 4.00 ns | r006 tree stage |
| Core utilisation | 56% | 58.0% after the tree | `make utilisation`, r006 (open) |
| Flops behind clock gates, two levels | 90%, a root gate per unit | 96.1%, 88.4% behind a root gate | `make gate-coverage`, r006 (open: two gates in the sample unit) |
| Pad sides | as specified | pass | `make pad-sides`, r006 |
| Global-route overflow | 0 | 27,952 after 20 iterations | r006 (open; r005 32,347) |
| Routing, DRC, LVS, antennas, IR drop, power ratios, sign-off timing | as specified | not run | open |

## What is closed and what is open

Closed:

- specification, interface specification and design review
  (`doc/spec.rst`, `doc/interface.rst`, `doc/design_review.rst`, DR-1 to
  DR-25);
- the reference model with its layout, request-table and schedule checks,
  and the test vectors in `tests/cases/`;
- the RTL of every unit and the top with its pads, at full size, with the
  root gates of every unit that the specification lists, and assertions
  that wait for reset;
- the top-level testbench, whose eleven runs pass on the RTL and on the
  synthesised netlist, and whose mutant score meets both bars;
- constraints for the modes func, shift and mbist;
- the flow through the clock tree: floorplan with a 100 um west lane and
  the macro column on the south edge, pad ring, macro pairs, power grid,
  scan chains, placement, root gates beside the clock pad, tree balance,
  and hold repair in every mode, closing setup and hold on placement
  parasitics;
- seal ring, density fill and hand-off views as make targets
  (`flow/gds_finish.py`, `flow/handoff.mk`), tried on a placed database only;
- the project's own layout checks (`checks/layout.mk`), each with a bad
  input that it fails on.

Open:

- global routing after the tree overflows over the working store, where
  the port block's shared logic and auxiliary muxes drive port registers
  in other channels across the macros (`runs/r006_south_band.rst`); the
  next step holds that logic in the east column. Detailed routing, GDS and
  every sign-off check of the layout wait for it;
- core utilisation of 58.0% after the tree against 56%, since the repair
  allowance of the floorplan is too small;
- two second-level gates of the sample unit without a root gate above
  them (the sample bus register and the event receivers on the free
  sample clock);
- the project's own netlist simulations (`checks/sim.mk`, each with a bad
  input that it fails on) have not run on a final netlist. On the netlist
  after the tree of run r004 (RTL of commit dfd3695) they gave: scan shift
  through 4 chains of 1,598, 1,598, 1,597 and 1,598 flops with all-zero,
  all-one and alternating patterns and no reset falling while shifting;
  no unknown on 104 control outputs and macro enables after reset in
  Icarus; no macro enable high in the idle run's window; activity of the
  full-load, idle and partial runs with 95.1% of pins annotated (the clock
  network is not traced, since Verilator stops on it). The idle check
  judges from the window's start, after a tap command write that enables
  u_tap1 for one cycle; the simulations start from all-zero flops and give
  the divider a 10 ps clock-to-output delay;
- RTL freeze is not declared, and coverage is not yet in CI.

Known weaknesses found by the unit tests and reviews, not yet covered:

- a pad reset during a BIST march cuts an access in flight, which the RAM
  wrappers' assertions report;
- two errors of one kind on one channel less than about 125 ns apart can
  cancel in the error crossing;
- an assertion of the sample crossing reset alone close to a clock edge can
  leave a job launch half taken, since the interval state resets
  asynchronously;
- `flow/config.mk` is an input of every stage, so any change to it reruns
  the flow from synthesis.

## Tools

The project needs the installed `signoff` command (the sign-off of every
check), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the CI test command: installs what is missing and runs `make ci` |
| `make ci` | model checks, `signoff --only lock,design,bench,mutants`, the flow through placement, the placed checks and `signoff --early` |
| `make model` | the reference model's code-set, layout, request-table, schedule and vector checks |
| `make place`, `cts`, `grt`, `route`, `final`, `gds` | the flow in `build/flow`, each stage rerun when its inputs' content changes |
| `make check` | constraint, macro, supply, floorplan and scan checks on the placed design |
| `make signoff` | the flow to GDS, then `signoff run` and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff` |

`build/` is a work folder and is never committed; it may be a link to a
cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the reference model and its checks |
| `tests/cases/` | vectors generated by the model |
| `constraints/` | SDC by mode |
| `flow/` | flow configuration and hooks |
| `checks/` | the project's own checks of the layout and netlist |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and their records |
