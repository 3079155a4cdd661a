.. ==========================================================================
.. design_review.rst  Faults found in the plan and their cover
.. ==========================================================================

========================
Leola-MUD design review
========================

1 Findings
==========

The plan was worked through concrete cases for area and pin counts, timing
budgets, clock and power plans and the design's own hazards. Each finding
below gives the failing case, its severity, the fix now in the specification
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With a unit's root gate on only during its own passes, the core side
       of the interval-complete crossing stops after stage-2 RES, the next
       interval is never seen and the sequencer deadlocks. The store ports
       serve LOAD, DEC, RES and OUT, and the output queue drains for about
       384 cycles after OUT.
     - high
     - Root gates follow resources: the port block has its own gate, the
       output unit stays on while symbols are queued, crossing receivers and
       the sequencer are ungated (specification section 10).
     - workload and idle runs over several intervals; clock-gate coverage
       script
   * - DR-2
     - An engine pass uses all eight single-port macros, so a second
       channel hides the first one's tail only in the same bank direction;
       each direction change costs about 7 cycles, and two channels
       finishing together leave 256 symbols on the bus.
     - medium
     - Pass start table with explicit gap rules, per-macro request table
       checked by the model, auxiliary ports for decision and symbol words,
       16-symbol output FIFO (specification sections 4 and 5).
     - model request-table check; ``FIGURE interval_cycles`` in the
       workload run
   * - DR-3
     - A radix 8, 8, 2 order packs points with equal bits 6:3 in a word, so
       the second radix-8 pass needs eight words from one bank and takes 8
       cycles against the 7 allowed.
     - medium
     - Order radix 8, 2, 8 with layouts L1 to L4, each pass writing the
       packing that the next reads (specification section 3).
     - model layout check; RTL assertion of the 7-cycle pass latency
   * - DR-4
     - Channels 0 and 1 complete at cycle 0 and channels 2 and 3 at 1,663;
       lockstep pairs finish channel 1 near 4,180 cycles and its stage-2 RES
       reads a slot already being overwritten.
     - high
     - Jobs pair channels on different frame buffers when both are ready,
       wait at most 128 cycles for a partner, and otherwise run a channel
       alone in completion order (specification section 5.3).
     - model schedule sweep over phase offsets; skew run
   * - DR-5
     - A tap write to code 5 landing between stage-1 and stage-2 DEC leaves
       the old taps subtracted and the new ones added back.
     - medium
     - A channel's taps are locked from its DEC1 start to its job's end;
       the ring reports busy meanwhile (interface section 5.2).
     - taps run with writes at several phases of an interval
   * - DR-6
     - Shifting a 0 into a synchroniser output or a 1 into ``core_reset``
       clears a domain mid-shift, so every chain reads back reset values.
     - high
     - With ``test_mode`` at 1 every domain reset is ``rst_n`` from the pad,
       after the synchronisers (specification section 8.2).
     - scan shift simulation through every chain with all-0, all-1 and
       alternating patterns
   * - DR-7
     - A_BIST_EN switches the macro clock; with sample traffic on fb0 about
       two in three BIST starts break the one-cycle rule.
     - high
     - BIST start resets the core and sample domains, waits for both, and
       holds every MEN low for two cycles of each clock around each enable
       change (specification section 9).
     - mbist run started and stopped with traffic; wrapper assertions
   * - DR-8
     - With an interval-complete toggle at 1 on both sides, ``smp_reset``
       clears the sender and the core sees a false completion two cycles
       later.
     - high
     - Both halves of a crossing are reset when either domain is, the
       receiver reloads its last-seen level at release, events in flight
       are dropped (specification section 8.2).
     - reset runs, each reset alone mid-traffic with an access in the first
       cycle after release
   * - DR-9
     - The tap channel is 784 x 100 um while the decision unit needs about
       84,000 um2; a crossbar slice in a store channel needs 728 nets for
       416 tracks.
     - high
     - The decision unit and both crossbars sit in the east column; the
       channels hold port registers, BIST collars and hold buffers only.
     - floorplan check in CI; density and congestion maps of the first
       placed run
   * - DR-10
     - With per-pass gating one channel alone keeps about a third of the
       full-load activity, so one channel with 32 codes costs 43% at an
       idle of 15%.
     - high
     - Second-level gates follow stage valids, inactive codes are skipped,
       idle is held to 10% (specification section 10).
     - power script on the full-load, idle and partial runs
   * - DR-11
     - Scan flops are 63.5 um2 against 49.0, so a core sized from the first
       synthesis moves from 55.6% to at least 57.0% once scan is in.
     - medium
     - The core is derived with every flop at the scan flop's area plus the
       tree and repair allowance (specification section 11.1).
     - CI floorplan check of utilisation on the placed design
   * - DR-12
     - The cell ceiling of 64,000 is twice the planned size.
     - high
     - Not changed: synthesis settings alone move the count by half, and
       area is held by the 56% utilisation target and the die area fixed at
       RTL freeze.
     - size check against the synthesised count
   * - DR-13
     - A QPSK code with main tap jA and symbol 1+j has code value A(-1+j);
       slicing before derotation decides -1+j, and the regenerated chips
       double the code's power instead of removing it. 16- and 64-QAM fail
       on gain alone.
     - high
     - Each decision is taken on ``conj(h0) z`` against thresholds scaled
       by the main-tap power, inside the 9-cycle pipeline (specification
       sections 2.3 and 2.4).
     - model vectors with rotated main taps in every run; mods run
   * - DR-14
     - With codes 32 to 63 active the output pass skips code 0, so a
       ``sym_first`` that marks code 0 never appears and the receiver sees
       no interval boundary.
     - medium
     - ``sym_first`` marks the first symbol sent for each channel and
       interval, its lowest active code (interface section 3).
     - partial run with codes 32 to 63; mods run with code 0 inactive
   * - DR-15
     - A modulation written at cycle 1,000 of an interval that is processed
       from cycle 3,325 can apply to the interval in flight or to the next,
       and the sample unit, sequencer and host may choose differently.
     - medium
     - Modulation and code range are captured at an interval's first chip
       and travel with its slot until its job ends (interface section 5.1).
     - config run with changes mid-interval
   * - DR-16
     - BIST start asserts the core reset, which clears the sequencer and
       with it a BIST gate enable taken from the sequencer, so the BIST
       controller's clock stops before the domains acknowledge.
     - high
     - The BIST root gate is enabled by the BIST controller, which is reset
       by ``rst_n`` only (specification section 10).
     - mbist run over the ring
   * - DR-17
     - With the ring-to-core crossings held in reset during BIST, a BIST
       stop never reaches the controller and ``bist_busy`` reads 0 while
       BIST runs.
     - medium
     - BIST commands and status cross on their own crossings, reset by
       ``rst_n`` only (specification section 8.2).
     - mbist run with a stop during the test and status polled throughout
   * - DR-18
     - A sample reset during a pair job frees the job's slot on the sample
       side; the next chip 0 takes it and about seven chips replace the
       interval before its stage-2 residual pass reads them.
     - medium
     - Every slot counts as held by the core while the sample crossing is
       in reset, and the sequencer afterwards releases only the slots that
       the running job does not hold (specification section 8.2).
     - reset_smp run with a job in progress
   * - DR-19
     - In a pair's stage-2 decision passes the member-1 D1 prefetch takes
       every free cycle of ``u_ws2``, and member 0's D2 words fill the
       write queue to four.
     - medium
     - D1 of both members in ``u_ws0`` and D2 in ``u_ws2``, so that
       member 1's prefetch never meets member 0's writes; the decisions of
       codes 126 and 127 are kept in the unit (specification sections 3.1
       and 4.3).
     - model request table: write queue at most 2 of 2, prefetch slack at
       least one cycle
   * - DR-20
     - h0 = (-512, -512) gives P = 524,288, which is negative as a 20-bit
       signed value and reverses the 16- and 64-QAM thresholds.
     - low
     - P is 20-bit unsigned (specification section 2.3).
     - decision unit test at the extreme tap
   * - DR-21
     - The sequencer and the sample capture side had no root gate, against
       one gate per unit.
     - low
     - Root gates ``u_gate_seq`` and ``u_gate_smpwr``, each enabled by a
       register on the free clock that wakes from ungated inputs. An
       interval event waits in its receiver until the sequencer's clock
       runs, and the capture clock also runs while an interval is still
       arriving (specification section 10).
     - clock-gate coverage check (``checks/gate_coverage``); mbist run,
       which turns every channel off and on again during traffic
   * - DR-22
     - A 64-cycle grid misses offsets one cycle past the pairing window,
       where the worst latency is about 60 cycles higher.
     - low
     - The model refines the sweep around the worst grid points to a
       1-cycle grid (worst 3,213 of 3,325 cycles).
     - model schedule sweep
   * - DR-23
     - Several meeting requests had no stated outcome: an ``ERRORS`` clear
       against a new error, ``TAP_CMD`` as ``tap_busy`` falls, a tap
       command near a decision pass, ``BIST_CTRL`` with both bits, reset
       bits set when BIST ends, BIST with ``smp_clk`` stopped.
     - low
     - Each outcome or free order is stated (interface sections 4.2, 4.3,
       5.2 and 5.4).
     - errors, taps and mbist runs
   * - DR-24
     - The SRAMs block Metal2 to Metal4 over their whole area, so the macro
       column is a wall from the frame buffers to the taps. About 450 nets
       between the south band and the channels, and between channels, must
       go round it, and the 30 um west lane overflowed in the first global
       route (run r003 record).
     - medium
     - The west lane is 100 um wide, kept free of rows, and carries those
       nets beside the sample bus (specification section 11).
     - floorplan check in CI; global-route overflow in the run records
   * - DR-25
     - With the south band below the macro column, every net of the
       sequencer, ring and BIST controller must pass the frame buffers to
       reach the channels and the east column. After the tree, global
       routing overflowed there (20,923 and 32,347 in runs r004 and r005)
       and setup stayed at -0.70 ns.
     - high
     - The macro column stands on the core's south edge and the south band
       lies east of it, below the east column and beside the clock pad
       (specification section 11.2).
     - global-route overflow and tree-stage timing in the run records
   * - DR-26
     - ``smp_reset`` asserted the reset of the sample crossing in both
       domains between clock edges. The sequencer's launch reads the
       interval state combinationally, so a reset close to a ``clk`` edge
       could let one register take a launch that its neighbours missed
       (busy set, slots not held), and sender toggles that reset before
       their receivers could make a false event. ``core_reset`` and BIST
       entry did the same to the sample side's write port and error
       flags, and BIST entry to the ring side of the tap request.
     - high
     - Reset requests pass a two-flop synchroniser into each clock, so a
       one-domain reset asserts just after an edge of that clock. Toggle
       ends are reset by ``rst_n`` alone, the core crossing leaves reset
       after the sample crossing, and the core then releases every slot
       that the surviving job does not hold. A tap request and the core's
       configuration survive a core reset (specification section 8.2,
       interface section 5.3).
     - reset_smp, reset_core and reset_all runs; directed sweep of a
       sample reset across the launch handshake
   * - DR-27
     - Two errors of one kind on one channel less than about 125 ns apart
       toggled the error flag twice before the ring's synchroniser sampled
       it, so both were lost (chip 0 three times in three ``smp_clk``
       cycles leaves ``ERRORS`` at 0).
     - medium
     - Each flag is a request toggle with an acknowledge from the ring, and
       an error that comes before the acknowledge waits in a pending bit.
       The worst delay to the register is 5 ``ring_clk`` cycles, or 10
       behind an earlier error (specification section 8.3, interface
       section 4.3).
     - errors run; directed test of two errors at gaps from one
       ``smp_clk`` cycle up
   * - DR-28
     - ``rst_n`` during a march cleared the BIST collars' enable registers
       asynchronously, so a macro's BIST enable and memory enable fell
       between clock edges, an access could be cut, and the port switch
       lost the datasheet's free cycle. The functional enable registers
       of every macro had the same asynchronous reset for the other
       resets.
     - medium
     - No register at a macro pin has an asynchronous reset. Each loads its
       idle value on the next edge of its clock, whose root gate is open in
       reset, and a collar keeps its BIST enable one cycle after its last
       access. The contents are undefined after a march, and ``STATUS``
       and ``BIST_RESULT`` read 0 after the reset (specification section
       9, interface section 5.4).
     - mbist run; directed test of ``rst_n`` during a march followed by a
       full march
   * - DR-29
     - Equivalence and the RTL comparison left ``sym_data[0]`` to
       ``sym_data[3]`` out, since the sign-off configuration listed them
       as rewired by scan. A fault on the functional path through the scan
       output muxes would then rest on the bench alone.
     - low
     - The muxes stand in the RTL with their scan input tied low, and the
       functional mode holds ``test_mode`` and ``scan_en`` low, so the four
       outputs are compared like the others. Only the chains' own path is
       left to the scan shift simulation.
     - sign-off ``equiv`` and ``rtl``; ``make scan-shift``
   * - DR-30
     - The decision lanes' ``power_s6`` registers (the main tap's squared
       magnitude, 20 bits, summed from a folded squarer) are not proved
       equal between the RTL and the synthesized netlist. Synthesis
       rebuilds the adder tree in another shape, and the RTL comparison
       leaves 26 points to random cycles. No vector set drives a main tap
       above 300, so ``power_s6[19:17]`` never leaves 0 in any run.
     - low
     - None in this release, since the vector sets are frozen with the
       testbench. Equivalence proves the synthesized netlist against the
       final one, so the open step is synthesis alone. Listed as a
       weakness.
     - bench on the RTL and the final netlist (every symbol compared);
       sign-off ``rtl`` random cycles
   * - DR-31
     - The working-store byte masks have no reset, and the RTL comparison
       reads the upper mask bits of the four odd macros as unknown in its
       random cycles, since synthesis merges them with the lower bits
       (those macros are written only with whole words). A write with an
       unknown mask would corrupt a word.
     - none found
     - The mask register loads on the same port-clock edge as the write
       enable, from sources that are known after reset (all ones, the
       residual unit's write bits, the decision unit's reset mask), and in
       BIST the macros take the mask from their BIST pins, tied to ones.
       No write can meet an unknown mask.
     - sign-off ``equiv`` (synthesized against final netlist); four-state
       simulations of a reset and a full march, and of the port block
       over 200,000 random cycles with mid-traffic resets, showed no write
       with an unknown mask (not part of the checks)
   * - DR-32
     - Sign-off's IR check and ``make ir-drop`` leave the pads' own
       current out, and nothing checks the IOVDD and IOVSS rails.
     - low
     - The pads draw their output drive from IOVDD. Their share on the
       core VDD is under 0.3 mW by the pad Liberty's tables, which would
       move the 8.03 mV of the core rail by under 0.1 mV. The I/O rails are
       left to integration (integration notes, section 3).
     - ``make ir-drop``; listed as a weakness

