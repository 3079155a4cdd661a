.. ==========================================================================
.. fill.rst  Metal fill that meets the kit's fill and density rules
.. ==========================================================================

===================================
Metal fill on the r011 layout
===================================

1 Result
========

Sign-off's DRC of run r011 found 27 markers in the density fill that
``flow/gds_finish.py`` adds to the GDS. The metal fill of that script was
rewritten, and r011's merged GDS (``6_1_merged.gds``) was run through it
again. The kit's density deck, the fill rules of the kit's extra deck and
the fill tables of the kit's main deck find no marker in the new GDS, and
sign-off's DRC of it keeps only the three markers of r011 that do not come
from the fill. Metal2 now covers 41.19% of the die and at least 33.76% of
every 800 um window, the east column included, so fill alone is enough on
every layer.

2 Cause
=======

Sign-off reported these markers from the fill (the kit's rule text):

.. code-block:: text

   M2Fil.b  11  Min. Metal2:filler space = 0.42
   M4Fil.b   5  Min. Metal4:filler space = 0.42
   M2Fil.h   7  Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00
   M3Fil.h   3  Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00
   M2.j      1  ratio_percent : 29.746   limit_percent : 35.000 (min)

The spacing markers lie between boxes of one fill cell that came from
different passes of KLayout's iterated fill (``fill_region_multi``), which
had been given a 1.2 um margin between passes. At (572.7, 968.0) two Metal4
boxes stand side by side 0.06 um apart.

The coverage markers came from the fill pattern. It was the kit's 5 x 2 um
box at 1.2 um space, which covers at most half of an open area and does not
fit the narrow channels between Metal2 and Metal3 routes. Metal2 carries
only 16.6% drawn metal, mostly vertical routes whose channels leave room
for a 1 um wide shape but not a 2 um one. At 0.42 um clearance 35.4% of the
die is free on Metal2, and the old pattern filled 13.1%.

3 Fix
=====

Fill on Metal1 to TopMetal2 is now the free area itself, cut by a grid of
squares of the kit's largest fill size (5 um, or 10 um on the top metals)
set the least fill space apart (0.42 um, or 3 um), with every part narrower
than the least fill width (1 um, or 5 um) taken off. Pieces that then meet
only across a corner, or end closer than the fill space where a neck was
taken off, are dropped. Pieces of different squares are at least the grid
space apart, so the spacing holds by construction.

On Metal2 to Metal5 the fill keeps 1 um from wires. In the kit's own
density windows where that leaves the layer below the lower limit plus a
margin of 2 points, and on a layer below its die-wide lower limit plus
2 points, the fill goes down to the kit's 0.42 um (MFil.c). On r011 this
happened in four Metal2 windows and two Metal3 windows of the east column
(x from 1200 um). Where a layer comes within 2 points of an upper limit,
the space between squares grows to 2, 3 and 5 times the least. Metal4 and
Metal5 use 0.84 um for that reason.

The script measures each layer as the density deck does, from the drawing
datatype merged with the fill, in the deck's windows (800 um at a 400 um
step from the die's corner, with a last row and column that end on the
die's edges). Its figures agree with the deck's to 0.01 point.

The Activ and GatPoly fill keeps its pattern. It is now placed in four
passes at fixed origins, each in what the earlier passes left at their
space, instead of the iterated fill.

4 Figures
=========

The markers of the fill are listed below. Both columns are sign-off's
DRC, of r011 and of the refilled GDS (section 5). Sign-off's count over
all rules falls from 30 to 3.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Rule
     - r011
     - new
   * - M2Fil.b, M4Fil.b (fill space)
     - 11, 5
     - 0, 0
   * - M2Fil.h, M3Fil.h (window coverage)
     - 7, 3
     - 0, 0
   * - M2.j (die-wide Metal2 density)
     - 1
     - 0
   * - other fill and density rules
     - 0
     - 0
   * - total
     - 27
     - 0

The density of each layer is listed below, from the kit's density deck and,
for the windows, from the script's log. Drawn metal includes the seal ring.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 24 20

   * - Layer
     - Drawn
     - r011 total
     - New total
     - New windows
     - Limits
   * - Activ
     - 33.74%
     - 40.73%
     - 40.77%
     -
     - 35 to 55%
   * - GatPoly
     - 11.84%
     - 17.94%
     - 17.97%
     -
     - 15%
   * - Metal1
     - 32.78%
     - 41.47%
     - 49.86%
     - 41.62 to 56.96%
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 16.63%
     - 29.75%
     - 41.19%
     - 33.76 to 51.38%
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 35.48%
     - 45.26%
     - 55.76%
     - 31.26 to 68.15%
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 33.83%
     - 48.68%
     - 57.41%
     - 30.68 to 66.87%
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 33.49%
     - 47.84%
     - 57.27%
     - 29.93 to 69.50%
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 33.88%
     - 49.69%
     - 53.32%
     -
     - 25 to 70%
   * - TopMetal2
     - 27.13%
     - 42.67%
     - 47.34%
     -
     - 25 to 70%

Five of the seven short Metal2 windows of r011 and its three short Metal3
windows are listed below, all in the east column. Free
area is the part of the window that lies at least the given clearance from
every wire of the layer and outside macros and pads.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 14 14

   * - Layer, window corner (um)
     - Drawn
     - Free at 1 um
     - Free at 0.42 um
     - r011 total
     - New total
   * - Metal2, (1200, 400)
     - 13.7%
     - 16.4%
     - 40.4%
     - 21.50%
     - 37.73%
   * - Metal2, (1200, 800)
     - 15.7%
     - 10.3%
     - 33.8%
     - 20.55%
     - 33.76%
   * - Metal2, (1200, 1200)
     - 14.9%
     - 11.7%
     - 36.2%
     - 20.15%
     - 34.92%
   * - Metal2, (1200, 1600)
     - 12.3%
     - 18.7%
     - 41.4%
     - 20.56%
     - 38.22%
   * - Metal2, (1662, 1600)
     - 15.4%
     - 20.2%
     - 34.1%
     - 24.96%
     - 36.73%
   * - Metal3, (1200, 400)
     - 19.6%
     - 11.1%
     - 29.6%
     - 22.72%
     - 31.26%
   * - Metal3, (1200, 800)
     - 23.2%
     - 3.6%
     - 19.7%
     - 23.67%
     - 32.37%
   * - Metal3, (1200, 1200)
     - 21.2%
     - 6.8%
     - 25.0%
     - 22.47%
     - 34.67%

The script took 86 s before and 97 s after, both with four threads on the
same machine. The GDS grew from 148 MB to 176 MB.

5 What was run
==============

Every run below read the GDS that the new script wrote from r011's merged
GDS, except where the old script is named.

- The kit's density deck (``density.drc``, with the kit's rule tables) found
  no marker, with the figures of section 4.
