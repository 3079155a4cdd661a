.. ==========================================================================
.. scan_order.rst  Scan chains ordered by placement and clock group
.. ==========================================================================

=========================================
Scan order by placement and clock group
=========================================

1 Cause
=======

The scan chains are stitched in the hook that follows global placement
without IOs. The pads place every pin, so the flow skips that placement, and
its log says so just before the hook runs::

    All pins are placed. Skipping global placement without IOs
    source /work/main/flow/scan_stitch.tcl

Every standard cell was therefore still unplaced at the origin when the
chains were sorted by location, and the sort kept the database order. A
chain followed the order in which the scan swap had created its flops. After
placement its links crossed the core freely, 455 of them changed clock gate,
and the longest was 2,273 um. In shift mode a link between the leaves of two
gates shares little of its clock path, so on-chip variation acts on most of
the launch and capture clocks, and hold at the scan inputs is harder to
meet.

2 Change
========

The stitch script now places the cells itself when it finds them unplaced,
with the flow's own global placement settings (routability-driven, started
from the centre). It orders the chains on that placement and then returns
the cells to unplaced. Cells that are placed already keep their places, so
the script can also run after the flow's global placement.

A flop's clock group is the first cell on its clock path that is not a
buffer or an inverter, found by tracing the net from the flop's CLK pin. The
6,395 scan flops fall into 151 groups: 147 clock gates, the three test clock
muxes and the clock pad.

Inside a domain the path takes one group after another, and the next group
is the one with the flop nearest the last flop taken. Inside a group the
flops follow a nearest-neighbour path that is then shortened by 2-opt, and
the order of the groups is shortened the same way. The domains keep their
places in the chains. Each chain starts with a quarter of the sample flops,
chain 0 then takes the ring flops, and the core flops follow as four pieces
of one path. Each core piece runs the way round that gives the shorter links
to its chain's sample or ring flops and to its scan-out mux. The rule that no
chain ends on a synchroniser's first stage is unchanged.

The stitch step now takes 54 s instead of 2.5 s, nearly all of it the trial
placement. Its log gives the planned figures for each chain::

    Scan: chain 0 has 1598 flops, from smp_data[0] to u_scan_omux_0, 45871 um of links, longest 444 um, 27 changes of clock group
    Scan: chain 3 has 1599 flops, from smp_data[3] to u_scan_omux_3, 50149 um of links, longest 1283 um, 52 changes of clock group

3 Figures
=========

Every run starts from the synthesis and floorplan of r011 and runs the
placement and tree steps of commit dd2524b on four threads. Only the stitch
script differs, except in the third column, where the new script is sourced
at the end of the global placement step (after the regions are released)
instead of in its present hook. That needs another hook in the flow
settings, so it was run as a trial only.

The scan wire estimate is the sum of the Manhattan distances between cell
centres over every link, from the smp_data pad through the flops to the
scan-out mux, at detailed placement. The clock figures are read on the tree
stage's database before the per-mode repairs, in shift mode at the fast
corner with placement parasitics. A link's unshared clock path is the delay
from the last cell common to both clock paths to each of the two clock pins,
summed. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Old order
     - New order
     - Stitched after global placement
   * - scan wire estimate (um)
     - 265,483
     - 223,071
     - 188,797
   * - links that change clock group
     - 455
     - 153
     - 153
   * - longest link (um)
     - 2,273
     - 1,676
     - 1,499
   * - links of 200 um or more
     - 197
     - 133
     - 61
   * - links whose flops share one leaf clock net
     - 2,686
     - 3,000
     - 3,293
   * - links with over 0.5 ns of unshared clock path
     - 513
     - 241
     - 232
   * - links with over 1.0 ns of unshared clock path
     - 243
     - 108
     - 96
   * - port block links with over 0.5 ns of unshared clock path (of 1,120)
     - 41
     - 23
     - 23
   * - worst hold slack at a scan input (ns)
     - -0.366
     - -0.389
     - -0.560
   * - scan inputs with negative hold slack
     - 3
     - 2
     - 2
   * - worst hold slack at a port block scan input (ns)
     - 0.116
     - 0.129
     - 0.124

Every flop-to-flop link counts, 6,391 in each run. Each group's flops now
form one stretch of a chain, or two where a chain ends inside the group, so
the 153 changes of clock group are the boundaries between groups and between
domains. The longest link of
the new order runs between the BIST collars of a tap store and a frame
buffer, which share one gate at the two ends of the macro column. In the
third column it is a link from the sample flops to the core flops.

The order planned on the trial placement has 183,462 um of flop-to-flop
links, and 219,004 um on the flow's own placement, because the flow's global
placement moves the flops again. Stitched after global placement, the links
measure 182,188 um at detailed placement.

At the tree stage the scan inputs show few hold misses in any run, and the
port block's scan inputs meet hold in all three. The effect on the hold
misses at the port block's scan inputs is therefore judged from the clock
path figures, not from a hold figure.

4 Checks
========

The checks below ran on both orders, with the flow scripts of commit
dd2524b.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Old order
     - New order
   * - floorplan and scan targets, placed design
     - pass, 1598, 1599, 1599, 1599 flops
     - pass, 1598, 1599, 1599, 1599 flops
   * - placed design, func, shift and mbist
     - pass
     - pass
   * - scan shift on the tree stage's netlist
     - pass, 1598, 1599, 1598, 1599 cycles
     - pass, 1597, 1599, 1599, 1599 cycles
   * - clock domains along the chains
     - chain 0 sample, ring, core, others sample, core
     - the same

The new order's scan shift run ended with this line::

    CHECK scan_shift PASS chains=4 flops=6395 lengths=1597,1599,1599,1599 resets=253 seed=7 time=41s

The shift lengths differ because the falling-edge flop
u_core/u_out/sym_clk_q moved from chain 2 to chain 0, and a falling-edge flop
takes no shift cycle of its own. No chain ends on a flop that feeds only one
flop's D.

5 Not run and open
==================

Routing, extraction and sign-off were not run on the new order, and neither
were the tree stage's per-mode hold and setup repairs.

Func setup at the tree stage came out at -3.08 ns with the old order and
-4.74 ns with the new, on the sym_data outputs both times. The balanced
latencies of the root gates were 3.49 to 3.60 ns in the first run and 3.54
to 4.04 ns in the second. The core clock group went from -0.22 ns to 0.02 ns.
Only one run of each was made, so the difference is not put down to the
order.

Stitching after global placement gives shorter links than the trial
placement allows, as the third column shows. The script runs there
unchanged, but the hook is not moved.
