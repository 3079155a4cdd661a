# ============================================================================
# tm2_spacing.py  TopMetal2 spacing of wide lines (TM2.bR)
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("--top", default="")
parser.add_argument("--layers", default="134/0")
parser.add_argument("--width", type=float, default=5.0)
parser.add_argument("--space", type=float, default=5.0)
parser.add_argument("--run", type=float, default=50.0)
parser.add_argument("--report", default="")
args = parser.parse_args()


def finish(verdict, text):
    print(f"CHECK tm2_spacing {verdict} {text}")
    sys.exit(0 if verdict == "PASS" else 1)


# ----------------------------------------------------------------------------
# layout
# ----------------------------------------------------------------------------
if not os.path.isfile(args.layout):
    finish("FAIL", f"no layout {args.layout}")

layout = db.Layout()
layout.read(args.layout)
if args.top:
    top = layout.cell(args.top)
elif len(layout.top_cells()) == 1:
    top = layout.top_cell()
else:
    top = None
if top is None:
    finish("FAIL", f"no single top cell in {args.layout}")

dbu = layout.dbu
metal = db.Region()
for spec in args.layers.split(","):
    layer, datatype = (int(value) for value in spec.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is not None:
        metal.insert(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    finish("FAIL", f"no TopMetal2 shapes on {args.layers} in {top.name}")

# ----------------------------------------------------------------------------
# wide parts
# ----------------------------------------------------------------------------
# Shrinking by half the width and growing back keeps only the parts of a
# line wider than the width. A line of exactly that width disappears, as the
# rule asks for lines wider than it. Only the outline edges of the wide
# parts border a wide line, so the cut edges inside a polygon are dropped.
half = round(args.width / 2 / dbu)
wide = metal.sized(-half).sized(half) & metal
wide_edges = wide.edges() & metal.edges()

# ----------------------------------------------------------------------------
# close parallel runs
# ----------------------------------------------------------------------------
# Every pair of edges closer than the space over a run longer than the limit
# is found first, notches within one polygon included. A pair counts when the
# wide outline along one of its edges faces the other edge for longer than
# the run.
space = round(args.space / dbu)
run = round(args.run / dbu)
close = metal.space_check(space, False, db.Region.Euclidian, None, run + 1, None)


def facing_length(edge, other):
    direction = db.DVector(edge.p2 - edge.p1)
    length = direction.length()
    if length == 0:
        return 0.0
    unit = direction / length
    ends = sorted([unit.sprod(db.DVector(other.p1 - edge.p1)),
                   unit.sprod(db.DVector(other.p2 - edge.p1))])
    return max(0.0, min(length, ends[1]) - max(0.0, ends[0]))


markers = []
for pair in close.each():
    longest = 0.0
    for edge, other in ((pair.first, pair.second), (pair.second, pair.first)):
        for part in (db.Edges([edge]) & wide_edges).each():
            longest = max(longest, facing_length(part, other))
    if longest > run:
        markers.append((pair, longest * dbu, pair.distance() * dbu))

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
box = metal.bbox()
print(f"layout      {args.layout} ({top.name})")
print(f"layers      {args.layers}")
print(f"rule        space {args.space} um where a line is wider than {args.width} um "
      f"and the run exceeds {args.run} um")
print(f"polygons    {metal.count()} merged, {wide.count()} wide parts")
print(f"extent      {box.left * dbu:.1f} {box.bottom * dbu:.1f} {box.right * dbu:.1f} {box.top * dbu:.1f} um")
print(f"close runs  {close.count()} under {args.space} um, {len(markers)} beside a wide line")

lines = []
for pair, length, distance in markers:
    centre = pair.bbox().center()
    lines.append(f"TM2.bR at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f}) um: "
                 f"{distance:.3f} um apart over {length:.1f} um")
for line in lines[:20]:
    print(line)
if len(lines) > 20:
    print(f"... {len(lines) - 20} more")
if args.report:
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + ("\n" if lines else ""))

figures = f"polygons={metal.count()} wide={wide.count()} markers={len(markers)}"
finish("FAIL" if markers else "PASS", figures)
