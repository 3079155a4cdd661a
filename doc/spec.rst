.. ==========================================================================
.. spec.rst  Leola-MUD specification
.. ==========================================================================

==========================
Leola-MUD specification
==========================

1 Design
========

Leola-MUD is a four-channel DOCSIS upstream S-CDMA multi-user detector with
two stages of parallel interference cancellation (PIC), built as a full chip
in IHP SG13G2 at 133 MHz. It takes matched-filtered chips for four channels
on the sample bus, despreads each 128-chip spreading interval with a permuted
128-point fast Hadamard transform (FHT), cancels the interference between
codes twice, and sends 8-bit I/Q soft symbols in code order on a
source-synchronous output bus. Codes per channel, modulation and three
complex taps per code are written by the line-card host over the serial
register ring.

The chip is one level, ``leola_mud``, flat from the pad ring to the leaf
cells. The core module ``mud_core`` sits inside the top and is not hardened
on its own. The planned size is 32,000 standard cells, 12 SRAM macros and 66
pads. Section 13 corrects the cell figure from synthesis.

The port-level behaviour, the register map and the ring protocol are given
in the interface specification. This document gives the processing, the
memory layouts, the schedule and the physical plan.

2 Signal processing
===================

2.1 Code set
------------

Each channel carries 128 codes over 128-chip intervals at 5.12 Mchip/s. The
code set is cyclic. The base sequence ``s[n]`` is the m-sequence of the
primitive polynomial x^7 + x^3 + 1, with

.. code-block:: text

   s[n+7] = s[n+3] xor s[n]          s[0..6] = 1 0 0 1 0 1 1

with ``a`` a root of the polynomial. Code 0 is all ones. Code c (1 to 127)
has chip 0 equal to +1 and chip k (1 to 127) equal to
``(-1)^s[(k-1)-(c-1) mod 127]``. A delay of one chip therefore moves code c
onto code c+1.

The code set maps onto the rows of the 128 x 128 Sylvester Hadamard matrix
``H[r][m] = (-1)^popcount(r & m)``. Code c is row ``rho(c)`` and chip k is
column ``gamma(k)``:

.. code-block:: text

   rho(0)   = 0        rho(c)   = a^(1-c) in the polynomial basis (bit i is the coefficient of x^i)
   gamma(0) = 0        gamma(k) = s[k-1] + 2 s[k] + 4 s[k+1] + ... + 64 s[k+5]

so that ``code_c[k] = H[rho(c)][gamma(k)]``. ``rho`` is the state of a Galois
register that divides by ``a`` once per code, and ``gamma`` is the 7-bit
window of the base sequence, the state of a Fibonacci register stepped once
per chip.

2.2 Channel model and detection
-------------------------------

The despread value of code c is ``Y[c] = sum_k x[k] code_c[k]``. The three
taps of code c (``h0``, ``h1``, ``h2``) spread its symbol into the bins of
codes c, c+1 and c+2 (modulo 128):

