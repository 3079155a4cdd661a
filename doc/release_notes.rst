.. ==========================================================================
.. release_notes.rst  Leola-MUD releases, verdicts and changes
.. ==========================================================================

==========================
Leola-MUD release notes
==========================

1 Release 1.2
=============

Release 1.2 adds a signed soft-symbol scale per channel in ``CH_CFGn`` bits
26:24 (specification sections 2.3 and 14, interface specification
sections 4.2 and 5.1). The scale is 0 at reset, which gives release 1.1's
symbols exactly. It also mends the two faults of release 1.1.1 that
section 2.3 lists: the symbol bus now clears at a launch edge after a core
reset or a BIST start (interface specification sections 3 and 5.3), and a
read of ``STATUS`` or ``BIST_RESULT`` shows the BIST bits of one state of
the controller (specification section 8.3). The change came after
sign-off, so it is an ECO on release 1.1.1's final database: the frozen
design's RTL, testbench, model, vector sets and scripts are unchanged, and
``make`` rebuilds release 1.1.1. The patches are ``eco/rtl.patch``,
``eco/model.patch`` and ``eco/tb.patch``, the vector sets of the change
are in ``tests/cases/scale``, and ``signoff/leola_mud_scale.toml`` is the
ECO's sign-off configuration.

The locked testbench's idle run writes ones into ``CH_CFGn`` bits 26:24
and expects them to read back as zero, which release 1.2 makes the scale
field. That run therefore fails on the ECO's RTL at its four ``CH_CFGn``
readbacks and nowhere else (review row SC-3). The ECO's bench holds the
patched idle run, which expects the field, and its extra bench holds the
locked testbench's other eleven runs.

Release 1.2 is run r029: the ECO built on release 1.1.1's database as
run r028 rebuilt it, with ``make scale`` at commit 27d6a2e and the restore
step of commit e4ddd85 on its repair rounds' database (run record "r029
release 1.2 ECO with the launch-edge symbol reset"). The release run of
the ECO's configuration on that database, at commit eb23ea5 with the lock
beside it, gave SIGNOFF PASS with 31 checks passed, DRC with 0 markers
and LVS 26 of 26. Setup is +0.052 ns at the slow corner, 31 ps below
release 1.1.1's +0.083 ns, on a path through a buffer of the core reset's
tree that keeps its release master and place. Hold is +0.033 ns, as in
release 1.1.1.

2 Release 1.1.1
===============

Release 1.1.1 is release 1.1 handed over as it stands: the same RTL,
constraints, floorplan, clock tree and ECO, with hand-off views that time
as sign-off does and power figures that count every gated clock's pulses
from the simulation. Its database is run r025, ``make signoff`` in a clean
checkout of commit 2f15a7e with an empty build folder, at that one commit
from start to end (GDS in 2 h 01 min). Its DEF, netlist and SDC equal
run r024's, and its GDS equals r024's but for the time stamps. The record
is the run record "r025 release 1.1.1, the hand-off of release 1.1".

2.1 Verdicts
------------

The release has two sign-off runs on the database, both at commit
2f15a7e, listed below.

- The release run (``signoff run signoff/leola_mud.toml --release``, in
  the run's checkout with the lock beside it) gave **SIGNOFF PASS**. It
  passed 30 checks, the lock compared, and frozen, rebuilt, levels and
  faults were not applicable. The figures moved by less than the record's
  2%, so ``runs/signoff.csv`` was not renewed.
- ``make signoff``'s own sign-off run gave SIGNOFF PASS with the same 30
  checks, the kit's extra DRC rules included (no marker). Every project
  check in its chain passed but ``make clock-tree``, whose misses are
  release 1.1's listed tree targets.

2.2 Changes from release 1.1
----------------------------

The changes are listed below.

- The Liberty models are written from their own functional constraints,
  so each corner's model carries ``clk`` to ``sym_clk`` and to every
  symbol-bus output (integration notes, sections 8.1 and 11.1).
- Each mode's hand-off SDC propagates the clocks with on-chip variation,
  and each corner's SPEF carries sign-off's capacitance scale. The views
  timed alone in OpenSTA agree with sign-off within 0.013 ps in every mode
  and corner, where release 1.1's views read up to 4.1 ns off (section
  11.3).
- ``make power`` counts each gated clock's pulses from the dump and reads
  the SRAM outputs' activity. Full-load standard-cell power reads 35.50 mW
  where release 1.1's figure was 30.97 mW, and the chip 64.40 mW against
  sign-off's 63.91 mW. Idle is 9.1% and one channel 31.1% (run record
  "Power of the full-load, idle and partial runs").