Clock tree plan
===============

The tree plan (specification section 8.4.1) was reviewed in the same way,
against the requirements and the tree trials' record, before it was built;
TR-1 to TR-7 are that review's findings. TR-8 to TR-10 were found on run
r020, the first build of the plan from start to end, and TR-11 and TR-12
on run r022, the first clean run of it through sign-off. The last column names
the run that covers each; release 1.1 (run r024) is the routed release
run.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - Raising the macros' clock pins to the latest branch takes away
       their lead of 0.4 to 0.8 ns, which covers part of their inputs'
       hold of about 1 ns at the slow corner. In the trial the tap macros
       would rise by 0.85 ns, so ``u_tap0`` ``A_DIN[35]`` (+0.056 ns at
       fast), ``u_ws2`` ``A_DIN[1]`` (+0.054) and the ws3 collar into
       ``A_BIST_DIN[33]`` (+0.052) go negative, with about 2,800 macro
       inputs to buffer in the channels.
     - high
     - Macro clock pins are left out of the branch balance and keep a
       lead set from the macros' hold and read margins.
     - hold at every macro input in every mode at fast and slow on the
       trial tree and routed, with the count of hold buffers
   * - TR-2
     - ``sym_clk_q`` has +0.184 ns of setup into its pad in ``shift``
       mode. Raising the free tree by the trial's 0.39 ns costs about
       0.41 ns with OCV, so the output fails by about 0.23 ns.
     - high
     - ``sym_clk_q`` keeps its latency; func setup of the symbol bus is
       rechecked with it. On r022 it still took the free tree's delay
       cells with the free registers (shift output setup -0.002 ns, the
       symbol bus's func setup +0.665 ns, slow): it is now split off the
       free tree and takes the free registers' mean delay less 0.33 ns
       (``flow/clock_group.tcl``); at the tree stage it stands 0.20 ns
       ahead of r022's place (trial t33), about +0.21 and +0.47 ns by
       r022's figures.
     - shift setup at the ``sym_clk`` port and func setup of the symbol
       bus at the slow corner, trial tree and routed; run r024: +0.135 and
       +0.709 ns
   * - TR-3
     - The plan gave no insertion figure, and balancing to the latest
       branch raises the core clock's mean to 3.8 ns, 0.6 ns over the
       3.27 ns of release 1.0.1. Halving a gate removes a level only when
       the halves hold 64 sinks or fewer.
     - medium
     - The target is stated (below 3.27 ns), and the late branches are
       made faster before early ones are delayed.
     - ``make clock-tree`` core and group means, trial tree and routed
   * - TR-4
     - The trial's balance overshoots: a delay cell's step is 0.58 to
       0.71 ns at the slow corner and is taken above a 0.45 ns deficit,
       and the buffer added at a delayed macro pin after the loop leaves
       it 0.13 to 0.24 ns late.
     - medium
     - A two-sided tolerance of 0.08 ns with the largest measured step
       that does not pass the target; macros out of the balance (TR-1).
     - each branch's distance from its target in the balance log and
       ``make clock-tree``
   * - TR-5
     - Added clock delay is not common to launch and capture, and 5% OCV
       on 0.4 ns at the output group and 0.4 ns at the divider takes
       0.04 ns of the +0.049 ns of ``slot_read[1]`` to ``sym_data_q[3]``.
     - medium
     - OCV on added delay is budgeted; the ``clk`` to ``sym_clk_div``
       paths limit the delay at those two roots, or the output stage is
       first placed at the symbol pads.
     - slow setup with OCV on those paths, trial tree and routed
   * - TR-6
     - The trial's balance treats each of a macro's clock pins as a
       branch of its own, so functional and BIST clocks of one macro end
       at different latencies.
     - low
     - A macro is one branch, delayed once on its shared net (moot while
       macros stay out, TR-1).
     - balance log; mbist setup and hold
   * - TR-7
     - The trials' record claimed no clock pin over 150 ps at the slow
       corner where its table shows 209 ps, and its power breakdown was
       still to be written.
     - low
     - The record gives the slow figure against the typical limit, and
       its breakdown comes from ``make power``'s activity on r019.
     - run record "Clock network power and tree trials"
   * - TR-8
     - The branch and group balance read arrivals on placement
       parasitics, which take a Steiner tree over the macros. The clock
       nets of the working-store and BIST trees route round the macro
       column at 2 to 2.5 times their bounding box, so the tree met every
       group target at the tree stage of run r020 and missed five once
       routed (groups' means over 0.43 ns, working-store and BIST skew
       0.76 and 0.83 ns).
     - high
     - Open after three attempts: balance on a global route of the whole
       design (trial t19: means met, insertion 3.93 ns), channel buffers
       ahead of the tree (trials t23 to t25: working-store skew 1.46 ns on
       a global route), and the placement balance of the release; the
       targets stand in ``signoff/pending`` with their best figures.
     - run records "r020 the clock tree of specification 8.4 built end to
       end" (t19 routed and extracted) and "Clock buffers per macro
       channel" (t25 on a global route)
   * - TR-9
     - The detailed router's antenna repair puts diodes on clock nets; on
       r020 five stand on the core clock's trunk below the pad, which then
       has 10 loads against the kit's fanout limit of 8.
     - medium
     - Open: the tree leaves room on long trunk nets, or their antennas
       are repaired by layer changes rather than diodes. On r022 one
       diode of the global route's antenna repair, which tries layer
       changes first, gave ``clock_split_68`` 9 loads.
     - ``make clock-tree`` buffer loads on the routed database
   * - TR-10
     - The tree's copies are placed at the centre of their loads, and a
       macro load counted at the macro's centre. On r020 the copy that
       drives ``u_tap1``'s clock pins was legalised north of the macro,
       while the pins face the channel to its south, and the net routed
       round the macro: 175 ps of slew at ``A_CLK`` at typical.
     - medium
     - A macro load counts at its clock pin (commit 1338c21).
     - trial t26 at the tree stage (worst clock-pin slew 76 ps at
       typical); ``make clock-tree`` at typical on run r022
   * - TR-11
     - The tree builder places a group's branch buffers at the points of
       its own split of the group's outline. In the BIST group, whose
       collars stand in the column's channels over 1.7 mm, the branch to
       the tap collars ran from y 1,425 um down to ``clkbuf_4_14_0`` at
       1,191 um and back up to its leaves at 2,037 um, round the macros.
       On r022 the tap0 collar's ``read_macro``, a port register in
       ``shift`` mode through the test-mode reset from ``rst_n``, came
       1.50 ns after the port registers' mean at slow (sign-off's limit
       1.2 ns).
     - high
     - A tree buffer far off its loads' box moves onto the way from its
       driver (specification 8.4, ``flow/clock_straighten.tcl``); on
       r019's placement 25 buffers move and the tap branch's five
       buffers stand at the tap channel (trial t29).
     - trial t29 at the tree stage; sign-off's port skew in ``shift`` on
       run r024 (clocks passes; BIST group skew 0.72 ns, r022 1.42 ns)
   * - TR-12
     - The routed ECO's setup sessions size gates in their footprint and
       add no buffers, and its last round's trim skipped a macro's input
       pins with the macro's outputs. On r022 a BIST data net into
       ``u_ws6``, rerouted from 269 to 2,075 um round the column in the
       first round, kept its ``sg13g2_buf_4`` (0.846 ns at the pin against
       0.5952), and a capture register at the strongest size drove a
       347 fF net with 1.11 ns of slew (setup -0.256 ns).
     - high
     - The trim sizes the driver of a macro input pin over its slew limit
       up to three steps, and buffers the far loads of each driver that
       slews by more than 0.4 ns on a setup path still failing
       (``flow/eco_trim.tcl``).
     - the trim session on r022's third-round input (estimated: the
       driver to ``sg13g2_buf_16`` within the limit, 10 buffers, worst
       setup +0.02 ns); sign-off's electrical and slack on run r024
       (pass; the trim sized one driver and added no buffer there)

