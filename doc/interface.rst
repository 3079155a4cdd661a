.. ==========================================================================
.. interface.rst  Leola-MUD ports, registers and port behaviour
.. ==========================================================================

===============================
Leola-MUD interface
===============================

1 Ports
=======

The chip has 50 signal pads and 16 supply pads. The signal ports are listed
below by pad side. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - Port
     - Dir
     - Width
     - Side
     - Function
   * - ``smp_clk``
     - in
     - 1
     - west
     - sample clock, 40.96 MHz, forwarded by the front end
   * - ``smp_data``
     - in
     - 16
     - west
     - chip, I in 15:8 and Q in 7:0; scan inputs 3:0 in test mode
   * - ``smp_ch``
     - in
     - 2
     - west
     - channel of the chip
   * - ``smp_valid``
     - in
     - 1
     - west
     - a chip is transferred on this ``smp_clk`` edge
   * - ``smp_frame``
     - in
     - 1
     - west
     - the chip is chip 0 of an interval
   * - ``sym_clk``
     - out
     - 1
     - east
     - forwarded symbol clock, 66.5 MHz
   * - ``sym_data``
     - out
     - 16
     - east
     - soft symbol, I in 15:8 and Q in 7:0; scan outputs 3:0 in test mode
   * - ``sym_ch``
     - out
     - 2
     - east
     - channel of the symbol
   * - ``sym_valid``
     - out
     - 1
     - east
     - a symbol is transferred on this ``sym_clk`` rising edge
   * - ``sym_first``
     - out
     - 1
     - east
     - first symbol sent for this channel and interval
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - chip reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - south
     - register ring clock, 10 MHz
   * - ``ring_frame``
     - in
     - 1
     - south
     - ring frame
   * - ``ring_din``
     - in
     - 1
     - south
     - ring data from the host
   * - ``ring_dout``
     - out
     - 1
     - south
     - ring data to the host
   * - ``test_mode``
     - in
     - 1
     - south
     - scan mode, 0 in normal operation
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in normal operation

The supply pads are one VDD and one VSS on the west; one VDD, one VSS, one
IOVDD and one IOVSS on the east and on the south; two VDD, two VSS, one IOVDD
and one IOVSS on the north.

2 Sample bus
============

A chip is transferred on each rising edge of ``smp_clk`` where ``smp_valid``
is 1. Each channel sends its 128 chips in order, chip 0 with ``smp_frame``
at 1, and the chips of the four channels may interleave in any order. The
rate is at most one chip a cycle in total, and at most one chip of a
channel in 8 ``smp_clk`` cycles (5.12 Mchip/s).

A channel's interval is accepted at its chip 0 if the channel is enabled and
a frame-buffer slot of that channel is free. The interval is complete at its
128th chip. The cases that break this pattern are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - chip 0 of a disabled channel
     - the interval is ignored, with no error
   * - chip 0 with no free slot
     - the interval is dropped and its chips ignored until the next chip 0;
       ``ERRORS.overflow`` of the channel is set
   * - chip 0 after a reset, before the core has released a slot of that
       channel (section 5.3)
     - the interval is ignored, with no error
   * - chip 0 before the 128th chip of the previous interval
     - the partial interval is dropped and the new one starts in its slot;
       ``ERRORS.short`` is set
   * - chip 0 of a disabled channel before the 128th chip of the previous
       interval
     - the partial interval is dropped and ``ERRORS.short`` is set; the new
       interval is ignored
   * - a chip after the 128th with no chip 0
     - the chip is ignored; ``ERRORS.long`` is set
   * - chips before the first chip 0 after a reset
     - ignored, with no error
   * - ``smp_valid`` while the sample domain is in reset or BIST runs
     - ignored, with no error

The chips of an ignored or dropped interval set neither ``short`` nor
``long``.

3 Soft-symbol bus
=================

The output unit sends one symbol on each rising edge of ``sym_clk`` at which
``sym_valid`` is 1. The symbols of one interval of one channel are sent
together, in code order, for the active codes only. ``sym_first`` marks the
first symbol sent for each channel and interval, which is that of its lowest
active code. Intervals are sent in the order in which the core finishes
them. The bus changes only just after a launch edge, the rising edge of
``clk`` that is one and a half periods ahead of a rising edge of ``sym_clk``
(one ``clk`` edge in two), and a reset of the core domain clears it at the
next launch edge (section 5.3).

