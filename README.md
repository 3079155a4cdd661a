# Leola-MUD

Leola-MUD is a four-channel DOCSIS upstream S-CDMA multi-user detector with
two stages of parallel interference cancellation, built as a full chip in
IHP SG13G2 at 133 MHz. It despreads each 128-chip interval of four channels
with a permuted fast Hadamard transform, cancels the interference between
codes twice, and sends 8-bit I/Q soft symbols on a source-synchronous bus.
The chip has 12 SRAM macros and 66 pads; the design is one flat level,
`leola_mud`.

<img src="runs/r024_route.png" width="320" alt="Routed design of releases 1.1 and 1.1.1 (runs r024 and r025)">

**Status: release 1.1.1, signed off (run r025, commit 2f15a7e, rebuilt
in run r028 at commit d2c6207 with the same result); release 1.2 in
progress, not signed off.** Run r025 is `make signoff` in a clean checkout
of commit 2f15a7e; its own sign-off run and the release run (`--release`,
with the lock) both gave SIGNOFF PASS, 30 checks, and every project check
passed but `make clock-tree`, whose misses are listed. Run r028 rebuilt
release 1.1.1 with `make gds` in a clean clone and its sign-off run gave
SIGNOFF PASS, 29 checks, with r025's cell area, slack and power. Release
1.2 adds a signed soft-symbol scale per channel (`CH_CFGn` bits 26:24) and
mends two faults of release 1.1.1 (the symbol bus at a core reset, the
BIST status bits), as an ECO on release 1.1.1's database: patches in
`eco/`, the ECO in `flow/scale.mk`, its sign-off in
`signoff/leola_mud_scale.toml` (specification section 14). The targets
table gives r025's figures; the ECO's state is in the section after it.
Release 1.0.1 (run r019, commit 5ce948e) is still buildable. The releases
are in `doc/release_notes.rst`.

## Targets and results

