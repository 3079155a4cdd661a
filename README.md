# Leola-MUD

Leola-MUD is a four-channel DOCSIS upstream S-CDMA multi-user detector with
two stages of parallel interference cancellation, built as a full chip in
IHP SG13G2 at 133 MHz. It despreads each 128-chip interval of four channels
with a permuted fast Hadamard transform, cancels the interference between
codes twice, and sends 8-bit I/Q soft symbols on a source-synchronous bus.
The chip has 12 SRAM macros and 66 pads; the design is one flat level,
`leola_mud`.

<img src="runs/r029_route.png" width="320" alt="Routed design of release 1.2 (run r029)">

**Status: release 1.2, signed off (run r029, release run at commit
eb23ea5); release 1.1.1 signed off (run r025, commit 2f15a7e).** Release
1.2 adds a signed soft-symbol scale per channel (`CH_CFGn` bits 26:24) and
mends two faults that release 1.1.1 as released carries: a core reset or
BIST start could clear the symbol bus between its launch edges, and the
BIST bits of `STATUS` could read as a mix of two states. It is an ECO on
release 1.1.1's final database (specification section 14): patches in
`eco/`, the ECO in `flow/scale.mk`, its sign-off in
`signoff/leola_mud_scale.toml`. Run r029 is `make scale` at commit 27d6a2e
on release 1.1.1's database as run r028 rebuilt it, with the restore step
of commit e4ddd85 run on its repair rounds' database. The release run of
the ECO's configuration (`--release`, with the lock) gave SIGNOFF PASS, 31
checks, and every project check passed but `make clock-tree`, whose misses
are listed. `make scale` of commit afb64a8 in a clean clone, which runs
both steps, rebuilt the same DEF, netlist and SDC, and a GDS that differs
only in its time stamps. Release 1.1.1's RTL, testbench and scripts are unchanged and
`make` rebuilds it; its own sign-off and release run gave SIGNOFF PASS, 30
checks. The releases are in `doc/release_notes.rst`.

## Targets and results

The targets of the requirements are listed below against what was
measured on release 1.2 (run r029) and release 1.1.1 (run r025).