.. code-block:: text

   Y[c'] = sum over t = 0..2 of h_t(c'-t) * L(c'-t) / 2 + noise

where ``L`` is the transmitted level and a tap of 256 is a gain of one. The
front end levels each code so that one level step is one chip LSB, which
gives the factor 1/2 above (128 chips times a tap of 1/256). The window
wraps modulo 128. A delay of codes 1 to 125 is exact in this model, while
code 0, which a delay leaves in place, and the wrap from code 127 are
approximations that the detector and the reference model share.

Each interval of each enabled channel is processed as listed below. Passes
are named as in the schedule of section 5.

.. code-block:: text

   LOAD        V = chips in column order                          (frame buffer -> working store)
   FHT         Y = H V                                            (3 passes)
   DEC1        d1 = slice(conj(h0) Y) ; R1 = regen(d1)             (code order, 2 codes a cycle)
   IFHT        r1 = H R1 / 128                                     (3 passes, scaled)
   RES1        e1 = sat8(x - r1)
   FHT         E1 = H e1
   DEC2        z2 = E1 + C0(d1) ; d2 = slice(conj(h0) z2) ; R2 = regen(d2)
   IFHT        r2 = H R2 / 128
   RES2        e2 = sat8(x - r2)
   FHT         E2 = H e2
   OUT         soft = round(conj(h0) (E2 + C0(d2)) / 2^11)

2.3 Numeric formats
-------------------

The formats are listed below. All values are two's complement. A point is a
complex value of 16-bit I and 16-bit Q, with I in bits 15:0 and Q in bits
31:16.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Value
     - Width
     - Rule
   * - chip x
     - 8 + 8
     - sample bus, I in ``smp_data[15:8]``, Q in ``smp_data[7:0]``
   * - LOAD point
     - 16 + 16
     - chip sign-extended, no scaling
   * - FHT pass
     - 16 + 16
     - sums and differences without scaling; chips of at most 128 in
       magnitude cannot overflow 16 bits
   * - IFHT pass
     - 16 + 16
     - radix-8 passes give ``(v + 4) >>> 3``, the radix-2 pass
       ``(v + 1) >>> 1``, each rounded before it is written
   * - tap h0, h1, h2
     - 10 + 10
     - 256 is a gain of one
   * - add-back C0(d)
     - 16 + 16
     - ``(h0 * L) >>> 1`` per component, added to the code value; the sum
       is at most 19,968 in magnitude
   * - derotated w
     - 27 + 27
     - ``wI = h0I z'I + h0Q z'Q``, ``wQ = h0I z'Q - h0Q z'I``
   * - main-tap power P
     - 20, unsigned
     - ``h0I^2 + h0Q^2``, up to 524,288
   * - level L
     - index 3
     - ``L = 2 idx - 7`` (idx 0 to 7 gives -7 to +7)
   * - bin R
     - 16 + 16
     - sum of ``(h_t * L) >>> 1`` over the three codes of the window, at
       most 10,752 in magnitude
   * - residual e
     - 8 + 8 in a point
     - ``x - r`` saturated to -128 .. 127
   * - soft symbol
     - 8 + 8
     - ``(w + 2^(10+s)) >>> (11+s)`` saturated to -128 .. 127, with s the
       channel's scale from -4 to +3 (release 1.2)

A product ``h * L`` is the complex product
``(hI LI - hQ LQ, hI LQ + hQ LI)``. The shift ``>>>`` is arithmetic and
rounds toward minus infinity.

Release 1.2 adds the scale s, the signed field ``scale`` of each channel's
``CH_CFGn`` register (interface specification, section 4.2). The reset
value s = 0 gives release 1.1's symbols exactly. The scale changes only the
rounding of the soft symbols and none of the decisions. A soft symbol is
``P L / 2^(12+s)``, so that adjacent levels, which differ by 2 in L, are
``2 P / 2^(12+s)`` apart. At s = 0 and a main-tap magnitude of 256 a symbol
is 16 L, and adjacent levels are 32 apart. Each step up in s halves the
symbols.

The level spacing and the main-tap magnitudes above which the levels
saturate are listed below for each scale. A level saturates where
``|P L| / 2^(12+s)`` exceeds 127. The largest main-tap magnitude is 724.1,
with both components of h0 at -512, so a level whose limit lies above it
never saturates.

.. list-table::
   :header-rows: 1
   :widths: 12 24 22 21 21

   * - Scale s
     - Soft symbol
     - Level spacing at magnitude 256
     - Levels +-1 saturate above
     - Levels +-7 saturate above
   * - -4
     - ``(w + 64) >>> 7``
     - 512
     - 180.3
     - 68.2
   * - -3
     - ``(w + 128) >>> 8``
     - 256
     - 255.0
     - 96.4
   * - -2
     - ``(w + 256) >>> 9``
     - 128
     - 360.6
     - 136.3
   * - -1
     - ``(w + 512) >>> 10``
     - 64
     - 510.0
     - 192.8
   * - 0
     - ``(w + 1024) >>> 11``
     - 32
     - 721.2
     - 272.6
   * - +1
     - ``(w + 2048) >>> 12``
     - 16
     - never
     - 385.5
   * - +2
     - ``(w + 4096) >>> 13``
     - 8
     - never
     - 545.2
   * - +3
     - ``(w + 8192) >>> 14``
     - 4
     - never
     - never

2.4 Slicing
-----------

Decisions are taken after the main tap's rotation and gain are removed, so
each axis of ``w = conj(h0) z'`` is compared with multiples of the main-tap
power ``P``. The levels and thresholds are listed below for each value of
the modulation field.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Modulation
     - Levels
     - Decision on one axis v
   * - 0, QPSK
     - +-1
     - +1 if v >= 0, else -1
   * - 1, 16-QAM
     - +-1, +-3
     - thresholds at -P, 0, +P
   * - 2, 64-QAM
     - +-1 .. +-7
     - thresholds at -3P, -2P, -P, 0, P, 2P, 3P
   * - 3
     - as 2
     - reserved, treated as 64-QAM

A value equal to a threshold takes the higher level. Codes outside the
channel's active range take no decision and contribute nothing to any bin,
and the output pass sends no symbol for them.

2.5 Regeneration window
-----------------------

The decision pass walks the codes in pairs (2j, 2j+1). The bin of code c'
needs the decisions of c', c'-1 and c'-2, so the pass starts with the pair
(126, 127), which only fills the window, and ends with that pair again:

.. code-block:: text

   cycle   0      1      2     ...   63         64
   codes   126,7  0,1    2,3   ...   124,125    126,127
   bins    -      0,1    2,3   ...   124,125    126,127

A decision pass therefore reads 65 pairs and writes 64. The decisions of
codes 126 and 127 are taken twice from the same inputs and are equal.

3 Working store
===============

3.1 Organisation
----------------

The working store is eight single-port 64 x 64 macros. Bank A is ``u_ws0``,
``u_ws2``, ``u_ws4`` and ``u_ws6`` (bank index 0 to 3), and bank B is
``u_ws1``, ``u_ws3``, ``u_ws5`` and ``u_ws7``. A word holds two points; the
low point is bits 31:0. A 128-point vector takes 16 words in each macro of
one bank.

The address map of every macro is listed below. A job holds at most two
channels, called members 0 and 1.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Address
     - Macros
     - Contents
   * - 0 - 15
     - all
     - vector of member 0
   * - 16 - 31
     - all
     - vector of member 1
   * - 32 - 47 / 48 - 63
     - ``u_ws0``
     - D1, stage-1 decisions of member 0 / member 1
   * - 32 - 47 / 48 - 63
     - ``u_ws2``
     - D2, stage-2 decisions of member 0 / member 1
   * - 32 - 63
     - ``u_ws4`` / ``u_ws6``
     - S, soft symbols of member 0 / member 1
   * - 32 - 63
     - bank B
     - not used

A decision word holds codes 8k to 8k+7 at address 32 + 16 m + k for member
m. Both decision regions lie in bank A, which the output pass leaves free,
and D1 and D2 sit in different macros, so that a stage-2 decision pass
reads D1 and writes D2 without meeting itself. Code 8k+i takes
bits 6i+2:6i for the I index and 6i+5:6i+3 for the Q index. A symbol word
holds four soft symbols in the order sent, symbol n in bits 16n+15:16n with
I in the upper byte.

3.2 Layouts
-----------

A point's position m (7 bits) is its Hadamard index: a column for chips and a
row for code values. Each pass reads and writes whole words, and every
layout is chosen so that no pass touches one macro twice in a cycle. Four
layouts are used. Each gives the bank index of the macro, the half of the
word and the word address within the vector.

.. list-table::
   :header-rows: 1
   :widths: 10 10 26 14 14 26

   * - Layout
     - Bank
     - Bank index
     - Half
     - Address
     - Used for
   * - L1
     - A
     - ``T1[m[6:3]][m[2:1]]``
     - m[0]
     - m[6:3]
     - chips, residuals, bins (FHT and IFHT input)
   * - L2
     - B
     - ``{m2^m4, m1^m3}``
     - m[0]
     - {m6, m5, m4, m3}
     - after the first pass
   * - L3
     - A
     - ``{m0^m6, m3^m5}``
     - m[4]
     - m[3:0]
     - after the second pass
   * - L4
     - B
     - ``T4[m[3:0]][m[5:4]]``
     - m[6]
     - m[3:0]
     - code values, regenerated chips (FHT and IFHT output)

The tables T1 and T4 give, for each group, the bank index of each of the four
values of the two-bit field. They are the first solution, in lexicographic
order of the permutations, of the constraints below, and the model derives
them again in every run.

.. code-block:: text

   group   0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
   T1     0123 0132 1203 0123 0123 0132 0123 0132 1023 0132 2130 0123 2031 3021 0123 0231
   T4     0123 1032 2301 3210 1032 2301 0213 3120 2031 1203 3120 0312 2310 1203 0132 3021

Each four-digit entry lists the bank index for field values 0, 1, 2 and 3.
The constraints are:

- the decision pass reads the code values of codes 2j and 2j+1 (L4) and
  writes their bins (L1) in one cycle, so ``rho(2j)`` and ``rho(2j+1)`` lie in
  different macros or in one word, in both layouts;
- the residual pass of member 0 reads regenerated chips at positions 2w and
  2w+1 (L4) while member 1 reads 2w^2 and 2w^2+1, so each four groups
  4q .. 4q+3 of T4 form a Latin square;
- the loads and residual writes of the two members (L1, positions 2w and
  2w^2) then fall in different macros of one group.

3.3 Transform passes
--------------------

A pass takes 16 cycles and handles eight points a cycle. The points of one
cycle, and the radix of the butterfly, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 20 20

   * - Pass
     - Radix
     - Points of cycle i
     - Reads
     - Writes
   * - 1
     - 8
     - m[6:3] = i, m[2:0] free
     - L1 (bank A)
     - L2 (bank B)
   * - 2
     - 2
     - {m6, m5, m2, m1} = i, m4, m3, m0 free
     - L2 (bank B)
     - L3 (bank A)
   * - 3
     - 8
     - m[3:0] = i, m[6:4] free
     - L3 (bank A)
     - L4 (bank B)

The radix-8 butterfly computes ``y[k] = sum_n x[n] (-1)^popcount(n & k)`` over
the three free bits, and the radix-2 butterfly gives the sum and difference
over m3. The three passes give the natural-order Hadamard transform. The
inverse transform is the same passes with the scaling of section 2.3.

4 Passes and pipelines
======================

4.1 Request cycles
------------------

Units reach the working store through the port block of the transform engine.
A request presented in cycle r is loaded into the port registers beside the
macro at the end of r, the macro is clocked at the end of r+1, and the
capture register beside the macro pins loads the read data at the end of
r+2. The data is available to every unit in cycle r+3. The frame-buffer read
port in the sample unit has the same timing. Two pass requests to one macro
in one request cycle are a design error, which an assertion in the port block
reports.

4.2 Pass timing
---------------

A pass is started by a command from the sequencer in cycle T, and its first
request is in cycle S = T + 1. The requests of each pass are listed below
relative to S.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Pass
     - Reads
     - Writes
     - Latency, read address to write
   * - LOAD, RES
     - S .. S+63: frame buffer, and for RES the regenerated chips (L4)
     - S+4 .. S+67 (L1)
     - 5 cycles
   * - FHT, IFHT
     - S .. S+15 (one group a cycle)
     - S+6 .. S+21
     - 7 cycles
   * - DEC
     - S .. S+64: code values (L4) and taps
     - S+9 .. S+72: bins (L1)
     - 9 cycles
   * - OUT
     - S .. S+64: code values (L4) and taps
     - soft symbols to the output unit
     - 9 cycles

The transform pipeline is: address register, SRAM read, capture, crossbar
in, butterfly levels 1 and 2, level 3, crossbar out into the port registers.
The decision pipeline is: address register, SRAM read, capture, add-back,
derotation products, derotation sums and power, slicing, regeneration
products, bin sums into the port registers. The load and residual pipeline
is: address register, SRAM read, capture, subtract and saturate, write.

In a pair, member 1 runs its LOAD and RES passes beside member 0 and reads
frame-buffer word w^1 in the cycle where member 0 reads word w.

4.3 Auxiliary accesses
----------------------

Decision words and symbol words move through four auxiliary ports of the
port block, each with a request, an address, a macro and a grant. An
auxiliary request is granted in a cycle where no pass requests its macro, in
the order D1 port, D2 port, symbol write, symbol read. The decision unit
keeps a prefetch queue of four decision words, a write queue of two words
and a register that assembles the next word, and the output unit a write
queue of four symbol words. A pass opens with codes 126 and 127, whose
decisions the add-back needs three cycles after the first request, before
any fetched word can arrive, so the decision unit keeps the decisions of
the last pair of each member's previous pass. The prefetch of word 0
starts in the member's first request cycle, when bank A is free in every
schedule, and the word arrives one cycle before the add-back needs it. The model shows that no queue overflows or
runs dry on every schedule of section 5.

5 Schedule
==========

5.1 Jobs
--------

The sequencer runs jobs. A job is one interval of one channel (single), or
one interval of a channel on frame buffer 0 with one of a channel on frame
buffer 1 (pair), whose passes alternate so that the second member's pass
hides the first one's pipeline tail. Member 0 is the channel on frame
buffer 0 in a pair and the only channel in a single.

5.2 Pass start times
--------------------

Consecutive passes that read the bank the other wrote must wait for its last
write. Passes of the two members in one direction follow each other every
16 cycles (65 for decision passes). The first request cycles relative to the
job's start are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pass
     - Pair, member 0
     - Pair, member 1
     - Single
     - Gap rule
   * - LOAD
     - 0
     - 0
     - 0
     -
   * - FHT 1, 2, 3
     - 68, 106, 144
     - 84, 122, 160
     - 68, 90, 112
     - +68 after LOAD or RES, +22 after a pass of the other direction
   * - DEC1
     - 182
     - 247
     - 134
     - +22 after FHT 3
   * - IFHT 1, 2, 3
     - 320, 358, 396
     - 336, 374, 412
     - 207, 229, 251
     - +73 after the last DEC
   * - RES1
     - 434
     - 434
     - 273
     - +22 after IFHT 3
   * - FHT 1, 2, 3
     - 502, 540, 578
     - 518, 556, 594
     - 341, 363, 385
     -
   * - DEC2
     - 616
     - 681
     - 407
     -
   * - IFHT 1, 2, 3
     - 754, 792, 830
     - 770, 808, 846
     - 480, 502, 524
     -
   * - RES2
     - 868
     - 868
     - 546
     -
   * - FHT 1, 2, 3
     - 936, 974, 1012
     - 952, 990, 1028
     - 614, 636, 658
     -
   * - OUT
     - 1050
     - 1115
     - 680
     -
   * - end
     - 1195
     - 1195
     - 760
     - last OUT read + 16

A pair takes 1,195 cycles and a single 760: the next job's first request
may fall in the cycle given as the end. The frame-buffer slot of a member is released to the
sample unit 64 cycles after its RES2 starts. A member's taps are locked from
its DEC1 start to the job's end.

5.3 Choosing a job
------------------

An interval is ready once its last chip is written. When the sequencer is
free it takes the oldest ready interval X. If a ready interval on the other
frame buffer exists, the oldest such is paired with X. Otherwise, if a
channel on the other frame buffer is enabled and has an interval in
progress, the sequencer waits up to PAIR_WINDOW = 128 cycles from X's
completion for it, and then runs X alone.

5.4 Throughput
--------------

With four aligned channels two pairs take 2,390 cycles, and the last 256
symbols leave on the output bus by about 2,800 cycles after the intervals
complete. The model runs the schedule over every phase offset of the four
channels on a 64-cycle grid, with the output bus, and prints the worst
latency from an interval's last chip to its last symbol against the limit of
3,325 cycles. The figure ``interval_cycles`` of the testbench is the same
latency measured at the ports.

6 Units
=======

6.1 List
--------

Each unit is one module, as listed below with its clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Clock
     - Contents
   * - ``mud_seq``
     - clk (free)
     - interval state, job choice, pass commands, slot release, tap lock,
       unit gate enables
   * - ``mud_xform``
     - clk (engine and port-block gates)
     - port registers and arbitration of the working store, pass address
       generators, crossbars in and out, radix-8 butterfly
   * - ``mud_dec``
     - clk (gated)
     - tap port, add-back, derotation, slicers, regeneration, bin window,
       decision-word queues
   * - ``mud_resid``
     - clk (gated)
     - LOAD and RES passes for two lanes
   * - ``mud_out``
     - clk (gated), sym_clk_div
     - rounding, symbol words, output queue, sym bus, forwarded clock
   * - ``mud_smp_in``
     - smp_clk, clk
     - capture, column order, frame-buffer write, slot state, interval
       events, frame-buffer read port
   * - ``mud_ring``
     - ring_clk, clk
     - ring frame decode, registers, core-side configuration, tap request,
       status
   * - ``mud_mbist``
     - clk (gated)
     - march controller, one collar a macro
   * - ``mud_clkrst``
     - all
     - divider, test clock muxes, reset synchronisers, unit root gates

The wrappers are ``mud_ram_fb``, ``mud_ram_ws``, ``mud_ram_tap``, ``mud_icg``,
``mud_clkmux``, ``mud_sync`` and ``mud_rst_sync``.

6.2 Sequencer interface
-----------------------

The sequencer holds the job context as registers that stay stable for the
whole job, and sends one-cycle pass commands. Its outputs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``cmd_valid``
     - 1
     - pass command in this cycle (cycle T)
   * - ``cmd_type``
     - 3
     - 0 LOAD, 1 RES, 2 FHT, 3 IFHT, 4 DEC, 5 OUT
   * - ``cmd_pass``
     - 2
     - transform pass 1 to 3; decision stage 1 or 2
   * - ``cmd_member``
     - 1
     - member; LOAD and RES run both members of a pair
   * - ``job_pair``
     - 1
     - the job is a pair
   * - ``job_chan``
     - 2 x 2
     - channel of each member
   * - ``job_fbslot``
     - 2 x 1
     - frame-buffer slot of each member's interval
   * - ``job_mod``
     - 2 x 2
     - modulation of each member's interval
   * - ``job_first``, ``job_last``
     - 2 x 7
     - active code range of each member's interval
   * - ``job_scale``
     - 2 x 3
     - soft-symbol scale of each member's interval, signed (release 1.2)
   * - ``job_end``
     - 1
     - pulse after the last OUT read of the job
   * - ``slot_free``
     - 8
     - pulse releases frame-buffer slot (channel x 2 + slot)
   * - ``tap_wr_go``
     - 1
     - pulse starts the pending tap write, answered by ``tap_wr_done``
   * - ``gate_en``
     - 6
     - root gate enables, registered: engine, port block, decision,
       residual, output, sample read side (bits 0 to 5)

``job_end`` is in the last cycle of a job's context, and the next LOAD
command may follow in the next cycle. A tap write is started only while no
decision or output pass is in flight or due within 22 cycles and the channel
is not locked, and the decision unit completes it within 21 cycles, so no
interval mixes old and new taps.

The modulation, code range and soft-symbol scale are captured at an
interval's first chip (``ival_start``) and travel with its frame-buffer slot
until its job ends, so a configuration written while an interval is in
flight applies from the next interval whose first chip follows the write.
The three fields reach the sequencer in the same ``clk`` cycle, so an
interval never takes its scale from a different write than its modulation
and code range. Release 1.2 adds the scale to this capture.

6.3 Port block interface
------------------------

Each requesting unit (engine, residual, decision) presents for each macro an
enable, a write enable, an address, a 64-bit word and a two-bit half mask.
The auxiliary ports carry request, write, macro number, address and word,
and receive a grant in the same cycle. Read data is the 512-bit bus of the
eight capture registers. Only one pass unit drives a macro in a cycle, so
the port block merges the pass requests with an AND-OR and needs no
priority among them.

6.4 Sample unit interface
-------------------------

The sample unit gives the core, in the clk domain, a start event per channel
at an accepted first chip and a done event at its 128th chip, each with the
slot, and takes ``slot_free`` back. The frame-buffer read port takes an
enable and an 8-bit address per frame buffer and returns 32-bit words in the
third cycle. The frame-buffer address is ``{channel[0], slot, m[6:1]}``; the
chip of column m lies in the half m[0].

6.5 Output unit interface
-------------------------

In an OUT pass the decision unit sends the output unit up to two derotated
values a cycle, with a valid bit for each code and a last flag. The output
unit rounds them, packs symbol words, writes them to the S region of the
member, and counts the symbols of each member. The output queue reads
symbol words in job order, member 0 first, into a flop FIFO of 16 symbols.

Release 1.2 rounds at the scale of each member's interval. The S region of
a member takes that member's ``job_scale`` at its OUT command, and the four
rounding units use the scale of the member whose values arrive. Each unit
computes ``((w >>> (10+s)) + 1) >>> 1``, which equals
``(w + 2^(10+s)) >>> (11+s)`` for every s, and saturates the result to
-128 .. 127 (section 2.3).

7 Memories
==========

The twelve macros are listed below. Every macro has A_DLY tied high, as its
datasheet asks, and every output is captured by a register beside its pins
with no logic in between.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Instances
     - Macro
     - Contents
   * - ``u_fb0``, ``u_fb1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - two intervals of two channels (fb0: channels 0, 1; fb1: 2, 3), two
       chips a word in column order; A port written in smp_clk with half
       masks, B port read in clk
   * - ``u_ws0`` .. ``u_ws7``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - working store, section 3
   * - ``u_tap0``, ``u_tap1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - three taps a code, tap0 even codes, tap1 odd; address
       channel x 64 + code / 2

A tap word holds h0 in bits 19:0, h1 in 39:20 and h2 in 59:40, each with I
in the low ten bits. Bits 63:60 are written as zero.

8 Clocks, resets and crossings
==============================

8.1 Clocks
----------

The clocks are listed below by their SDC names.

.. list-table::
   :header-rows: 1
   :widths: 18 38 18 26

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - pad ``clk``
     - 7.518 ns
     - func, mbist; 40 ns in shift
   * - ``smp_clk``
     - pad ``smp_clk``
     - 24.414 ns
     - func, mbist
   * - ``ring_clk``
     - pad ``ring_clk``
     - 100 ns
     - func, mbist
   * - ``sym_clk_div``
     - clk divided by two, at the output of the divider's clock mux
     - 15.036 ns
     - func, mbist
   * - ``sym_clk``
     - generated on the output port ``sym_clk``
     - 15.036 ns
     - func, mbist

The sym bus registers are clocked by ``sym_clk_div``. The forwarded clock is
a copy of the divider made by a register on the falling edge of ``clk`` and
inverted, so its rising edge at the receiver comes three quarters of a
period after the data launch. That leaves 4.48 ns of setup margin against
the 6.8 ns output delay and 3.76 ns of hold.

8.2 Resets
----------

``rst_n`` is asserted asynchronously and released through a reset
synchroniser in each clock. The two ``CTRL`` bits and the BIST hold are
reset requests. Each request passes a two-flop synchroniser into every other
clock whose reset it drives, so a request asserts and releases a domain reset
just after an edge of that domain's own clock, like any other register
output. The symbol domain's clock is ``clk`` divided by two, so the core
hold reaches it through one ``clk`` register that loads only at launch
edges, cleared by ``rst_n`` alone, in front of its reset synchroniser, and
the symbol bus clears at a launch edge (release 1.2). Only ``rst_n`` changes a reset between clock
edges, and it resets every domain. The domain resets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Reset
     - Asserted by
     - Clears
   * - core
     - ``rst_n``, ``core_reset``, BIST hold
     - sequencer, engine, decision, residual, output, frame-buffer read
       side
   * - core crossing
     - core reset, sample crossing reset (seen in ``clk``)
     - interval state and slot releases of the sequencer
   * - sample
     - ``rst_n``, ``smp_reset``, BIST hold
     - capture and frame-buffer write side
   * - sample crossing
     - sample reset, ``core_reset`` and BIST hold (seen in ``smp_clk``)
     - open intervals and slot state of the sample side
   * - symbol
     - core reset, taken at a launch edge
     - the symbol bus registers
   * - ring
     - ``rst_n``
     - ring registers
   * - free
     - ``rst_n``
     - BIST controller, the ends of every toggle crossing, the error
       flags, the core's copy of the configuration and its tap request

The ends of every toggle crossing (the toggles, their synchronisers and the
last-seen copies) are reset by ``rst_n`` alone. A reset of one domain
therefore never moves a toggle, so it makes no false event on the other
side, and it loses no error or tap request that is still crossing. What a one-domain reset clears is the
state behind a crossing. An event that reaches a side whose state is in reset
is dropped, and the receiver's last-seen copy follows its synchroniser
throughout, so the crossing is in step at the release.

The core crossing reset covers a reset of either domain. It is asserted by
the core reset, or by the sample crossing reset as seen through a
synchroniser in ``clk``. It is released only once both are released, so the
sample side is out of reset before the core sends it any slot release. While
the sample crossing is in reset, every frame-buffer slot counts as held by
the core on the sample side. When the core crossing leaves reset, the
sequencer releases every slot that the job in progress does not hold, so a
job that survives a sample reset keeps its slots until its own release. A
release that the sample side drops at a reset is sent again by this step,
since the sequencer forgets a slot when it releases it. A chip 0 that finds
no slot of its channel released since the sample crossing left reset is
ignored without an overflow error.

A launch reads the interval state in one ``clk`` cycle. Because the core
crossing reset is asserted just after a ``clk`` edge, a launch is taken
whole at that edge or not at all, and a job that was launched runs to its
end. The interface specification lists the outcome of a sample reset in each
cycle of the launch handshake.

The BIST commands and status cross between the ring and the BIST controller
on crossings reset by ``rst_n`` only, so that a BIST stop and the BIST status
pass while BIST holds the core in reset. While ``test_mode`` is 1, every
domain reset is replaced by ``rst_n`` from the pad, after the synchronisers,
and the requests are masked, so that shifting never clears a chain.

The minimum length of ``rst_n`` is four ``ring_clk`` cycles (400 ns), which
also covers three cycles of every other clock, the 9-cycle core pipelines and
the two-cycle switch of the macros out of BIST. ``core_reset`` and
``smp_reset`` act for as long as the bit is set, and must stay set for at
least 400 ns. A ring frame lasts 4 us, so a bit that is set and cleared by
two writes always meets this.

8.3 Crossings
-------------

Every crossing is a two-flop synchroniser or a toggle handshake, and data
crossing with it is held stable until the receiver has taken it. The
crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Crossing
     - From, to
     - Scheme
   * - interval start and done
     - smp_clk to clk
     - toggle per channel, slot held
   * - slot release
     - clk to smp_clk
     - toggle per slot
   * - channel enable
     - clk to smp_clk
     - two-flop, static
   * - sample errors
     - smp_clk to ring_clk
     - toggle with acknowledge per flag, error held until acknowledged
   * - configuration, commands
     - ring_clk to clk
     - request and acknowledge, data held
   * - status
     - clk to ring_clk
     - two-flop, static or toggle; the BIST bits as one word (release 1.2)
   * - reset requests
     - ring and clk to each domain
     - two-flop, then combined with the pad reset
   * - sample crossing reset
     - smp_clk to clk
     - two-flop
   * - pad reset
     - pad to each domain
     - reset synchroniser

The error crossing carries one flag per kind and channel. An error sets a
pending bit in ``smp_clk``. When the flag's request toggle equals its
synchronised acknowledge, the pending bit is moved into a new request
toggle. The ring side sets the ``ERRORS`` bit and toggles its acknowledge
when it sees the request change, and a second error that comes in the
meantime waits in the pending bit. Only one change of a request toggle is
therefore ever in its synchroniser, so two close errors cannot cancel.

The BIST bits of ``STATUS`` and ``BIST_RESULT`` change together at the end
of a march but cross on synchronisers of their own, whose first stages can
resolve on different ``ring_clk`` edges. In release 1.2 the ring keeps a
copy of the 15 bits that takes a sample only when it equals the sample
before it, and reads return the copy, so a read never mixes two states of
the controller. A change reaches the copy two ``ring_clk`` edges after its
synchronisers, at the 4th edge after the change in simulation.

Every crossing and the asynchronous reset input has set_max_delay of at most
7.5 ns in the SDC.

8.4 Clock tree
--------------

The ``clk`` pad sits in the middle of the south edge, while most of the
core clock's 5,800 sinks lie in the east column and the working-store
channels, 1 to 1.9 mm away. The unit root gates therefore stand at the
centre of those sinks, found after global placement (run r013: 1,485 x
1,323 um), and not beside the pad. One trunk carries ``clk`` from the pad to
that point, and each unit's tree starts there, so the path from the pad to
the root gates is common to every pair of units and on-chip variation on it
cancels. With the gates beside the pad, each unit had a trunk of its own up
to 1.7 mm long, and paths between units saw up to 3.2 ns of spread at the
slow corner (run r009). The enable cone of each root gate, with the
sequencer registers that feed only it, stands beside the gate, so the
enables settle well ahead of the clock edge at the gate.

The tree is built by the flow's tree builder under each gate, and then
cloned, sized and balanced by the flow's own steps, with the rules below
(release 1.1; the tree of release 1.0.1 is described at the end of this
section).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - buffers
     - ``sg13g2_buf_8`` on trunks and branches and ``sg13g2_buf_4`` for the
       leaf clusters, given to the tree builder as its list; no dummy
       loads. An upper buffer whose net spans more than 200 um (about 250
       of them) becomes an ``sg13g2_buf_16``, so that the long hops to the
       far sinks of the large groups do not set the insertion
   * - leaf clusters
     - 8 sinks at most within 60 um, the kit's fanout limit of 8
   * - buffers on spans
     - every 150 um on trunks; a buffer left with more than 8 loads, or a
       leaf net whose sinks spread over more than 150 um, is cloned so that
       each copy drives a share of the loads from its centre, in rounds
       until a round makes no copy; only a buffer below a net makes it an
       upper level (a clock inverter or gate is a sink of its leaf), and a
       macro counts at its clock pin, which lies on the edge that faces
       its channel
   * - branch buffers off their loads
     - a tree buffer more than 100 um off the box round its loads' pins
       moves to the point of that box nearest its driver, where that
       shortens the way from driver to loads by more than 100 um or the
       buffer stands more than 300 um off the box; deepest buffers first,
       ahead of the copies below (``flow/clock_straighten.tcl``). The tree
       builder places branch buffers at the points of its own split of a
       group's outline, which beside the macro column can lie far from
       every load: in r022 the BIST group's branch to the tap collars ran
       235 um south and 850 um back north (review row TR-11)
   * - root gates
     - each drives its tree through a ``sg13g2_buf_16`` beside it
   * - branch balance
     - below each root gate, below the ``clk`` pad's free tree and below
       the ring, sample and divided clocks' muxes, every branch is raised
       toward the latest branch mean of its root, to within 0.08 ns either
       side: a second-level gate at its clock pin, a subtree without a
       gate at its top buffer, a register on a gated net at its own pin,
       and below a mux whose tree holds no gate, each leaf buffer. Delay
       cells take the bulk and ``sg13g2_buf_2`` the rest, by steps
       measured once on the tree; later passes add a buffer where a branch
       is still short by more than 0.08 ns. The balance stops at the test
       clock muxes, whose outputs start the sample, ring and divided
       clocks' own trees. Arrivals are read on placement parasitics,
       which miss the detours of the clock nets round the macro column:
       balanced on them, the routed groups drifted apart by 0.43 ns (run
       r020). The flow's setting ``CLOCK_BALANCE_ON = global_route``
       reads them on a global route of the whole design instead and only
       adds cells; it meets the means but raises the insertion to
       3.93 ns (trial t19), so it is not the default yet
   * - group balance
     - each group's mean insertion is then raised at its root to the
       largest group mean of its clock by delay cells and ``sg13g2_buf_8``,
       no further than 0.04 ns past it, with correcting passes as above;
       a root of the free tree whose cone holds a root gate, the divider
       or a clock mux's test input is split further, so that none of them
       is delayed with the free registers (run r020: the ring clock mux's
       test input behind the free tree's delay cells put the ring's
       registers 1.93 ns late in ``shift`` mode)
   * - macro clock pins
     - left out of both balances. Each macro keeps a lead over its group's
       registers, since its inputs need about 1 ns of hold at the slow
       corner (review row TR-1); ``make clock-tree`` reports the lead
   * - forwarded clock
     - ``sym_clk_q`` is split off the free tree and takes the free
       registers' mean delay less 0.33 ns, which brings it ahead of its
       place in r022 (0.20 ns at the tree stage, trial t33) and sets its
       ``shift``-mode output setup and the symbol bus's func setup to
       ``sym_clk`` nearer each other (review row TR-2;
       r022, where it took its root's delay with the free registers:
       -0.002 and +0.665 ns at slow)
   * - clock-pin slew
     - at most 150 ps at the typical corner, also reported at the slow one
       (``make clock-tree``)

The groups and their targets are listed below. The targets are for
insertion from the pad at the slow corner with sign-off's extraction; skew
and means count registers, not macros.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Group
     - Target
   * - unit trees under the eight ``clk`` root gates
     - group means within 0.3 ns of each other, skew within a group
       0.5 ns at most
   * - core clock
     - mean insertion over all its registers below 3.27 ns (release
       1.0.1's figure)
   * - free ``clk`` registers (crossing receivers, ring core side,
       sequencer state)
     - each within 0.5 ns of the root-gate groups' mean, except the two
       below
   * - macro clock pins
     - sinks of their unit's tree (working store under the port block's
       gate, frame-buffer read ports under the sample read gate, taps under
       the decision gate), ahead of their registers by the lead above
   * - BIST collars
     - under the BIST gate, beside their macros; in ``mbist`` mode the
       macros' BIST clock pins are sinks of the same tree
   * - divider and ``sym_clk_div``
     - the divider is a free ``clk`` sink, delayed cell by cell to 0.8 ns
       short of the latest group (within 0.25 ns), since in ``shift`` mode
       it is a port register that sign-off holds within 1.2 ns of the
       other port registers; the 22 symbol bus registers form the divided
       clock's own tree below its mux, whose leaves are balanced, so that
       its 20 port registers arrive within 0.5 ns of each other by the
       tree alone. The routed ECO's last round still gives delay cells to
       an output register that arrives more than 0.3 ns ahead of the others
       of its clock; the run record counts any it adds
   * - ``sym_clk_q``
     - the free registers' delay less 0.33 ns, as above; reported, no
       target
   * - ``smp_clk`` and ``ring_clk``
     - trees of their own from their pads, the sample write gate beside
       the sample clock's entry, balanced from their test clock muxes; in
       ``shift`` mode ``clk`` reaches them through those muxes
   * - scan chains
     - stitched after global placement; each chain visits the clock-gate
       groups nearest first and takes a short path through each group, so
       that a shift step seldom crosses between the trees of two gates
       (run record "Scan order by placement and clock group")
   * - every clock buffer
     - 8 loads at most

``make clock-tree`` reports insertion, skew and clock-pin slew for each
group at the slow, typical and fast corners, and fails where a target
above is missed: the group targets at the slow corner, slew at the typical
one, and buffer loads at each.

As built in release 1.0.1 (run r019, the database of r018; slow corner,
sign-off's extraction), the core clock's
registers arrive at 3.27 ns on average, the group means lie between 2.91
and 3.59 ns, and the skew inside a group between 0.32 ns (sequencer) and
1.29 ns (port block); the free registers spread over 1.44 ns. The targets
above (means within 0.3 ns, skew within 0.5 ns) are therefore not met in
six of the nine ``clk`` groups. No clock pin is over 150 ps at the typical
corner (worst 136 ps) and no clock buffer drives more than 8 loads. The
divided clock's 22 registers arrive between 5.08 and 5.97 ns; the 20 on
output paths lie between 5.78 and 5.90 ns, within 0.07 ns of their mean,
since ``sym_valid_q`` and ``sym_first_q``, which the tree builder put on a
branch of their own 0.65 ns early, took two delay cells each in the ECO's
last round. Setup and hold are met with this tree in every mode at every
corner after the routed ECO.

As built in release 1.1 (run r024; slow corner, sign-off's extraction,
``make clock-tree``), the core clock's registers arrive at 3.683 ns on
average, against the target of 3.27 ns; the group means lie between 3.53
and 3.90 ns (spread 0.37 ns, target 0.3 ns); the register skew inside a
group lies between 0.09 ns (residual) and 0.72 ns (BIST), and two groups,
BIST and the port block (0.575 ns), are over 0.5 ns. The free registers
lie within 0.5 ns of the root groups' mean, the divider at 2.503 ns stands
0.59 ns ahead of its goal, and the 20 port registers of the divided clock
arrive within 0.10 ns of each other without a delay cell of the ECO.
``sym_clk_q`` arrives at 3.895 ns. No clock pin is over 150 ps at the
typical corner (worst 115 ps); two clock nets have more than 8 loads
because of antenna diodes, the core clock's trunk (10) and one leaf net
(9) (review row TR-9). Setup and hold are met in every mode at every
corner; the missed targets stand in ``signoff/pending``.

8.4.1 How the tree of release 1.1 was reached
---------------------------------------------

The tree of release 1.0.1 takes 12.80 mW of the 35.08 mW of standard-cell
power at full load and misses the group targets, for two reasons found on
its database (run record "Clock network power and tree trials"). Every
tree buffer is an ``sg13g2_buf_16``, whose internal power is about two
thirds of the clock power. Below each root gate the directly clocked
registers and the macros arrive 0.4 to 0.8 ns ahead of the gated ones,
whose own trees differ in depth.

A plan for the next tree (smaller buffers, no dummy loads, each branch
delayed at its top toward the latest branch of its root) was reviewed
before it was built, and the review found seven faults (review rows TR-1
to TR-7), two of which would have failed sign-off: raising the macros'
clock pins takes their input hold, and raising ``sym_clk_q`` takes the
0.18 ns of ``shift``-mode setup at its output. The rules above take them
in. Delaying the early branches alone raised the core clock's mean
insertion to the latest branch (3.56 to 3.59 ns at the tree stage in trials
t10 and t11, and 3.44 ns with the flow's wire model in t12), so the late
branches were made faster first: the upper buffers on long nets became
``sg13g2_buf_16``, which took the decision group's mean from 3.70 to
3.44 ns before any balance (trial t13) and the core clock's mean to 3.21 ns
once balanced (trial t15). Cloning a gate into halves, the plan's other
way to take a level off, was not needed and was not built.

Run r020 built this tree from start to end (run record "r020 the clock
tree of specification 8.4 built end to end"). It took the clock network
from 12.80 to 8.77 mW at full load and from 2.93 to 2.36 mW at idle, and
met every group target at the tree stage, but once routed the
working-store, BIST and decision groups' skew (0.81, 0.80 and 0.57 ns),
the means' spread (0.44 ns) and the core clock's insertion (3.61 ns)
missed: the first two groups' nets route round the macros between their
channels at 2 to 2.5 times their bounding box.

Two more attempts at those groups missed too (run record "Clock buffers
per macro channel"). Balancing on a global route of the whole design
(trial t19) met the means' spread but raised every group to the detoured
trees, 3.93 ns of insertion. A clock buffer at the open end of each
channel for each clock net's sinks there, ahead of the tree (trials t23
to t25), left the detours in and gave 3.91 ns on a global route. The
group skew beside the column, the means' spread, the insertion and the
divider's goal are therefore open in release 1.1 with their best
figures. They follow from the channels of the macro column and the root
gates' place, which the release keeps. Both settings stay in the flow,
off.

The first clean run of this tree through sign-off (run r022) failed three
checks, and their causes were fixed before the release run r024: a BIST
branch that the tree builder had placed 235 um south of its driver and
850 um south of its loads (tree buffers now move onto the way to their
loads, review row TR-11), the forwarded clock's register delayed with the
free registers into its ``shift``-mode output (review row TR-2), and the
routed ECO's last round leaving a macro pin over its slew limit and slow
long nets on failing setup paths (review row TR-12). The BIST group's
routed skew fell from 1.42 ns (r022) to 0.72 ns and the means' spread
from 0.64 to 0.37 ns (run record "r024 release 1.1", section 3).

9 Modes and test
================

The three modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - test_mode = 0, scan_en = 0
     - all functional clocks
   * - ``shift``
     - test_mode = 1, scan_en = 1
     - ``clk`` at 25 MHz drives every domain through the test clock muxes
       and bypasses the divider
   * - ``mbist``
     - test_mode = 0, scan_en = 0, BIST enables at 1
     - ``clk`` at 133 MHz on every BIST clock pin, frame buffers included

Scan has four chains of nearly equal length through every flop, inserted by
the flow with the kit's scan flops. The chain inputs are ``smp_data[3:0]``
and the outputs ``sym_data[3:0]``, selected by ``test_mode``. Clock gates
take ``scan_en`` on their test enable. No chain ends on a synchroniser's
first stage.

Memory BIST runs a March C- test with the backgrounds 0x00 and 0x55 on all
twelve macros through their BIST ports. It is started and read over the
ring. The start command puts the core and sample domains in reset first, and
the controller changes the BIST enables only after both acknowledge through
synchronisers, with every MEN and BIST MEN held low for two cycles of each
clock on either side. The sample bus is ignored during BIST, and exit mirrors
entry. The RAM wrappers assert that no access falls in the cycle before or
after a BIST enable changes. The assertions are off while ``rst_n`` is low,
because at power-up the registers start from unknown values. BIST entry waits for the sample domain's acknowledgement, so
``smp_clk`` must run during BIST.

No register that drives a macro pin has an asynchronous reset. Each takes its
reset value from the logic in front of it at the next edge of its clock,
whose root gate is open during a reset, so a reset of any kind changes a
macro input only just after a clock edge and never cuts an access between
edges. A BIST collar keeps its BIST enable one cycle longer than its memory
enables when its request drops without the march's own drain. ``rst_n``
during a march therefore ends it as follows: the access already in the
collar is made at the next ``clk`` edge, the enables fall at that edge, and
the BIST enable falls one edge later, so the datasheet's free cycle around
the port switch holds. The functional enables stay low, since both domains
are in reset. The macro contents are undefined after a march, finished or
not, and BIST_RESULT and STATUS read 0 after ``rst_n``.

10 Power and clock gating
=========================

Every unit has one clock gate at the root of its subtree, placed near the
clock root, with second-level gates inside from synthesis. The datapath
gates are enabled by registered sequencer outputs. The sequencer's own gate
and the sample capture gate wake from ungated inputs, and the BIST gate is
enabled by the BIST controller, which is reset by ``rst_n`` only. The root
gates follow resources, not passes, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Root gate
     - On while
   * - engine
     - a transform pass is in flight
   * - port block
     - any pass or auxiliary access uses the working store
   * - decision
     - a DEC or OUT pass is in flight, a decision queue is not empty, or a
       tap write is pending
   * - residual
     - a LOAD or RES pass is in flight
   * - output
     - an OUT pass is in flight or the output queue or S region holds symbols
   * - sample read side
     - a LOAD or RES pass is in flight
   * - BIST
     - BIST is running (enabled by the BIST controller)
   * - sequencer
     - a channel is enabled, an interval event or tap request is pending,
       the decision or output unit is busy, or the sequencer's own state is
       not at rest (a job, a tap write or a hold counter running)
   * - sample capture
     - a channel is enabled (synchronised into ``smp_clk``) or an interval
       is still arriving

The crossing receivers, the ring frame receiver and the clock and reset
logic are ungated. So are the enable registers of the sequencer and sample
capture gates and the sequencer's slot-release register. On the sample side
the bus registers, the end-of-interval flags, the slot ownership and the
error flags also stay ungated, so that a chip 0 of a disabled channel and a
slot release are seen while the capture clock is stopped. The sequencer and
sample capture gates are open while the crossing between the core and
sample domains is in reset, which covers a reset of either domain. The sym
bus registers run on the divided clock, which
also makes the forwarded clock and never stops, so they have a second-level
gate and no root gate. The second-level gates follow each pipeline stage's valid bit, and
the decision and output passes skip inactive codes. Macro enables are low on
every cycle without an access, and disabled channels are neither written
nor processed. The targets are idle power at most 15% and one channel with
32 active codes at most 35% of full-load standard-cell power; the design
holds idle to 10%.

An interval event that finds the sequencer's clock stopped waits one cycle
in its receiver while the clock starts. While the capture clock is stopped,
a channel that is enabled takes its chip 0 one ``smp_clk`` cycle later than
the synchronised enable alone would allow, which stays inside the window in
which the order is free (interface section 5.1).

11 Floorplan
============

11.1 Die
--------

The east side sets the die height: 25 pads of 80 um, two corners of 180 um
and the bond-pad and seal-ring offset of 140 um on each side give 2,640 um.
The core uses the height that the ring leaves, about 1,920 um. Its width
follows from the cell area at 56% utilisation, macros included, with every
flop counted at the scan flop's area (63.5 um2 against 49.0) and the clock
tree and repair allowance added, 25% of the cell area. The die was fixed at
RTL freeze with the outline of run r009 (utilisation 56.0% after routing),
which the limits hold as an upper bound. Synthesis that carries constants
across module ports made the netlist about 2,500 cells smaller, and the
core derived from it is 15.4 um narrower since run r014 (utilisation 56.3%
after routing). Both outlines are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outline
     - Size (um)
     - Area (um2)
   * - die at freeze (r009), the limit
     - 2,462.0 x 2,666.0
     - 6,563,692
   * - core at freeze (r009)
     - 1,741.9 x 1,939.1
     - 3,377,827
   * - die since r014
     - 2,447.0 x 2,666.0
     - 6,523,702
   * - core since r014
     - 1,726.6 x 1,939.1
     - 3,348,042

11.2 Macro placement
--------------------

All macros stay in N or FS orientation, so that the Metal5 straps of the
macro grid cross their Metal4 supply pins. Macros with their pins on one
long edge are placed in mirrored pairs that face a shared horizontal
channel, which holds their port registers, BIST collars and hold buffers.
The macro column stands on the south edge of the core, and its bands,
from south to north, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Band
     - Contents
     - Height (um)
   * - Frame buffers
     - fb0 (FS) and fb1 (N) at the west edge, facing one channel with the
       sample capture and frame-buffer read side
     - 414
   * - Working store
     - four pairs (ws0, ws1 to ws6, ws7), each facing a 140 um channel
     - 1,077
   * - Taps
     - tap0 (FS) and tap1 (N) facing a channel with their port registers
     - 378

The macro column is 784 um wide and leaves a 100 um lane at the west edge.
The SRAMs block every vertical routing layer, so the lane carries the
sample bus and the control nets between the channels that cannot cross the
column. The lane has no rows.

The sequencer, ring, BIST controller, clocks and resets sit in a south
band, 200 um high, east of the macro column and below the east column.
Their nets reach every unit, and the east column gives them vertical routes
that the macro column does not. The unit root gates start in the band
above the clock pad and move to the centre of their sinks once those are
placed (section 8.4).

The east column of about 860 um holds both crossbars, the butterfly, the
decision, residual and output units and the sym bus registers. It also
holds the working-store port block's request muxes and grants, which every
macro shares: placed in one channel, they drive port registers in another,
with no vertical route across the macros between them. A channel keeps only
its macros' port and capture registers, the tap ports, the BIST collars and
the hold buffers. A pair sends about 280 nets along its channel on Metal3
and Metal5, and the cells at the channel's mouth take part of those layers
too. Channels of 100 um overflowed at their mouths in global routing, so
they are 140 um high, which the core height allows. Placement regions hold
the south band and the east column during global placement and are
released before legalisation, since the legaliser keeps the later repair
and clock buffers out of any region. Each channel's cells are then moved
into it where the placer left them outside, and repair buffers are kept to
the channel that their chain serves or moved to the column's east edge.

12 Timing
=========

Targets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at
the fast corner. Setup uncertainty is 0.23 ns and hold 50 ps on every clock.
The port budgets are listed below, against each port's clock at the pin.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Ports
     - Modes
     - Budget
   * - sample bus
     - func, mbist
     - input 11 ns max, 1 ns min, to ``smp_clk``
   * - soft-symbol bus
     - func, mbist
     - output 6.8 ns max, 0 ns min, to ``sym_clk``
   * - ring
     - func, mbist
     - input and output 40 ns max, 0 ns min, to ``ring_clk``
   * - every port
     - shift
     - input 10 ns max, 1 ns min, output 10 ns max, to ``clk``

Board loads are 10 pF on every output. The SRAM read path leaves about
1.3 ns at the slow corner, so every macro output goes straight into a
capture register. Placed timing at the slow corner, with scan flops, clock
gates, OCV and uncertainty, must be within 5% of the period before routing.

13 Size
=======

The plan was 32,000 cells. The first synthesis of the full design (run r001)
gave 53,555 cells, buffers aside, and the planned size was corrected to that
figure. The decision unit is the main difference: its two code lanes carry
four 10 x 16 derotation products, the main-tap power and the regeneration
products each, with a tap delay line through the nine-cycle pipeline. Since
run r013 synthesis carries constants across module ports, which removed
about 3,000 cells of constant logic from the working-store port block. The
counts by unit are listed below, each with the unit's wrappers and
second-level clock gates and without the macros and pads.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Unit
     - Planned
     - Synthesised (r001)
     - Synthesised (r013)
   * - ``mud_dec``
     - 5,000
     - 24,268
     - 27,797
   * - ``mud_xform``
     - 11,000
     - 17,834
     - 17,163
   * - ``mud_resid``
     - 2,000
     - 3,489
     - 4,161
   * - ``mud_out``
     - 4,500
     - 2,751
     - 3,065
   * - ``mud_mbist``
     - 2,500
     - 2,019
     - 3,565
   * - ``mud_seq``
     - 2,500
     - 1,349
     - 1,427
   * - ``mud_ring``
     - 2,000
     - 1,082
     - 1,281
   * - ``mud_smp_in``
     - 2,000
     - 659
     - 851
   * - ``mud_clkrst``
     - 500
     - 96
     - 92
   * - total
     - 32,000
     - 53,555
     - 59,412

The r013 counts include the tie cells and the buffers that synthesis keeps
(r001's leave buffers aside), and 6,432 flops. With the 12 macros and 66 pads
the netlist holds 59,490 cells against the locked ceiling of 64,000.

With 741,538 um2 of cells (883,083 um2 with every flop at the scan flop's
area) and 782,807 um2 of macros at 56%, the core was derived at 1,681 x
1,939 um. It was widened to 1,741.9 x 1,939.1 um when the repair allowance
was raised to 25% (section 11.1), and the die was 2,462.0 x 2,666.0 um at
RTL freeze and is 2,447.0 x 2,666.0 um since run r014. The die height exceeds the 2,640 um of section 11.1 by the
1 um I/O fillers between the east pads.

14 Release 1.2 change
=====================

14.1 Scope
----------

Release 1.2 adds the soft-symbol scale of section 2.3 to release 1.1.1, and
mends two faults of release 1.1.1: the symbol domain's reset (section 8.2)
and the crossing of the BIST status (section 8.3). The change was asked for
after sign-off, so it is made as an ECO on release 1.1.1's final database. The frozen design's RTL, testbench, model, vector
sets and scripts stay as they are, and ``make`` still rebuilds release 1.1.1.
The RTL, model and testbench changes are the patches ``eco/rtl.patch``,
``eco/model.patch`` and ``eco/tb.patch``, which ``make eco-source`` applies
to a copy in ``build/eco/source``. The vector sets of the change are in
``tests/cases/scale``.

The registers whose next state the patch alters are found by
``flow/eco_registers.py``. It maps both RTL sets to Yosys's own gates
without optimisation and compares each register's fan-in cone gate by gate.
The registers that it finds are listed below by unit.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - Unit
     - Registers
     - Count
     - Kind
   * - ``mud_ring``
     - ``ch_scale``, ``scale_hold``, ``scale_core``
     - 36
     - new, three bits a channel in each domain step
   * - ``mud_ring``
     - ``frame_data[26:24]``, ``frame_data[11:0]``
     - 15
     - changed, the readback of bits 26:24 and of the BIST bits
   * - ``mud_ring``
     - ``bist_status_last``, ``bist_status``
     - 30
     - new, the ring's copy of the BIST bits
   * - ``mud_clkrst``
     - ``core_hold_sym``
     - 1
     - new, the core hold taken at launch edges
   * - ``mud_clkrst``
     - ``u_rst_sym`` (two flops)
     - 2
     - changed, their reset
   * - ``mud_seq_ival``
     - ``g_snapshot[e].scale``
     - 24
     - new, three bits an interval entry
   * - ``mud_seq``
     - ``job_scale``
     - 6
     - new, three bits a member
   * - ``mud_out``
     - ``region_scale``
     - 6
     - new, three bits a member's S region
   * - ``mud_out``
     - ``round_sym``
     - 32
     - changed, the rounding of the four axes

No macro input and no output port changes its logic.

14.2 Estimate
-------------

The patched RTL is synthesised with release 1.1.1's script (flow variant
``scale``). ``flow/eco_plan.py`` takes each changed register's fan-in cone,
and the cone of a reset whose logic changed, from that netlist back to
registers, macros and pads. A synthesis buffer on a register's output is
not copied, since its loads can join the register, which already drives the
database's own buffers; the buffers inside a cone are copied with it. The
figures below were taken from the netlists and the cone stage of run r028.
The removed cells are those of release 1.1.1's netlist that drive only the
changed registers' old cones.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Change
     - Estimate
     - Goal in the ECO's configuration
   * - flops added
     - 103
     - each behind its unit's gates or on its neighbour's clock, each in a
       scan chain
   * - cone cells added
     - 1,129
     -
   * - tie cells added
     - 37
     -
   * - cells added, with repair buffers
     - 1,269 and up to 300 buffers
     - ``cells_added`` at most 1,600
   * - cells removed
     - 457 and their repair buffers
     - ``cells_removed`` at most 1,000
   * - nets routed again
     - 2,769 at the cone stage, and the repair rounds' nets
     - ``nets_rerouted`` at most 3,500
   * - cells moved
     - none outside the new cells
     - ``cells_moved`` at most 0

The mends of section 8 add 31 flops (the ring's copy of the BIST bits and
the core hold taken at launch edges) and change the readback of ``STATUS``
and ``BIST_RESULT``, whose read multiplexer bits are copied whole, which
is most of the 302 cone cells that they add.

The rounding units grow from 57 to 164 cells an axis. Each shift selects
the eight bits of the symbol and the rounding bit from one of eight windows
of w, and only those are incremented, since saturation is decided by the
bits above the window, which two prefix chains give for every scale. The
first form of release 1.2, which shifted 21 bits and incremented all of
them, took 200 cells an axis, and its paths from the scale select were the
worst of run r026 (-0.32 ns after the second repair round, closed by the
third round's trim).

Of the new flops, 60 join the gates of the registers that they sit beside
(``ch_cfg``, ``cfg_hold``, ``cfg_core``, ``g_snapshot[e].value``). The 12
of ``job_scale`` and ``region_scale`` sit on their unit's root-gated clock
with a hold multiplexer, since the gate that synthesis built for them and
their neighbours has no counterpart in release 1.1.1's database. A new
register joins a leaf net of its neighbour's clock tree that has fewer than
eight sinks, the kit's fanout limit, or a new leaf buffer on the same
parent.