4 Register ring
===============

4.1 Frames
----------

The host drives ``ring_frame`` and ``ring_din``, and the chip drives
``ring_dout``; all three change after the rising edge of ``ring_clk`` and are
sampled on the next rising edge. A frame is the 40 bits sampled while
``ring_frame`` is 1, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Frame bits
     - Content
   * - 0
     - 1 for a write, 0 for a read
   * - 1 - 7
     - register address, most significant bit first
   * - 8 - 39
     - data, bit 31 first: from the host in a write, on ``ring_dout`` in a
       read

A write takes effect after bit 39. A read returns the register as it was at
the sampling of bit 7. ``ring_dout`` is 0 outside the data bits of a read,
except that a read frame which ends early leaves one more data bit on
``ring_dout`` in the next cycle. A frame that ends before bit 39 is ignored,
and bits after bit 39 are ignored until ``ring_frame`` falls. A frame may
start on the first rising edge of ``ring_clk`` after ``rst_n`` rises.

4.2 Registers
-------------

The registers are listed below. Unused bits read 0, and writes to read-only
registers and unused addresses are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C4D5544
   * - 0x01
     - ``CTRL``
     - RW
     - 0 ``core_reset``; 1 ``smp_reset``
   * - 0x02
     - ``STATUS``
     - RO
     - 0 ``tap_busy``; 1 ``bist_busy``; 2 ``bist_done``; 3 ``bist_fail``;
       4 core domain in reset; 5 sample domain in reset
   * - 0x03
     - ``ERRORS``
     - W1C
     - 3:0 ``short``; 7:4 ``long``; 11:8 ``overflow``, one bit a channel
   * - 0x04 - 0x07
     - ``CH_CFG0`` - ``CH_CFG3``
     - RW
     - 0 ``enable``; 2:1 ``mod`` (0 QPSK, 1 16-QAM, 2 64-QAM); 14:8
       ``first``; 22:16 ``last``; 26:24 ``scale``, signed, -4 to +3
       (release 1.2)
   * - 0x08 - 0x0A
     - ``TAP_H0`` - ``TAP_H2``
     - RW
     - 9:0 I, 19:10 Q, each a signed tap where 256 is a gain of one
   * - 0x0B
     - ``TAP_CMD``
     - RW
     - 6:0 ``code``; 8:7 ``channel``; a write starts a tap write
   * - 0x0C
     - ``BIST_CTRL``
     - WO, reads 0
     - 0 ``start``; 1 ``stop``
   * - 0x0D
     - ``BIST_RESULT``
     - RO
     - 11:0 failing macros: fb0, fb1, ws0 to ws7, tap0, tap1 from bit 0

The active codes of a channel are ``first`` to ``last``; with ``first``
above ``last`` no code is active. ``scale`` sets the rounding of the
channel's soft symbols (specification, section 2.3) and reads back as
written. Its reset value 0 gives release 1.1's symbols exactly. Release 1.2
adds ``scale``, and in release 1.1 bits 26:24 are unused and read 0.
Every register resets to zero with ``rst_n``. ``core_reset``,
``smp_reset`` and BIST leave ``CTRL``, ``ERRORS``, ``CH_CFG0`` to
``CH_CFG3``, ``TAP_H0`` to ``TAP_H2`` and ``TAP_CMD`` as they are.

4.3 Error flags
---------------

Each ``ERRORS`` bit records that at least one error of its kind occurred on
its channel since the bit was last cleared. An error is counted at the
``smp_clk`` edge that samples the offending chip. Errors of one bit that
follow each other closely are merged, but none is lost: the sample unit
holds an error until the ring side has taken it, and an error that comes
while an earlier one of the same bit is still crossing is held and sent
after it. The timing is listed below, in ``ring_clk`` cycles of 100 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Bit set at the latest
   * - error with no earlier error of that bit in the last 10 ``ring_clk``
       cycles
     - 5 ``ring_clk`` cycles after the ``smp_clk`` edge that samples the
       chip
   * - error while an earlier one of that bit is still crossing
     - 10 ``ring_clk`` cycles after the ``smp_clk`` edge that samples the
       chip

The bit is set at a ``ring_clk`` edge, and a read returns it set when that
edge comes before the edge that samples bit 7 of the read frame. With every
synchroniser taking two edges, as in simulation, the two delays are at most
4 and 7 ``ring_clk`` cycles.