| Target | Limit | Release 1.2, r029 | Release 1.1.1, r025 | Source |
|---|---|---|---|---|
| Interval latency, last chip in to last symbol out (workload) | 3,325 cycles | 2,780 cycles | 2,780 cycles | testbench run `workload`, sign-off `goals` |
| Worst latency over channel phase offsets | 3,325 cycles | 3,213 cycles (model unchanged in latency) | 3,213 cycles | model sweep (`make model`) |
| Testbench runs on the RTL and netlists | all pass | 17 of 17 items on the RTL (the ECO's 12 runs and the locked bench's other 11), 24 of 24 gate-level items | 12 of 12, 24 of 24 | sign-off `bench`, `gatesim` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 14 of 20 over the changed modules | 27 of 30 and 14 of 20 | sign-off `mutants`, `make scale-bench` at 05597c7 |
| Line and branch coverage | 90% | 98.9% and 99.1% | 98.9% and 98.7% | sign-off `coverage`, also in CI |
| Symbol bus changes only at launch edges; BIST status of one state | interface specification 5.3 and 5.4, specification 8.3 | monitor passes in every bench run, per-phase core reset and BIST start runs pass; `make bist-status` passes | release 1.1.1's RTL fails both (`reset_core`, `mbist`, `errors`; `make bist-status-bad`) | sign-off `bench`, `make bist-status` |
| Setup, every mode, slow, extracted, 5% OCV, 0.23 ns uncertainty | >= 0 | +0.052 ns (func and mbist), +0.110 ns (shift) | +0.083 ns, +0.135 ns | sign-off `slack` |
| Hold, every mode, slow, typical and fast | >= 0 | +0.125 ns slow, +0.099 ns typical, +0.033 ns fast | +0.161, +0.099, +0.033 ns | sign-off `slack` |
| Slew, capacitance, fanout | Liberty and kit limits | no pin over at any corner | no pin over | sign-off `electrical` |
| Clock-pin slew at typical | 150 ps | no pin over (worst 115 ps) | worst 115 ps | sign-off `clocks`, `make clock-tree` |
| Port registers' clock skew | 0.5 ns for `sym_clk_div`, 1.2 ns for `clk` in shift | `sym_clk_div` port registers 6.365 to 6.461 ns at slow, `clk` in shift within | 6.325 to 6.423 ns, within | sign-off `clocks`, `make clock-tree` |
| Static IR drop | 2% a rail at 1.25 x full load | VDD 7.76 mV (0.65%), VSS 4.86 mV (0.41%) | 0.64%, 0.40% | `make ir-drop` |
| Idle power against full load (standard cells) | at most 15% | 9.2% (3.28 of 35.71 mW) | 9.1% (3.23 of 35.50 mW) | `make power` |
| One channel, 32 codes, against full load | at most 35% | 31.2% (11.14 mW) | 31.1% (11.03 mW) | `make power` |
| Clock network power at full load (release 1.1) | at most 10.2 mW | 10.59 mW, idle 2.40 mW | 10.53 mW, idle 2.37 mW | `make power`, `make clock-power` |
| Macro enables on idle cycles | none | none in the idle window | none | `make idle-macros` |
| Core utilisation | 56% | 56.2% | 55.8% | `make utilisation` |
| Flops behind clock gates, two levels | 90%, a root gate per unit | 94.8%, 87.1% behind a root gate | 95.2%, 88.0% | `make gate-coverage` |
| Scan chains | four, nearly equal | 6,535 flops, 1,668, 1,650, 1,608, 1,608 shift cycles, shift passes | 1,607, 1,608, 1,608, 1,608 | `make scan-shift` |
| Control outputs after reset (Icarus) | none unknown | 104 of 104 known | 104 of 104 | `make reset-x` |
| BIST on the final netlist, stuck bit in one macro of each type | named in BIST_RESULT | fb0 0x001, ws5 0x080, tap1 0x800, clean 0x000 | the same | `make bist-fault` |
| Pad sides | as specified | pass (50 signal, 16 supply) | pass | `make pad-sides` |
| TopMetal2 spacing (TM2.bR) | no marker | 0 markers | 0 | `make tm2-spacing` |
| Signal routing on Metal1 to Metal5 | no signal wire or via above Metal5 | none above (1,128,527 segments) | none above (1,101,059) | `make signal-layers`, sign-off `routing` |
| Router violations, opens, shorts, antennas | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off `routing`, `antenna` |
| LVS | pass | 26 of 26 items | 26 of 26 | sign-off `lvs` |
| DRC (kit deck; extra rules where sign-off runs them) | no marker | 0 markers with the extra rules (`--only drc`), 0 without them (release run) | 0 with the extra rules, 0 without | sign-off `drc` |
| ECO goals | specification 14: at most 1,600 cells added, 1,000 removed, 3,500 nets routed again, no start cell moved | 1,316, 450, 2,981, 0 | | sign-off `goals`, `frozen` |
| Size, standard cells | 32,000 planned, corrected to 53,555 at the first synthesis (r001, buffers aside) | 73,014 (r025's 72,148, plus 1,316 added and less 450 removed by the ECO); without the flow's buffers not counted | 72,148, and 57,173 without the 14,975 buffers, delay cells and inverters that the flow added. Fill, decap, antenna diodes, macros and pads are not counted | OpenROAD query of each database, `doc/spec.rst` section 13 |
| Die area | at most 6,563,692 um2 | 6,523,702 um2 (2,447.0 x 2,666.0 um) | the same | sign-off `goals` |
| Flow's routed timing against sign-off's | 0.1 ns on the worst 20 endpoints | 0.000 ns in all six sessions | 0.000 ns in all six sessions | `make timing-compare` |
| Hand-off views timed alone against sign-off | 10 ps on the worst 20 endpoints | within 0.011 ps in every mode and corner | within 0.013 ps | OpenSTA on the hand-off views |
| Clock insertion and skew by group, slow | specification 8.4: register skew 0.5 ns a group, means within 0.3 ns, core clock mean below 3.27 ns | core clock mean 3.699 ns, group means 3.54 to 3.91 ns, register skew 0.09 to 0.72 ns, six misses at slow | 3.683 ns, six misses | `make clock-tree` |

## Open items and weaknesses

Open:

- The tree targets of specification section 8.4 that three attempts missed (group skew, means' spread, core insertion, divider, two nets over 8 loads) (`signoff/pending`, `runs/clock_channels.rst`).
- Release 1.1's power targets under the counted clock pulses: clock network 10.59 mW in release 1.2 (10.53 mW in release 1.1.1) against at most 10.2 mW, and a standard-cell saving of 5.56 mW against the clock's 5.70 mW in release 1.1.1 (`signoff/pending`, `runs/power.rst` section 6).
- Release 1.2's setup, +0.052 ns, is 31 ps below release 1.1.1's +0.083 ns: its worst path runs from the BIST controller's busy register through a buffer of the core reset's tree that the ECO keeps on its release master and place (`runs/r029_scale_eco.rst` section 5).
- Hold +0.033 ns on a scan shift link at fast in releases 1.1.1 and 1.2, below release 1.0.1's +0.050 ns (`doc/release_notes.rst` section 3.3).

Known weaknesses, not covered:

- Timed with the kit's own cell Liberty (revision 0.1.4) instead of the platform's revision 0.1.3 that the flow and sign-off read, release 1.2's views miss setup at slow by 0.083 ns on 16 endpoints and keep +0.001 ns of hold in shift at fast; release 1.1.1's views miss by 0.080 ns on 13 endpoints in the same way (`doc/integration.rst` section 11.4).
- The two `clk` scan chains that took the ECO's 103 new flops are 60 and 42 shift cycles longer than the other two (`runs/r029_scale_eco.rst` section 7).
- The locked testbench's idle run fails on release 1.2's RTL at its four `CH_CFGn` readbacks, which now return the scale field (review row SC-3); the ECO's bench holds the patched run.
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