Release 1.2 soft-symbol scale
=============================

The release 1.2 change was worked through in the same way, against the
request and the documents of the change: the scale field, its capture and
its path through the sequencer, the output unit's rounding, the model and
the scale cases. A SAT proof showed the rounding unit equal to the
requested formula for every 27-bit value and every scale. The faults found
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC-1
     - The scale cases stream the four channels aligned, so every job of
       the scale run is a pair and channels 2 and 3 are always member 1.
       A single job of channel 2 or 3 reads its scale from snapshot
       entries 4 to 7 as member 0, and no run compares that path at a
       scale other than 0. A sequencer that gives such a job the scale of
       channel 0 or 1 (``read_scale0`` indexed by ``read_entry0[1:0]``)
       passes the scale run. With the channels offset by 0, 901, 1,702 and
       2,503 sample cycles, the same RTL sends ``8080`` for code 66 of
       channel 2 in ``scale_low``, where ``a2a4`` is expected.
     - medium
     - The scale run also replays a case with the channels offset, so
       that channels 2 and 3 run alone as member 0.
     - scale run, skewed phase
   * - SC-2
     - ``make scale-model`` ran the patched model without ``--spec`` and
       ``--cases``, so it looked for both under ``build/eco/source`` and
       three checks failed.
     - low
     - The target passes ``--spec doc/spec.rst --cases tests/cases``.
     - ``make scale-model`` in CI
   * - SC-3
     - The locked idle run writes ``0xFFFFFFFE`` to each ``CH_CFGn`` and
       expects ``0x007F7F06``. On the ECO's RTL it reads ``0x077F7F06``,
       since bits 26:24 now read back as written, and fails these four
       checks and no others. The request asks for the readback and also
       for every run of the locked testbench to pass, so both cannot hold.
     - low
     - None in the RTL, since the readback is requested and the run
       writes scale -1, not 0. The patched idle run expects the new
       field, the locked idle run is left out of the ECO's extra bench,
       and the release notes say so.
     - locked testbench on the ECO's RTL (the other 11 runs); patched
       idle run
   * - SC-4
     - The ECO's configuration allowed 1,500 cells added and 2,000
       removed where specification section 14 estimates at most 1,400
       and 1,000, and its frozen exceptions named only the output unit,
       the ring and decaps.
     - medium
     - The goals take section 14's bounds. The exceptions are the cells
       that the ECO's report lists as removed.
     - sign-off ``goals`` and ``frozen`` of the ECO's configuration
   * - SC-5
     - Channel 2 at 64-QAM sends symbols, and ``CTRL`` = 0x1 is written
       while they are on the bus. The 2nd ``clk`` edge after edge R is not
       a launch edge. Just after it ``u_rst_sym``, clocked by
       ``sym_clk_div``, asserts ``sym_rst_n`` from the core hold, a ``clk``
       register, and the bus clears one period after the symbol's launch,
       3.76 ns before ``sym_clk`` rises to take it. The same holds for a
       BIST start. Release 1.1.1 carries the fault.
     - high
     - A ``clk`` register that loads only at launch edges, cleared by
       ``rst_n`` alone and masked in test mode, samples the core hold in
       front of the symbol domain's reset synchroniser, so the bus clears
       at the next launch edge. On ``sym_clk_div`` itself the register took
       the hold in the simulation step that changed it. Interface
       specification section 5.3 gives the edge.
     - ECO bench: a monitor in every run fails when the bus pins change
       other than at a ``clk`` rising edge with ``sym_clk`` high, and the
       runs reset_core and mbist place the 2nd ``clk`` edge after edge R
       on each phase of the divider, for a core reset and a BIST start,
       and check the edge at which ``sym_valid`` falls. Both fail on
       release 1.1.1's RTL, and the edge check fails on a symbol-domain
       register clocked by ``sym_clk_div``
   * - SC-6
     - A march with a failing macro clears ``busy`` and sets ``done`` and
       ``failed`` at one ``clk`` edge. Each bit crosses into ``ring_clk``
       on its own synchroniser, and a ``STATUS`` read in the ring cycle in
       which their first stages resolve differently returns ``bist_done``
       1 with ``bist_fail`` 0, or ``bist_busy`` and ``bist_done`` both 0.
       Release 1.1.1 carries the fault.
     - high
     - The ring keeps a copy of the 15 BIST bits of ``STATUS`` and
       ``BIST_RESULT`` that takes a sample only when it equals the sample
       before it, and reads return the copy.
     - ``make bist-status``: a march with bit 5 of ws5 stuck, each status
       synchroniser resolving one ``ring_clk`` edge late in turn and in a
       random pattern, the read word watched at every edge (passes on the
       ECO's RTL; fails on release 1.1.1's RTL, ``make bist-status-bad``)