A write of 1 to an ``ERRORS`` bit clears it at the edge that samples bit 39
of the frame, so a read frame that starts after that edge reads 0 unless a
new error has set the bit since. An error that sets the bit at that same
edge leaves it set. An error that is still crossing when the clear takes
effect sets the bit again when it arrives, within the delays above. A
write of 0 leaves a bit as it is. ``core_reset``, ``smp_reset`` and BIST
neither set nor clear an error, and an error still crossing at such a reset
is kept; only ``rst_n`` clears the errors, including those still crossing.

5 Requests that meet
====================

5.1 Configuration
-----------------

A write to ``CH_CFGn`` reaches the core within 16 ``ring_clk`` cycles of the
end of its frame. The enable is sampled at each chip 0, and the modulation,
code range and scale are captured for an interval when its chip 0 is
accepted and kept with it until its symbols are sent. A write therefore
applies from the first interval whose chip 0 follows it, and an interval in
flight keeps its settings, its scale included. Where the chip 0 comes within
16 core cycles of the write reaching the core, the order is free, and the
interval takes all three fields from the same write. Release 1.2 adds the
scale to the captured fields.

5.2 Taps
--------

A write to ``TAP_CMD`` copies ``TAP_H0`` to ``TAP_H2`` and sets
``STATUS.tap_busy``. The core writes the taps once no interval of that
channel lies between the start of its stage-1 decision pass and the end of
its job, and ``tap_busy`` then falls. An interval uses the new taps if its
stage-1 decision pass starts after the write, and the old ones otherwise; no
interval mixes the two. A ``TAP_CMD`` write while ``tap_busy`` is 1 is
ignored, including one whose frame ends in the ``ring_clk`` cycle where
``tap_busy`` falls. ``TAP_H0`` to ``TAP_H2`` may be rewritten while
``tap_busy`` is 1. A tap command reaches the core within 16 ``ring_clk``
cycles of the end of its frame; where a stage-1 decision pass of that
channel starts within that window, the order is free.

5.3 Resets
----------

The effect of each reset alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``rst_n``
     - every domain and register resets, and errors still crossing are
       dropped; the minimum low time is 400 ns
   * - ``core_reset``
     - the job in progress and every ready interval are dropped, the output
       stops with ``sym_valid`` at 0, and the frame-buffer slots of all
       channels are released after the core leaves reset; the sample side
       drops the intervals in progress and starts again at the next chip 0
       that finds a released slot. Ring registers keep their values, the
       core keeps its copy of the configuration, and a pending tap write
       waits and is made after the release
   * - ``smp_reset``
     - the sample side and its slot state are cleared, and intervals in
       progress are dropped; ready intervals that no job has taken are
       dropped, while the job in progress completes and sends its symbols.
       Chips are ignored until the next chip 0 that finds a released slot
   * - ``ring_clk`` stopped
     - no effect on processing

Both sides of each crossing stay consistent through every reset, so no reset
makes a false interval, a false error or a symbol, and no frame-buffer slot
is lost. The ring and the sample bus keep accepting transfers at their ports,
but a chip is taken only while the sample side and the crossing state behind
it are out of reset.

The delays of ``core_reset`` and ``smp_reset`` are counted from the
``ring_clk`` edge that samples bit 39 of the ``CTRL`` write that sets or
clears the bit (edge R), and are listed below. Each upper limit allows one
extra edge for every synchroniser on the path. The figure for simulation is
the one reached when every synchroniser takes exactly two edges.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Event after edge R
     - At the latest
     - In simulation
   * - core domain in reset: no symbol is sent
     - 3rd ``clk`` edge, 23 ns
     - 2nd ``clk`` edge
   * - ``sym_valid`` is 0 (the symbol bus clears at a launch edge)
     - first launch edge after the 3rd ``clk`` edge, at the latest the
       5th, 38 ns
     - first launch edge after the 2nd ``clk`` edge (3rd or 4th)
   * - sample domain in reset: chips are no longer taken
     - 3rd ``smp_clk`` edge, 74 ns
     - 2nd ``smp_clk`` edge
   * - core domain out of reset
     - 3rd ``clk`` edge, 23 ns
     - 2nd ``clk`` edge
   * - sample domain out of reset
     - 3rd ``smp_clk`` edge, 74 ns
     - 2nd ``smp_clk`` edge
   * - a chip 0 of an enabled channel with a free slot is accepted
     - 250 ns
     - 155 ns
   * - ``STATUS`` bit 4 or 5 follows the domain
     - 4th ``ring_clk`` edge
     - 2nd ``ring_clk`` edge

