# Leola-MUD

Leola-MUD is a four-channel DOCSIS upstream S-CDMA multi-user detector with
two stages of parallel interference cancellation, built as a full chip in
IHP SG13G2 at 133 MHz. It despreads each 128-chip interval of four channels
with a permuted fast Hadamard transform, cancels the interference between
codes twice, and sends 8-bit I/Q soft symbols on a source-synchronous bus.
The chip has 12 SRAM macros and 66 pads; the design is one flat level,
`leola_mud`.

<img src="runs/r011_route.png" width="320" alt="Routed design, run r011">

**Status: not signed off.** The full design has been routed, streamed with
its seal ring and density fill, and judged by a whole sign-off run in the
three modes at the slow, typical and fast corners (run r009). Placement,
antennas, the power grid, IR drop, power, crossings, equivalence, the
gate-level and RTL comparisons and the testbench pass; setup, hold, slew,
clock slew and DRC do not, and the misses stand in `signoff/pending` with
their figures. On r009, DRC and LVS failed mostly on one cell row left
under a frame buffer, whose Metal1 rails touched the macro's Metal1. Run
r011 (the flow of commit 8a1fd0e, built from synthesis to GDS by `make
gds`) cuts the rows round the macros: its LVS passes and its DRC is down
from 1,704 markers to 30, on a run of the deck, layout and timing checks
alone. Layout figures come
from run r009 (the flow of commit d19a296 on the RTL of commit 032dece),
and sign-off figures from the whole run on it with the configuration of
commit 53dfaa2, unless a row names another source.

## Targets and results

The targets of the requirements are listed below against what was measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Interval latency, last chip in to last symbol out (workload) | 3,325 cycles | 2,780 cycles | testbench run `workload` |
| Worst latency over channel phase offsets | 3,325 cycles | 3,213 cycles | model sweep (`make model`) |
| Testbench runs on the RTL | all pass | 11 of 11 | sign-off `bench`, r009 run |
| Mutants caught | 26 of 30, 14 of 20 in control | met (survivors listed by the run) | sign-off `mutants` |
| Line and branch coverage | 90% | 98.9% and 98.7% | sign-off `coverage`, also in CI |
| Core clock, func, slow, extracted | WNS >= 0 | -3.36 ns, 394 endpoints | sign-off `slack`, r009 (open) |
| Hold, every mode, slow and fast, extracted | >= 0 | -0.87 ns slow, -0.26 ns fast | sign-off `slack`, r009 (open) |
| Slew, capacitance, fanout | Liberty limits | 751 slew, 81 capacitance pins over (slow) | sign-off `electrical`, r009 (open) |
| Static IR drop | 2% a rail at 1.25 x full load | pass | sign-off `ir`, r009 |
| Idle power against full load (standard cells) | at most 15% | 9.9% (3.36 of 33.93 mW) | `make power`, r009 |
| One channel, 32 codes, against full load | at most 35% | 30.3% (10.26 mW) | `make power`, r009 |
| Macro enables on idle cycles | none | none in the idle window | `make idle-macros`, r009 netlist |
| Core utilisation | 56% | 56.0% after routing | `make utilisation`, r009 |
| Flops behind clock gates, two levels | 90%, a root gate per unit | 95.8%, 88.5% behind a root gate | `make gate-coverage`, r009 |
| Scan chains | four, nearly equal | 1,598, 1,599, 1,598, 1,599 flops, shift passes | `make scan-shift`, r009 netlist |
| Control outputs after reset (Icarus) | none unknown | 104 of 104 known | `make reset-x`, r009 netlist |
| Pad sides | as specified | pass | `make pad-sides`, r009 |
| TopMetal2 spacing (TM2.bR) | no marker | 0 markers | `make tm2-spacing`, r009 GDS |
| Global-route overflow | 0 | 0 | r009 |
| Detailed-route violations, antennas | 0 | 0, 0 | r009, sign-off `routing`, `antenna` |
| Signal wires and vias on Metal1 to Metal5 | none above | none above (1,162,996 segments) | `make signal-layers`, r009 DEF |
| Clock insertion and skew, func | reported | clk 3.47 ns mean, 3.22 ns spread of all sinks at slow | `make clock-tree`, r009 |
| Sign-off checks that pass on r009 | all | lock, design, bench, coverage, size, structure, placement, macros, grid, antenna, parasitics, corners, power, ir, sdc, constrained, exceptions, gatesim (final netlist), rtl; crossings and equiv after their configuration (see below) | whole run and `--only` reruns, r009 |
| Sign-off checks that fail on r009 | none | slack, electrical, clocks, drc, lvs, routing (bond-pad ports, a fault of the check) | `signoff/pending` |
| LVS | pass | pass (27 of 27 items, the pending row aside) | sign-off `lvs`, r011 |
| DRC (kit deck with the extra rules) | no marker | 30 markers (r009: 1,704) | sign-off `drc`, r011 (open) |
| Setup and hold, func, extracted | >= 0 | -3.08 ns setup, -0.73 ns hold slow, -0.29 ns fast | sign-off `slack`, r011 (open) |

## What is closed and what is open

Closed:

- specification, interface specification and design review
  (`doc/spec.rst`, `doc/interface.rst`, `doc/design_review.rst`, DR-1 to
  DR-25);