- The fill sections of the kit's extra deck (``sg13g2_maximal.drc``: AFil,
  GFil, MnFil.a1, b and d, TMnFil.a, b and d), cut out into a scratch deck
  with the deck's own layer definitions, found none. The same deck found
  M2Fil.b 11 and M4Fil.b 5 in the old script's GDS, as sign-off did.
- ``run_drc.py`` with the tables metalnfiller, topmetal1filler,
  topmetal2filler, activfiller, gatpolyfiller, offgrid and angle found no
  fill marker. Its offgrid table reports metal1_pin_Offgrid 10,240 times on
  the pins of the SRAM macros, which the fill does not touch and which
  sign-off checks as black boxes.
- A first version of the new fill broke M2Fil.a1 732 times, M3Fil.a1 242,
  M4Fil.a1 58 and M5Fil.a1 14, where two squares of a piece met across a
  corner. Such pieces are dropped since.
- A full ``run_drc.py`` with the extra deck stopped when the extra deck ran
  out of memory (exit 137). Its density, Activ, GatPoly and fill tables had
  finished without a marker.
- Sign-off's own DRC (``signoff run signoff/leola_mud.toml --only drc``,
  with ``-D variant`` pointing at a folder that holds the refilled GDS and
  r011's database) ran the main, well, density and extra decks in 3,394 s.
  It holds the GDS to the database and reports only the three markers of
  r011 that do not come from the fill:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 3394 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1369.92, 1934.69)
           fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

6 Not checked
=============

The flow was not run again, so the filled GDS of this record is not the
flow's ``6_final.gds``, and LVS was not run on it. The fill keeps 1 um from
Metal2 to Metal5 wires except in the six windows named above, where it
comes to 0.42 um. Extraction does not see fill, and the extra capacitance
on routes in those windows was not estimated.