The targets of the requirements are listed below against what was measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Interval latency, last chip in to last symbol out (workload) | 3,325 cycles | 2,780 cycles | testbench run `workload` |
| Worst latency over channel phase offsets | 3,325 cycles | 3,213 cycles | model sweep (`make model`) |
| Testbench runs on the RTL and netlists | all pass | 12 of 12 on the RTL, 24 of 24 gate-level items | sign-off `bench`, `gatesim`, r025 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 14 of 20 (90%, 70%) | sign-off `mutants`, r025 |
| Line and branch coverage | 90% | 98.9% and 98.7% | sign-off `coverage`, r025, also in CI |
| Setup, every mode, slow, extracted, 5% OCV, 0.23 ns uncertainty | >= 0 | +0.083 ns (func and mbist), +0.135 ns (shift) | sign-off `slack`, r025 |
| Hold, every mode, slow, typical and fast | >= 0 | +0.161 ns slow, +0.099 ns typical, +0.033 ns fast | sign-off `slack`, r025 |
| Slew, capacitance, fanout | Liberty and kit limits | no pin over at any corner | sign-off `electrical`, r025 |
| Clock-pin slew at typical | 150 ps | no pin over (worst 115 ps) | sign-off `clocks` and `make clock-tree`, r025 |
| Port registers' clock skew | 0.5 ns for `sym_clk_div`, 1.2 ns for `clk` in shift | `sym_clk_div` registers 6.325 to 6.423 ns at slow, by the tree alone, `clk` in shift within | sign-off `clocks`, `make clock-tree`, r025 |
| Static IR drop | 2% a rail at 1.25 x full load | VDD 7.70 mV (0.64%), VSS 4.85 mV (0.40%) | `make ir-drop`, r025 |
| Idle power against full load (standard cells) | at most 15% | 9.1% (3.23 of 35.50 mW), every dumped pin annotated, gated clocks counted from the dump | `make power`, r025 |
| One channel, 32 codes, against full load | at most 35% | 31.1% (11.03 mW) | `make power`, r025 |
| Clock network power at full load (release 1.1) | at most 10.2 mW | 10.53 mW with the gated clocks counted from the dump (release 1.0.1: 16.23 mW), 8.54 mW under the earlier count (12.80); idle 2.37 mW | `make power`, `make clock-power`, r025 |
| Macro enables on idle cycles | none | none in the idle window | `make idle-macros`, r025 |
| Core utilisation | 56% | 55.8% after routing | `make utilisation`, r025 |
| Flops behind clock gates, two levels | 90%, a root gate per unit | 95.2%, 88.0% behind a root gate | `make gate-coverage`, r025 |
| Scan chains | four, nearly equal | 1,608 flops each, 1,607, 1,608, 1,608, 1,608 shift cycles, shift passes | `make scan-shift`, r025 |
| Control outputs after reset (Icarus) | none unknown | 104 of 104 known | `make reset-x`, r025 |
| BIST on the final netlist, stuck bit in one macro of each type | named in BIST_RESULT | fb0 0x001, ws5 0x080, tap1 0x800, clean 0x000 | `make bist-fault`, r025 |
| Pad sides | as specified | pass (50 signal, 16 supply) | `make pad-sides`, r025 |
| TopMetal2 spacing (TM2.bR) | no marker | 0 markers | `make tm2-spacing`, r025 |
| Signal routing on Metal1 to Metal5 | no signal wire or via above Metal5 | none above (1,101,059 segments) | `make signal-layers`, sign-off `routing`, r025 |
| Router violations, opens, shorts, antennas | 0 | 0, 0, 0, 0 | sign-off `routing`, `antenna`, r025 |
| LVS | pass | 26 of 26 items | sign-off `lvs`, r025 |
| DRC (kit deck with the extra rules) | no marker | 0 markers (`make signoff`), 0 without them (release run) | sign-off `drc`, r025 |
| Size, standard cells | 32,000 planned, corrected to 53,555 at the first synthesis (r001, buffers aside) | 72,148, and 57,173 without the 14,975 buffers, delay cells and inverters that the flow added (repair 9,932, clock tree 2,793, hold 2,250). Fill, decap, antenna diodes, macros and pads are not counted | query of the r025 database against its synthesized netlist, `doc/spec.rst` section 13 |
| Die area | at most 6,563,692 um2 | 6,523,702 um2 (2,447.0 x 2,666.0 um) | sign-off `goals`, r025 |
| Flow's routed timing against sign-off's | 0.1 ns on the worst 20 endpoints | 0.000 ns in all six sessions | `make timing-compare`, r025 |
| Hand-off views timed alone against sign-off | 10 ps on the worst 20 endpoints | within 0.013 ps in every mode and corner | OpenSTA on `make handoff`'s views, r025 |
| Clock insertion and skew by group, slow | specification 8.4: register skew 0.5 ns a group, means within 0.3 ns, core clock mean below 3.27 ns | core clock mean 3.683 ns, group means 3.53 to 3.90 ns, register skew 0.09 to 0.72 ns, six misses at slow | `make clock-tree`, r025 |

## Release 1.2 ECO

The ECO's state is listed below. Run r028 (commit 41880f6, resumed with
the repair-round fix of commit 87917ab) is the first run of the ECO with
its mends; the ECO's scripts were changed after it (`runs/r028_scale_eco.rst`).