Surviving mutants
=================

The mutants check (commit bd0b4f1, 27 of 30 caught over all modules and 14
of 20 in control logic) leaves the survivors below. Each was applied by hand
to a copy of the RTL and run through all twelve bench runs, with monitors
on the signals it touches. None changes an output that the interface
specification defines, so none has a test that could catch it, and the
design is not changed for them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output changes
   * - ``mud_ws_port.v`` line 94, ``~pass_en[i]`` stuck at 1 in
       ``sw_take``
     - Symbol writes go to ws4 and ws6 only during and just after an OUT
       pass, when no pass uses that bank, so a symbol write never waits.
   * - ``mud_dec_words.v`` line 320, ``~write_gnt`` stuck at 1
     - From an all-zero start six runs fail. From the all-ones start of the
       check, the one extra write lands on a word of the decision store
       that is written again before it is read.
   * - ``mud_sync.v`` line 15, ``g_free_sync[7]`` first stage never reset
     - The flop is reset by ``rst_n`` alone, and during the 400 ns reset its
       first stage samples a toggle held at 0.
   * - ``mud_rst_sync.v``, ``u_rst_sym`` held at 1
     - The sym bus registers leave reset one cycle earlier, while the
       output queue is still empty.
   * - ``mud_seq.v`` line 196, ``step`` inverted (``staged_pass``)
     - The only back-to-back steps are DONE then LOAD, and both carry
       pass 0.
   * - ``mud_seq.v`` line 324, ``tap_wr_go | tap_wait`` stuck at 0
       (``tap_skip``)
     - The tap request is already low in the cycle after done. The
       sequencer only rests one cycle earlier, when every channel is
       disabled.
   * - ``mud_seq.v`` line 237, ``staged_load`` inverted (``job_mod``)
     - ``job_mod`` is read only by the slicers during DEC passes, and its
       source changes only after the job's slot is released.
   * - ``mud_seq.v`` line 362, ``residual_count != 0`` stuck at 0;
       ``mud_clkrst.v`` line 293, ``u_gate_smprd`` enable stuck at 1
     - Power only: the clock gates stay open, and the macro enables are
       unchanged.
   * - ``mud_out.v`` line 237, ``region_final`` never reset
     - Read only while its region is allocated, and the command that
       allocates the region clears it.
   * - ``mud_mbist_collar.v`` (tap0 collar), BIST enable dropped with the
       last access at ``rst_n``
     - No port shows it, and the RAM wrappers' checks are off while
       ``rst_n`` is low, so the datasheet's free cycle at a pad reset
       during a march is checked by nothing in simulation. This is a listed
       weakness.
