# ============================================================================
# tm2_lines.py  TopMetal2 line pairs near the TM2.bR limit
# ============================================================================

import sys

import klayout.db as db

# Three pairs break the rule (wide pair, wide beside narrow, notch of a U);
# the others keep to it by width, space or run.
PAIRS = {
    "wide pair 3 um apart":          [(0, 0, 100, 10), (0, 13, 100, 23)],
    "wide and narrow 3 um apart":    [(0, 100, 100, 110), (0, 113, 100, 115)],
    "narrow pair 3 um apart":        [(0, 200, 100, 204), (0, 207, 100, 211)],
    "wide pair with a 40 um run":    [(0, 300, 100, 310), (60, 313, 160, 323)],
    "notch of a wide U":             [(0, 400, 100, 410), (0, 413, 100, 423), (0, 400, 10, 423)],
    "wide pair 6 um apart":          [(0, 500, 100, 510), (0, 516, 100, 526)],
    "5.0 um lines 3 um apart":       [(0, 600, 100, 605), (0, 608, 100, 613)],
    "narrow straps off a wide ring": [(0, 700, 10, 800), (10, 750, 200, 752), (10, 755, 200, 757)],
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_lines")
metal = layout.layer(134, 0)
for boxes in PAIRS.values():
    for box in boxes:
        top.shapes(metal).insert(db.DBox(*box))
layout.write(sys.argv[1])
