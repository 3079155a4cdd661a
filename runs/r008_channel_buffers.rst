.. ==========================================================================
.. r008_channel_buffers.rst  Repair buffers kept to their own channel
.. ==========================================================================

==========================================
r008 Repair buffers kept to their channel
==========================================

1 Result
========

Run r008 took the floorplan of r007 and moved every repair buffer that lay
in the macro column into the channel that its chain serves, or to the
column's east edge when the chain serves several channels or none, before
each legalisation (``flow/channel_buffers.tcl``). Overflow fell by a third
again, but the global route still did not converge, and the rest lay at
the channel mouths and on the tap port.

2 Figures
=========

The figures are listed below against r007. Overflow is the global router's
total after the given number of iterations.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - r007
     - r008
   * - overflow, five iterations
     - 14,331
     - 9,609
   * - overflow, twenty iterations
     - 9,826
     - 3,490
   * - buffers moved at placement
     - none
     - 553 into their channel, 726 east
   * - setup WNS after the tree stage
     - +0.05 ns
     - +0.03 ns

3 Diagnosis
===========

After five iterations the overflow on nets between repair buffers fell
from 7,500 to 4,400, and most of what was left was horizontal, at the
mouths of the working-store channels, where the port registers crowded
the 100 um channels' tracks. The largest vertical overflows over a macro
were on the tap port's clock tree and its address nets:

.. code-block:: text

   clknet_4_8_0_u_core/u_dec/u_tap_port/_059_   66 gcells
   u_core/u_dec/tap_addr[4]                     20 gcells

The placer had put 129 cells of the tap port in the channel below the tap
stores, so their nets and clock crossed the tap0 macro. Run r009 makes
the channels 140 um high, which the height above the column allowed, and
moves each channel's cells into it after global placement. A region
cannot hold them, since the global placer counts the macros beside a
channel into its area (GPL-0301 at 836%).

4 Not checked
=============

r008 was stopped after twenty iterations of global routing and was not
detailed-routed.
