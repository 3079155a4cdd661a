.. ==========================================================================
.. r004_tree_route.rst  First run of the root-gate RTL through the tree
.. ==========================================================================

=================================================
r004 Root-gate RTL through the tree, global route
=================================================

1 Result
========

Run r004 took the RTL with the sequencer and sample capture root gates
(commit dfd3695) through placement, the balanced clock tree and the mode
repairs, and stopped in global routing. Gate-level simulation of its
synthesised netlist found a fault in the output unit.

2 Clock tree and timing
=======================

The tree stage met hold in every mode and left setup short on the paths
from the regeneration sums to the port registers in the channels. There a
unit-strength gate drove 0.16 pF of wire, with 2.2 ns of slew, and the
resizer had strung 35 unit buffers in series. Removing such chains took the
slow WNS from -1.82 to -1.30 ns and TNS from -78.6 to -17.2 ns, with hold
unchanged, and the chains are now removed after each repair. r005 buffers
long placed nets before its setup repair.

.. code-block:: text

   Clock: u_pad_clk                            balanced mean latency 3.523 ns
   Clock: u_core/u_clkrst/u_gate_dec/u_gate    balanced mean latency 3.658 ns
   Clock: u_core/u_clkrst/u_gate_res/u_gate    balanced mean latency 3.420 ns
   Clock: u_core/u_clkrst/u_gate_wsp/u_gate    balanced mean latency 3.610 ns
   Repair: setup in func mode at corner slow   worst slack max -0.96 ns, min +0.14 ns

3 Global route
==============

Thirty iterations ended with 20,923 overflows, against 372 on r003's
placement without a tree. The router took the tree's double-spacing rule
off one group of clock nets after another, thirty iterations each time, and
the flow's step then stopped on the overflow in its incremental reroute
(GRT-0116). Most of the overflow lay round the frame buffers and their
channel (rows 500 to 900 um), which also hold about 280 hold buffers on the
SRAM inputs and 1,000 clock and repair cells at the top level.

.. code-block:: text

   Layer    Resource   Demand   Usage  Overflow
   Metal2     455021   222778   49.0%     4928
   Metal3     808085   404417   50.0%     5642
   Metal4     847536   244938   28.9%     6787
   Metal5    1081730   283623   26.2%     3566
   Total     3192372  1155756   36.2%    20923

The tree is now built without the rule, and a global-route step of the
project's own keeps what overflow remains for detailed routing.

4 Gate-level simulation
=======================

Ten of the eleven testbench runs failed on the synthesised netlist, from
every start: the first symbol of an interval carried the last one of the
interval before. The sym registers on the divided clock sampled the FIFO's
fill count at the clk edge where it could change. RTL simulation gave them
the new value one delta later, while in the netlist the clock gate that
synthesis put on sym_data_q latched the old one, and so would silicon once
hold is repaired. The filled slots are now shown to the sym side only at
edges with sym_phase high (commit 80c90fe). The resynthesised netlist then
passed all 44 runs, and the worst interval latency rose from 2,779 to 2,780
cycles.

5 Not checked
=============

r004 was not detailed-routed, and no sign-off check ran on its layout.
