.. ==========================================================================
.. r022_clean_signoff.rst  The release 1.1 candidate's sign-off misses
.. ==========================================================================

=====================================================
r022 the release 1.1 candidate, three sign-off misses
=====================================================

1 Result
========

Run r022 is ``make signoff`` in a fresh clone of commit 1338c21 with an
empty build folder, started at 13:07. Commit 1338c21 holds the tree of
run r020 with two fixes found on r020: the group balance splits a
free-tree root that feeds a clock mux's test input (trial t21), and a
tree copy counts a macro load at its clock pin (trial t26, review row
TR-10). The flow ran to GDS in 2 h 18 min. The tree stage repeated t26 to
the last digit (``make clock-tree``'s code on placement parasitics: every
target of section 8.4 met, worst clock-pin slew 76 ps at typical), the
first route and every ECO round ended without a router violation, and
the global route without overflow.

Sign-off's own run, which ``make signoff`` starts after the GDS, had
reported these checks when the working session ended (the rtl and mutants
lines were read from the log afterwards); the rest of it, DRC and LVS
among them, and the project's own checks after it did not finish, and the
run stops with the session. r022 is therefore no release.

.. code-block:: text

   PASS  design, size, structure, antenna, bench, placement, equiv, crossings,
         parasitics, corners, coverage, grid, constrained, sdc, exceptions,
         power, macros, routing, gatesim, ir, rtl, mutants
   FAIL  electrical   19 of 28 items passed, 201 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst
         u_core/u_xform/u_port/u_ws6/u_sram/A_BIST_DIN[61] 0.846 ns (at most 0.5952),
         u_core/u_xform/u_port/u_ws6/u_sram/A_BIST_DIN[63] 0.8459 ns (at most 0.5952)
   FAIL  slack        60 of 63 items passed, 208 s
         fail setup/func/slow_1p08V_125C: -0.25649 ns (at least 0),
         u_core/u_xform/u_port/g_port[1].capture[2]$_DFFE_PP_/Q to
         u_core/u_resid/wr_points[19]$_DFFE_PP_/D; 19 of 15246 endpoints miss, by 3.049 ns in all
         fail output_setup/shift/slow_1p08V_125C: -0.002212 ns (at least 0),
         u_core/u_out/sym_clk_q$_DFF_N_/Q to sym_clk
   FAIL  clocks       26 of 27 items passed, 394 s
         fail port_skew/shift/slow_1p08V_125C/clk: 1.4966 ns (at most 1.2),
         u_core/u_mbist/u_collar_tap0/read_macro$_DFF_PN0_/CLK at 5.074, mean 3.577;
         5 of 1435 port registers over

The electrical misses repeat at every corner and mode, and the setup miss
in ``mbist`` mode.

2 The three misses
==================

Setup. The worst path starts at a working-store capture register whose
``Q`` net carries 347 fF and reaches the ``wire15061`` buffer with 1.11 ns
of slew, and an ``o21ai_1`` in the residual unit then drives 100 fF with
1.51 ns. Both are nets from the column's channels to the residual unit
east of it, of the kind that the ECO's reroutes lengthen round the macro
column (run record "Routed ECO on r011", sections 7 to 9). The three ECO rounds
ended with these paths open. Read afterwards: the capture register's net
``ws_rdata[66]`` has 1,614 um of wire for loads within 400 um, 1,261 um of
it on Metal5 out to x = 1,829 um, already so in the first route; the
register is an ``sg13g2_sdfrbpq_2``, the strongest of its family, and the
ECO's setup sessions size within the footprint and add no buffers
(review row TR-12).

Slew. The two ``A_BIST_DIN`` pins of ``u_ws6`` see 0.85 ns against the
macro's limit of 0.595 ns at the slow corner, from the BIST collar's data
nets. Read afterwards: the net ``u_ws6/net9595`` from ``wire9596``
(``sg13g2_buf_4``) had 269 um of wire after the first route; the ECO's
first round moved the buffer by 7 um, and its reroute took 2,075 um round
the column (270 fF). The third round's trim read the two pins over their
limit and skipped them, since it passed over every pin of a macro, inputs
with outputs (review row TR-12).

Port skew in ``shift``. The collar register ``read_macro`` of ``u_tap0``
is a port register in ``shift`` mode because ``rst_n`` from the pad reaches
its reset pin there (specification 8.2: while ``test_mode`` is 1, every
domain reset is replaced by ``rst_n``), as it reaches most of the 1,435
port registers; it is clocked 1.50 ns after their mean. (An earlier version
of this record gave a scan chain's end as the reason; a timing run of
``shift`` at the slow corner on r022's extraction, read afterwards, shows
the path from ``rst_n`` to its ``RESET_B`` and no path to an output.) It sits in the tap
channel at the far end of the BIST tree, whose upper net from
``clkbuf_4_14_0_u_core/clk_bist_regs`` (x = 1,181, y = 1,191 um) runs
850 um north along the column's east edge to the leaf buffer beside it.
The register and its branch are the same in r020 and r021, where the
ring registers' 1.93 ns (r020) came first in the list; the fix of trial
t21 took those out, and this register is the next. The BIST group's
routed skew (0.80 ns in r020) is the same fault seen in ``func``.

3 r021
======

Run r021, ``make signoff`` of c029995 started at 10:25, was set to the
lowest CPU priority when r022 started, since it still carries the tap1
clock pin's fault. Its routed ECO's first round inserted 203 antenna
diodes, and the detailed route after them took 28 iterations to clear
two shorts (Metal2 and Metal3); it was in the ECO's second round when the
session ended. Its tree is r022's but for the tap1 copy, so it carries
the same port-skew register.

4 Not run
=========

On r022: sign-off's LVS, DRC, goals and record checks, the project's own
checks, the release run and the hand-off views. The log shows that the
rtl check (7 of 7 items) and the mutants check (2 of 2) passed before the
stop. The next steps are the
routed ECO's sizing of long nets' drivers, the BIST tree's far branch (or
a chain end nearer the port registers' mean), and then a new run.