| Item | State | Source |
|---|---|---|
| Changed and new registers | 49 changed, 103 new (specification section 14.1) | `flow/eco_registers.py` |
| ECO testbench on the ECO's RTL | sign-off `bench` passes, 17 of 17 items (its 12 runs and the locked bench's other 11 as an extra bench) | `make scale-bench` at commit 87917ab |
| ECO mutants over the changed modules, coverage | 25 of 30 (bar 26) and 14 of 20; 98.9% lines, 99.0% branches | `make scale-bench`, pending row |
| BIST status under synchroniser metastability | passes on the ECO's RTL, fails on release 1.1.1's | `make bist-status`, `make bist-status-bad` |
| Symbol bus changes only at launch edges | monitor in every bench run: 17 of 17 items pass on the ECO's RTL; reset_core, mbist and errors fail on release 1.1.1's RTL; the per-phase reset step is not written | sign-off `bench` (`--only lock,design,bench`) at commit 365e5c3 |
| Run r028 repair rounds | setup open at the slow corner after round 3, on the pad reset's tree into the clock gates' enables | `runs/r028_scale_eco.rst` sections 4 and 5 |
| Sign-off of r028 (partial at the stop) | slack fails (-0.280 ns, func and mbist, the pad reset's tree), electrical (8 ring_clk leaves at 11 sinks) and frozen (45 start cells moved) are open, each with a change in the scripts not yet through a whole run; equiv, gatesim (24 of 24), LVS (26 of 26), bench, coverage, clocks, crossings, routing, power, IR and 10 more pass; DRC not finished | `runs/r028_scale_eco.rst` section 6 |
| Release run, `make scale-handoff`, the ECO's own checks | not run | |

## Open items and weaknesses

Open:

- Release 1.2: an ECO run that closes timing (the plan now takes from the database every net whose logic it already has), its sign-off, own checks, release run and hand-off views; tests for the test-mode mutants (`signoff/pending`).
- The tree targets of specification section 8.4 that three attempts missed (group skew, means' spread, core insertion, divider, two nets over 8 loads) (`signoff/pending`, `runs/clock_channels.rst`).
- Release 1.1's power targets under the counted clock pulses: clock network 10.53 mW against at most 10.2 mW, and a standard-cell saving of 5.56 mW against the clock's 5.70 mW (`signoff/pending`, `runs/power.rst` section 6).
- Hold +0.033 ns on a scan shift link at fast, below release 1.0.1's +0.050 ns (`doc/release_notes.rst` section 3.3).

Known weaknesses, not covered:

- No simulation checks the BIST collars' free cycle at a pad reset during a march, as a surviving tap0 collar mutant shows (`doc/design_review.rst`).
- Placement estimates read 0.42 of the extraction on the longest nets, so repair is repeated at global route (`runs/r013_signoff_timing.rst`).
- The third ECO round reads its pins from report text and passes over a line of another form (`runs/eco.rst` section 10, `flow/eco_trim.tcl`).
- The third round's route can lengthen nets (from 269 to 2,075 um in r022), and only sign-off reads them after it (`runs/r022_clean_signoff.rst`).
- The clock trim measures each delay cell before legalisation, so a moved cell arrives a few ps off (`runs/r018_clean_signoff.rst`).
- The own netlist simulations start from all-zero flops, give the divider a 10 ps clock-to-output delay and trace no clock network (`checks/netsim/netlist_prep.py`).
- The kit's pad cells carry 794 markers of the recommended rule Pad.fR where the bond pad meets the cell, the kit's own with the bond pad where the kit places it; sign-off does not count them (`runs/r025_release.rst` section 5).
- The core ring is strapped to supply pads on the west and east sides only (`runs/ir_drop.rst` section 4).
- The decision lanes' `power_s6` is not proved equal between RTL and netlist, and its top bits never leave 0 (review row DR-30).
- Pad current is left out of both IR-drop checks, and IOVDD and IOVSS are not judged; their load is given, the rails are not (review row DR-32, `doc/integration.rst` section 3.1).
- The Liberty models hold functional-mode arcs only, late delays without derates, and no clock tree path arcs for `clk` (`doc/integration.rst` section 11.1).
- `make power` reads 0.8% above sign-off's chip power on releases 1.0.1 and 1.1, a difference not traced (`runs/power.rst` section 5).

## Tools

The project needs the installed `signoff` command (the sign-off of every
check), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the CI test command: installs what is missing and runs `make ci` |
| `make ci` | model checks, `signoff --only lock,design,bench,mutants,coverage` for both releases, `make bist-status` with its bad input, the flow through placement, the placed checks with a bad input, and `signoff --early` |
| `make model` | the reference model's code-set, layout, request-table, schedule and vector checks |
| `make place`, `cts`, `grt`, `route`, `final`, `gds` | the flow in `build/flow` (never committed), a stage rerun when its inputs change |
| `make eco` | the routed ECO's three rounds, part of `make final` |
| `make eco-source`, `scale`, `scale-bench`, `scale-signoff`, `scale-handoff` | release 1.2: the patched copy in `build/eco/source`, the ECO on release 1.1.1's final database (variant `scale`), its RTL checks as CI runs them, its sign-off with the project's checks, and its hand-off views in `build/handoff/scale` |
| `make bist-status`, `bist-status-bad` | a march with a stuck macro bit and each BIST status synchroniser resolving late, on the ECO's RTL and on release 1.1.1's |
| `make check` | constraint, macro, supply, floorplan and scan checks on the placed design |
| `make signoff` | the flow to GDS, then `signoff run` and the project's own checks, for release 1.1.1 and then the release 1.2 ECO |
| `make timing-compare` | the flow's routed timing against sign-off's, worst 20 endpoints a mode and corner |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff` (`doc/integration.rst` section 11) |
| `make pinout` | `doc/pinout.rst` from the final layout |
| `make power`, `clock-power`, `clock-tree`, `clock-tree-bad` | the own power and clock-tree checks on the final database, the last on its bad inputs |