A chip sampled at an edge before the sample domain enters reset is taken as
usual.
After a release, a chip 0 that comes before the core has released a slot of
its channel is ignored without an error, and from the limit above on it is
accepted as in section 2. A ring frame is accepted from the first
``ring_clk`` edge after ``rst_n`` rises.

A sample reset can fall in any cycle of the handshake that hands a finished
interval to the core and later takes its slot back. The handshake has four
steps: the ``smp_clk`` edge that samples the interval's 128th chip, the
done event crossing into ``clk`` (two edges), the launch of a job that
takes the interval (three ``clk`` edges after the event at the earliest),
and the release of the slot at the end of the job, which crosses back into
``smp_clk``. The outcome for each cycle is listed below. S is the
``smp_clk`` edge at which the sample domain enters reset, and C is the
second ``clk`` edge after S (the third at the latest), at which the core's
interval state enters reset.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Reset falls
     - Outcome
   * - at or before the edge that samples the 128th chip (that edge is S
       or later)
     - the interval is dropped: no symbol is sent, and its slot is released
       after the reset
   * - after the 128th chip, with the job that takes the interval launched
       at C or earlier
     - the job completes and sends every symbol of the interval; its slots
       are released at its end, or when the crossing leaves reset if the
       end falls inside the reset
   * - after the 128th chip, with no job launched by C
     - the interval is dropped: no symbol is sent, and its slot is
       released after the reset
   * - while a job runs
     - the job completes and sends its symbols, and its slots come back as
       above; every other slot is released after the reset

An interval is therefore either sent whole or not at all, and after the
release every slot of every channel is free or held by the one job that
survived. A reset of the sample domain may overlap a release of a slot that
was already on its way, which the sample side then drops; the core releases
that slot again when the crossing leaves reset, so no slot is lost. At most
one job survives a sample reset, so at most one interval of each frame
buffer that was ready at the reset is sent after it.

With ``rst_n`` low at any point of the same handshake, every interval and
job is dropped, no symbol is sent after the reset, and every register reads
its reset value after it.

5.4 Memory BIST
---------------

A write of ``BIST_CTRL.start`` holds the core and sample domains in reset,
waits for both to acknowledge, switches every macro to its BIST port and
runs the march test; ``bist_busy`` is 1 throughout. At the end, or at a
write of ``BIST_CTRL.stop``, the macros return to their functional ports and
both domains leave reset as after ``core_reset``. ``bist_done`` and
``bist_fail`` hold the result until the next start. A start while BIST runs
is ignored, a stop while BIST is idle is ignored, and a write with both bits
set is taken as a stop. After a stop ``bist_done`` stays 0, and
``bist_fail`` and ``BIST_RESULT`` keep what the test had found so far. A full
run takes 5,157 ``clk`` cycles. Sample traffic during BIST is ignored, and
``smp_clk`` must run for BIST to start. If ``core_reset`` or ``smp_reset`` is
still set when BIST ends, that domain stays in reset until the bit is
cleared. The march overwrites every macro, so the taps must be written again
after BIST.

The hold of a start reaches the core one ``clk`` edge after a
``core_reset`` would. Counted from the ``ring_clk`` edge that samples bit 39
of the ``BIST_CTRL`` write, ``sym_valid`` is 0 from the first launch edge
after the 3rd ``clk`` edge in simulation (the 4th or 5th), and at the
latest from the first launch edge after the 4th, which is at most the 6th
edge and 46 ns.

``rst_n`` asserted during a march stops it. The BIST access that the
collars have already presented to the macros is made at the next ``clk``
edge, no further access follows, and every macro returns to its functional
port one ``clk`` cycle later, so no macro input changes between clock edges
and the datasheet's free cycle around the port switch is kept. The contents
of every macro are undefined after such a reset, as after any march. After
the release, ``STATUS`` reads 0 (``bist_busy``, ``bist_done`` and
``bist_fail`` at 0), ``BIST_RESULT`` reads 0, and a new start runs a complete
march with its own result. ``clk`` must run while ``rst_n`` is low for the
switch to complete, which the minimum low time of 400 ns (53 ``clk`` cycles)
covers.