- Under the counted pulses release 1.1's clock network draws 10.53 mW at
  full load, against its target of 10.2 mW, which it met under the earlier
  count (8.54 mW). Release 1.0.1 draws 16.23 mW under the counted pulses,
  so the saving is 35.1% (33.3% under the earlier count). The miss stands
  in ``signoff/pending``.
- The 794 Pad.fR markers inside the pad cells were found to be the kit
  cells' own, with the bond pad where the kit places it (run record, section
  5). The I/O supply's load is given in the integration notes, section 3.1.

2.3 Known faults
----------------

Release 1.1.1 as released carries the two faults listed below. Both are
mended in release 1.2 (section 1).

- A core reset or a BIST start can clear the symbol bus just after a
  ``clk`` edge that is not a launch edge, half a period before the
  ``sym_clk`` edge that should take the symbol launched one period before,
  so ``sym_valid`` and the data change inside the receiver's setup window.
  It happens whenever the second ``clk`` edge after the request is not a
  launch edge. The symbol domain's reset synchroniser took the core hold
  straight from ``clk`` registers.
- ``bist_busy``, ``bist_done`` and ``bist_fail`` change on one ``clk`` edge
  and cross into ``ring_clk`` on synchronisers of their own, so a
  ``STATUS`` read in the ring cycle where their first stages resolve
  differently can show ``bist_done`` 1 with ``bist_fail`` 0, or
  ``bist_busy`` and ``bist_done`` both 0. ``BIST_RESULT`` can mix two
  states in the same way.

3 Release 1.1
=============