- the reference model with its layout, request-table and schedule checks,
  and the test vectors in `tests/cases/`;
- the RTL of every unit and the top with its pads, at full size, with a
  root gate ahead of every unit's tree and second-level gates below them;
- the top-level testbench, whose eleven runs pass on the RTL, with mutants
  and coverage in CI;
- constraints for the modes func, shift and mbist, with every crossing
  listed by scheme for sign-off;
- the flow to a sealed and filled GDS: floorplan with a 100 um west lane,
  the macro column on the south edge with 140 um channels, pad ring,
  power grid, four scan chains, placement steered by regions that are
  released before legalisation, repair buffers kept to their channels,
  root gates beside the clock pad with a balanced tree, hold repair in
  every mode, setup repair at global route, decaps before routing and a
  clean detailed route;
- the project's own checks of the layout and the netlist
  (`checks/layout.mk`, `checks/sim.mk`), each seen to fail on a bad input,
  all passing on r009.

RTL freeze: declared at commit 032dece, whose RTL the runs r007 to r009 were built
from. On the final netlist of r009 the testbench passes from random starts
(gatesim), the netlist matches the RTL (rtl) and the synthesised netlist
(equiv), every crossing has its scheme, and the own scan, reset and idle
simulations pass, so none of the misses calls for an RTL change. From here
on an RTL change needs a reason from a report, a review or a failing test,
recorded below. The die is 2,462.0 x 2,666.0 um (6,563,692 um2) and the
core 1,741.9 x 1,939.1 um (3,377,827 um2), at 56.0% utilisation after
routing (specification section 11.1).

The whole sign-off run on r009 (verdict SIGNOFF FAIL) failed crossings,
for want of `[[crossing]]` entries, and the comparisons with the
synthesised netlist and the RTL, for want of the `[[inserted]]` scan. With
both written (commit 53dfaa2), each passed when run again alone on the same
layout (crossings 8 of 8, equiv 6 of 6, rtl 7 of 7 items, with 26 of 22,528
compare points resting on random cycles). `runs/signoff.csv` holds the figures of
a recording run of the quicker checks; the DRC, LVS, IR, gate-level,
mutant and RTL figures are those of the whole run and are not in it.

Open:

- setup, hold, slew and capacitance at sign-off (`signoff/pending`). Most
  slew misses are on logic of the working-store port block whose output is
  constant: the units that drive its auxiliary ports tie some of their bits
  (tie cells in the output and decision units), and synthesis that keeps
  the units' hierarchy does not carry those constants into the port block.
  The timer propagates them and finds no path through such a net, so the
  resizer passes it over (a nor3_2 into 71 loads, 8.4 ns slew), while
  sign-off judges its slew. Long east-column nets also carry more coupling
  than the flow's estimates (`runs/r009_routed.rst`). The next run carries
  the constants across the hierarchy in synthesis and repairs design rules
  with a slew margin;
- the routed ECO (`make eco`, `flow/eco.tcl`) repairs timing in the
  database, but this build's detailed router stops on its own wires at the
  macro pins (DRT-1010), so it is not part of the chain;
- clock slew at the typical corner on 32 clock pins of the BIST collars,
  and the port skew of the symbol clock divider in shift mode;
- DRC: 30 markers on r011 (`runs/r011_rows.rst`): one M2.b, two NW.b1
  (at the tap stores' top edge and beside u_fb0), and 27 from the own
  density fill (filler spacing, and coverage under 25% in the east column's
  800 um windows). The 1,658 M1.b and M1.e markers and the 1,086 LVS faults
  of r009 came from a cell row that the flow's row cutting kept under
  u_fb0; the floorplan now cuts the rows round the macros itself;
- sign-off's routing check counts the bond pads' port pins on TopMetal2 as
  signal routing (a fault of the check for a padded chip, listed as
  `tool:`); `make signal-layers` stands in and finds no routed wire or via
  above Metal5;
- r009's last two stages (fill, final report, GDS and its seal ring and
  fill) were run through the flow's own targets directly rather than
  through `make`, since a script edit in between would have rerun global
  routing; `make signoff` has not yet been run from a clean checkout.

Known weaknesses found by the unit tests and reviews, not yet covered:

- a pad reset during a BIST march cuts an access in flight, which the RAM
  wrappers' assertions report;
- two errors of one kind on one channel less than about 125 ns apart can
  cancel in the error crossing;
- an assertion of the sample crossing reset alone close to a clock edge can
  leave a job launch half taken, since the interval state resets
  asynchronously;
- the own netlist simulations start from all-zero flops, give the divider
  a 10 ps clock-to-output delay and do not trace the clock network, since
  Verilator stops on it; the idle check judges from the window's start;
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
| `make ci` | model checks, `signoff --only lock,design,bench,mutants,coverage`, the flow through placement, the placed checks with a bad input, and `signoff --early` |
| `make model` | the reference model's code-set, layout, request-table, schedule and vector checks |
| `make place`, `cts`, `grt`, `route`, `final`, `gds` | the flow in `build/flow`, each stage rerun when its inputs' content changes |
| `make eco` | the routed ECO on the routed database (stops on DRT-1010, see above) |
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