Release 1.1 is the clock tree of specification section 8.4, with a third
less clock power than release 1.0.1 (8.54 against 12.80 mW at full load).
Its database is run r024, ``make signoff`` in a clean checkout of commit
9866482 with an empty build folder, at that one commit from start to end
(GDS in 1 h 51 min, no router violation, no global-route overflow). The
documents and pending rows of the release are those committed with its
record at commit 54ce955 (run record "r024 release 1.1, the clock tree of
specification 8.4"). The clock tree of run r024 is shown below,
one colour a group.

.. image:: ../runs/r024_clock.png
   :width: 320

3.1 Verdicts
------------

The release has three sign-off runs, listed below.

- The release run (``signoff run signoff/leola_mud.toml -D variant=r024
  --release``, from the project's root with the lock beside it, at commit
  de1102b) gave **SIGNOFF PASS**. It passed 30 checks, and frozen,
  rebuilt, levels and faults were not applicable. A release run does not
  run the kit's extra DRC rules on a design of over 10,000 cells.
- ``make signoff``'s own sign-off run (commit 9866482) gave SIGNOFF FAIL
  with 25 checks passed. Electrical, slack and clocks failed only their
  pending rows of r022's misses ("nothing fails under the pending row ...:
  remove the row"), and record failed cell area and power against release
  1.0.1's figures. DRC with the kit's extra rules passed with no marker.
  Commit b1f9f6b removed the three rows.
- Before the release run, ``signoff run ... --record`` (a run of its own,
  ``--only`` the checks with figures) renewed ``runs/signoff.csv`` at
  commit de1102b. Sign-off refuses to record in a release run, and release
  1.0.1's figures, which power and cell area leave by more than 2%, would
  have failed its record check.

3.2 Release 1.0.1 against release 1.1
-------------------------------------

Power is taken at the typical corner (``make power`` and ``make
clock-power`` on sign-off's typical extraction), and the tree figures at
the slow corner (``make clock-tree`` on sign-off's slow extraction). The
other figures are sign-off's. Both releases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0.1 (r019)
     - Release 1.1 (r024)
   * - standard cells at full load, clock network
     - 35.08 mW, 12.80 mW
     - 30.97 mW, 8.54 mW
   * - idle (its clock), one channel of 32 codes
     - 3.76 mW (2.93), 11.23 mW: 10.7%, 32.0%
     - 3.23 mW (2.37), 9.66 mW: 10.4%, 31.2%
   * - sign-off chip power, its clock group
     - 69.40 mW, 15.99 mW
     - 63.91 mW, 10.36 mW
   * - ``clk`` group register skew
     - 0.23 to 1.25 ns
     - 0.09 to 0.72 ns (BIST 0.721, port block 0.575 over 0.5)
   * - group means (spread)
     - 2.96 to 3.60 ns (0.64)
     - 3.53 to 3.90 ns (0.37)
   * - core clock mean insertion
     - 3.268 ns
     - 3.683 ns
   * - worst clock-pin slew, typical
     - 136 ps
     - 115 ps
   * - setup WNS, all modes, slow
     - +0.049 ns
     - +0.083 ns
   * - hold WNS
     - +0.050 ns
     - +0.033 ns (shift, fast), func and mbist +0.051 ns
   * - placed cells, cell area
     - 71,743, 1,125,510 um2
     - 72,278, 1,085,619 um2
   * - wire length
     - 5.326 m
     - 5.227 m

3.3 Targets of release 1.1
--------------------------

These targets of release 1.1 were met:

- clock network at full load 8.54 mW (at most 10.2), under the count of
  that release (10.53 mW with the gated clocks counted, section 1.2),
- idle 10.4% and one channel 31.2% (at most 15% and 35%), and the idle
  clock 2.37 mW (below 2.93),
- clock-pin slew 115 ps at typical (at most 150),
- free ``clk`` registers within 0.5 ns of the root groups' mean,
- the divided clock's port registers within 0.10 ns by the tree alone,
- setup +0.083 ns (not below +0.049),
- SIGNOFF PASS under the lock.

These targets were missed and stand in ``signoff/pending`` with their best
figures:

- the standard cells fell by 4.11 mW against a clock saving of 4.26 mW, so
  the logic outside the clock network draws 0.16 mW more, and its 2,250
  hold buffers draw 0.61 mW against 0.34 mW for release 1.0.1's 1,530,
- register skew in the BIST (0.721 ns) and port-block (0.575 ns) groups,
- the means' spread (0.368 ns),
- the core clock's insertion (3.683 ns against 3.27),
- the divider's goal (2.503 against 3.097 ns),
- two clock nets over 8 loads by antenna diodes (review row TR-9).

The tree misses follow from the macro column's channels, round which the
clock nets route. Three attempts at them are recorded (run record "Clock
buffers per macro channel (trials t23 to t25)").

The hold of release 1.1, +0.033 ns, is below release 1.0.1's +0.050 ns and
is listed here as a miss. It is a scan shift link at the fast corner
(``u_out/sym_ch_q[0]`` to ``slot_chan[4]``), repaired by the routed ECO to
its margin of 0.05 ns on estimated parasitics and left 0.017 ns short of
that margin by the last route. It passes sign-off.

The project's own checks ran in ``make signoff``'s chain on r024, and every
one passed but two. ``make clock-tree`` fails on the tree targets above,
with six misses at slow and the buffer loads at each corner. ``make
scan-shift`` failed at 9866482 on a fault of the check itself. Its trace
of a falling-edge flop's clock stopped at the two delay cells that the
forwarded clock's balance now puts after its inverter, so it expected
1,608 shift cycles in chain 0 where the netlist shifts 1,607, as release
1.0.1 did. Commit 4f9617d lets the trace pass delay cells. Rerun on r024
at that commit, the check passes (1,607, 1,608, 1,608 and 1,608 cycles,
no mismatch), and it still fails on its bad input.

3.4 Changes from run r022
-------------------------

Run r022 was the first clean run of this tree and failed electrical, slack
and clocks (run record "r022 the release 1.1 candidate, three sign-off
misses"). Three changes followed.

- Tree buffers far off their loads move onto the way from their driver,
  which took the BIST branch to the tap collars off its 850 um detour
  (review row TR-11, BIST skew from 1.42 to 0.72 ns).
- The routed ECO's last round sizes a macro input pin's driver over its
  slew limit and buffers the far loads of slow drivers on failing setup
  paths (review row TR-12).
- The forwarded clock's register is balanced on its own, 0.33 ns short of
  the free registers' delay, for its ``shift``-mode output (review row
  TR-2). It has +0.135 ns there, and the symbol bus's func output setup
  has +0.709 ns.

Run r023 (commit 3712015, the first two fixes) passed electrical and
clocks and missed only that output (-0.043 ns).

3.5 How release 1.1 was reached
-------------------------------

The steps are listed below in short, and the run records hold the rest.

- The tree builder takes ``sg13g2_buf_8`` and ``sg13g2_buf_4`` and no
  dummy loads, upper buffers on long nets become ``sg13g2_buf_16``, and
  every branch and group is balanced to its latest (run record "Clock
  network power and tree trials", trials t10 to t16).
- Run r020 built the tree end to end and missed five routed targets beside
  the macro column (run record "r020 the clock tree of specification 8.4
  built end to end"). Balancing on global routes (t19) and channel buffers
  ahead of the tree (t23 to t25) missed them too (run record "Clock
  buffers per macro channel (trials t23 to t25)"). Those settings stay in
  ``flow/cts.mk``, off.
- A macro load counts at its clock pin (commit 1338c21, review row TR-10),
  and the group balance leaves the ring mux's test input out (t21).

4 Release 1.0.1
===============

Release 1.0.1 is the database of run r019, built by ``make signoff`` in a
clean checkout of commit 5ce948e (run record "r019 release 1.0.1, the
released database judged"), with the documents and hand-off fixes
committed with its record. It is signed off. ``make signoff`` gave
SIGNOFF PASS with every project check passing, and the release run
(``signoff run signoff/leola_mud.toml --release``, from the project's root
with the lock beside it) on the same database gave SIGNOFF PASS. The
release run was made at commit ee648d4, whose configuration also compares
the four scan-muxed ``sym_data`` outputs (review row DR-29). A release run
does not run the kit's extra DRC rules on a design of over 10,000 cells,
and the plain run did, with no marker. ``make signoff`` at 5ce948e still
rebuilds it.

The routing check's top-layer item was closed in this release. The locked
limits no longer set a top layer for ports, since a padded chip's ports
are its bond pads on TopMetal2. Signal routing on Metal1 to Metal5 is the
layer plan's own target, held by the flow's routing layers and by ``make
signal-layers`` on the final DEF, and sign-off's routing check passes.
Equivalence and the RTL comparison now compare ``sym_data[0]`` to
``sym_data[3]`` too (review row DR-29).

``make signoff`` rebuilds the database from a clean checkout and judges it
(about four hours on this machine). ``make handoff`` writes the hand-off
views (sealed and filled GDS, LEF, Liberty at three corners, netlists with
and without supplies, SPEF per corner, SDC per mode, pinout) into
``build/handoff``. The integration notes list them with their commands and
the two limits found when they were read back.

5 Release 1.0
=============

Release 1.0 (commit 30fe52d, run r018) was the same database as release
1.0.1. It was released and not signed off, while the locked limits set a
top layer for ports that a padded chip cannot meet. That limit was
corrected in the lock.

The RTL changed three times after the freeze (commit 032dece). Each change
is listed below with the failing case that is its reason and the test that
covers it (review rows DR-26 to DR-28).

- A reset of one domain alone near a clock edge could leave a job launch
  half taken, since the interval state reset asynchronously. Reset
  requests now pass a synchroniser into each clock, and the run
  ``reset_launch`` sweeps the reset across the launch handshake.
- Two errors of one kind on one channel less than about 125 ns apart could
  cancel in the toggle crossing. Each flag is now a request toggle with an
  acknowledge and a pending bit, and the ``errors`` run sends pairs 1 to 7
  ``smp_clk`` cycles apart.
- A pad reset during a BIST march could cut a macro access between clock
  edges. No register at a macro pin has an asynchronous reset now, and the
  ``mbist`` run resets the chip at seven points of a march.

6 Closed work
=============

The work below is closed as of release 1.1.

- The specification, interface specification and design review (rows
  DR-1 to DR-28, with the surviving mutants explained), and the
  integration notes with the generated pinout.
- The reference model and its checks, the RTL of every unit at full size,
  and the testbench of twelve runs with mutants and coverage in CI.
- The three functional fixes after the freeze (section 3), each with its
  test.
- Constraints for func, shift and mbist, with every crossing listed by
  scheme.
- The flow to a sealed and filled GDS, with the settings of each stage in a
  file of its own (``flow/synth.mk``, ``floorplan.mk``, ``place.mk``,
  ``cts.mk``, ``route.mk``), so that a change reruns only its stage and
  those after.
- The flow's timing made equal to sign-off's. It uses the same Liberty,
  wire RC fitted per layer to sign-off's extraction (``flow/layer_rc.tcl``,
  generated by ``flow/rc_fit.py``), and a routed timing session that
  extracts as sign-off does (run record "r013 Flow timing brought to
  sign-off's timing").
- Synthesis that carries constants across module ports, which removed the
  constant logic behind the 789 slew misses of r011.
- The clock tree of specification section 8.4 in release 1.1. Root gates
  stand at the centre of their sinks with one trunk, small buffers are used
  with ``sg13g2_buf_16`` on long upper nets, tree buffers are moved onto
  the way to their loads, copies are made for fanout and span in rounds
  until none is left over, every branch and group is balanced, and the
  forwarded clock's register and the divider have targets of their own
  (r024: clock network 8.54 mW at full load, no clock pin over 150 ps at
  typical).
- The routed ECO in the chain that ``make signoff`` runs, in three rounds,
  each extracting as sign-off does (run record "Routed ECO on r011"). Two
  rounds repair one mode a session. The third sizes up the drivers of pins
  within 5% of their slew or capacitance limits (a macro's input pins
  among them), buffers the far loads of slow drivers on setup paths that
  still fail, delays the clocks of output registers that arrive early in
  their clock, and repairs the hold that this costs. Setup, hold,
  electrical limits and port skew are met in every mode at every corner in
  r024.
- Scan chains stitched after global placement, ordered by clock-gate group
  (run record "Scan order by placement and clock group").
- The density fill on every layer (run record "Metal fill on the r011
  layout"), and rows that keep the kit's NW.b1 distance from the macros'
  wells as the GDS draws them.
- The project's own checks, each seen to fail on a bad input (the power
  check also on a dump that lacks the decision unit), and the hand-off
  views by ``make handoff``.
