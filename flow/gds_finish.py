# ============================================================================
# gds_finish.py  Seal ring and density fill of the final GDS
# ============================================================================

import argparse
import json
import math
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

KIT        = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
RULES      = KIT / "tech" / "drc" / "rule_decks" / "sg13g2_tech_default.json"
SEALRING   = KIT / "tech" / "scripts" / "sealring.py"

ROW_HEIGHT = 3.78
GRID       = 0.005
FILLER     = 22
TILE       = 200.0
BORDER     = 15.0

# ----------------------------------------------------------------------------
# layers
# ----------------------------------------------------------------------------
ACTIV        = 1
GATPOLY      = 5
TRANS        = 26
EDGE_SEAL    = 39
NO_METAL     = 160
PR_BOUNDARY  = (189, 4)
FRONT_END    = (1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46)

# name, layer, fill rules, global density limits
METALS = [
    ("Metal1",    8,   "MFil",   "M1_j",  "M1_k"),
    ("Metal2",    10,  "MFil",   "Mn_j",  "Mn_k"),
    ("Metal3",    30,  "MFil",   "Mn_j",  "Mn_k"),
    ("Metal4",    50,  "MFil",   "Mn_j",  "Mn_k"),
    ("Metal5",    67,  "MFil",   "Mn_j",  "Mn_k"),
    ("TopMetal1", 126, "TM1Fil", "TM1_c", "TM1_d"),
    ("TopMetal2", 134, "TM2Fil", "TM2_c", "TM2_d"),
]

# Fill is measured as the kit's density deck measures it, drawn shapes and
# fill merged in the deck's own windows, so a small margin is enough.
DENSITY_MARGIN = 0.02

# Activ fill reaches past the GatPoly fill across it by this much on both
# sides, as in the kit's Magic fill patterns. GFil.j, the GatPoly fill's end
# cap over Activ fill, stands in the extra rules alone, and the rule table
# holds another value under its name.
ACTIV_BEYOND_POLY = 0.5
POLY_END_CAP      = 0.18

# MFil.a1 and MFil.b, the least width of Metal1 to Metal5 fill and the
# least space between fill shapes, also stand in the extra rules alone, at
# 1.0 and 0.42 um. The rule table holds 2.0 and 0.6 um under these names.
# The kit's own metal fill uses 1 um squares.
METAL_FILL_WIDTH = 1.0
METAL_FILL_SPACE = 0.42

# Metal fill squares start at the least space apart. The space grows in
# these steps while a layer comes within the margin of an upper limit.
SPACE_STEPS = (1, 2, 3, 5)

# Metal2 to Metal5 carry the signal routes, so fill keeps 1 um from them,
# more than MFil.c asks, to keep the coupling that extraction does not see
# small. In a density window that falls short at that clearance, and on a
# layer that falls short as a whole, fill goes down to MFil.c. Metal1 holds
# only cell wiring and rails, and its fill has to fit between the rails.
SIGNAL_CLEARANCE = 1.0


def log(text):
    print(f"gds_finish: {text}", flush=True)


def fail(text):
    print(f"gds_finish: ERROR: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def dbu(layout, microns):
    return round(microns / layout.dbu)


def layers_numbered(layout, numbers):
    return [index for index, info in zip(layout.layer_indexes(), layout.layer_infos()) if info.layer in numbers]


def flat(layout, top, numbers, skipped=()):
    """Shapes on every datatype of the given layer numbers, below top but not inside the skipped cells."""
    shapes = db.RecursiveShapeIterator(layout, top, layers_numbered(layout, numbers))
    if skipped:
        shapes.unselect_cells(list(skipped))
    return shapes


def drawn(layout, top, number):
    """Drawing shapes (datatype 0) of one layer below top, which the density deck counts with the fill."""
    index = layout.find_layer(number, 0)
    return db.RecursiveShapeIterator(layout, top, index) if index is not None else db.Region()


# ----------------------------------------------------------------------------
# seal ring
# ----------------------------------------------------------------------------
def make_sealring(die, folder):
    """Runs the kit's generator and returns its layout, checked against the die."""
    output = folder / "sealring.gds"
    environment = os.environ | {"PDK": "ihp-sg13g2", "KLAYOUT_PATH": str(KIT)}

    # The generator hands its width argument to the cell's y extent, so the
    # first run may come out turned by a quarter. Its boundary box decides.
    for width, height in ((die.height(), die.width()), (die.width(), die.height())):
        output.unlink(missing_ok=True)
        command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(SEALRING),
                   "-rd", f"width={width}", "-rd", f"height={height}",
                   "-rd", f"offset_x={die.left}", "-rd", f"offset_y={die.bottom}",
                   "-rd", f"output={output}"]
        run = subprocess.run(command, env=environment, capture_output=True, text=True)
        (folder / "sealring.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not output.exists():
            fail(f"sealring.py stopped with code {run.returncode}, see {folder / 'sealring.log'}")
        seal = db.Layout()
        seal.read(str(output))
        boundary = db.Region(seal.top_cell().begin_shapes_rec(seal.layer(EDGE_SEAL, 4))).bbox().to_dtype(seal.dbu)
        if boundary == die:
            return seal
    fail(f"seal ring boundary {boundary} does not match the die {die}")


# ----------------------------------------------------------------------------
# fill
# ----------------------------------------------------------------------------
class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, column, row, tile, value, dbu, clip):
        self.value += value


def free_area(layout, base, shapes, blocks, clearance, threads):
    """The part of base that keeps the clearance to the shapes and lies outside the blocks, found in tiles."""
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = threads
    tiles.frame = base.bbox().to_dtype(layout.dbu)
    tiles.tile_size(TILE, TILE)
    tiles.tile_border(BORDER, BORDER)
    tiles.input("base", base)
    tiles.input("shapes", shapes)
    tiles.input("blocks", blocks)
    tiles.var("clearance", dbu(layout, clearance))
    area = db.Region()
    tiles.output("area", area)
    tiles.queue("_output(area, base - shapes.sized(clearance) - blocks)")
    tiles.execute("free area")
    area.merge()
    return area


def merged_areas(layout, shapes, frames, threads):
    """The merged area in um2 of the shapes inside each of the frames, found in tiles."""
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = threads
    outline = db.DBox()
    for frame in frames:
        outline += frame
    tiles.frame = outline
    tiles.tile_size(TILE, TILE)
    tiles.input("shapes", shapes)
    totals = [Total() for frame in frames]
    script = ["var clipped = shapes & _tile"]
    for number, (frame, total) in enumerate(zip(frames, totals)):
        tiles.var(f"frame{number}", frame.to_itype(layout.dbu))
        tiles.output(f"total{number}", total)
        script.append(f"_output(total{number}, clipped.area(frame{number}), false)")
    tiles.queue("; ".join(script))
    tiles.execute("merged area")
    return [total.value * layout.dbu ** 2 for total in totals]


def density_windows(die, size):
    """The kit's density windows: a grid at half their size from the die's corner, and a last row and column that
    end on its far edges."""
    step = size / 2
    starts = []
    for low, length in ((die.left, die.width()), (die.bottom, die.height())):
        count = max(1 + math.floor((length - size) / step), 1)
        edges = [low + index * step for index in range(count)]
        if length > size + (count - 1) * step:
            edges.append(low + length - size)
        starts.append(edges)
    return [db.DBox(left, bottom, left + size, bottom + size) & die for left in starts[0] for bottom in starts[1]]


def squares(layout, die, frame, size, space):
    """Squares of the given size and space, laid from the die's corner over the frame."""
    pitch, side = dbu(layout, size + space), dbu(layout, size)
    origin = die.to_itype(layout.dbu).p1
    first_x = origin.x + (frame.left - origin.x) // pitch * pitch
    first_y = origin.y + (frame.bottom - origin.y) // pitch * pitch
    grid = db.Region()
    for left in range(first_x, frame.right, pitch):
        for bottom in range(first_y, frame.top, pitch):
            grid.insert(db.Box(left, bottom, left + side, bottom + side))
    return grid


def fill_pieces(layout, area, grid, width, space):
    """The area cut by the squares, with every part narrower than the width taken off."""
    half = dbu(layout, width / 2)
    pieces = (area & grid).sized(-half).sized(half)

    # Taking off parts with a square can leave two parts that meet only
    # across a corner, narrower than the width there, or two parts closer
    # than the fill space where a neck between them went. Such pieces are
    # dropped too.
    faults = pieces.width_check(dbu(layout, width)).edges() + pieces.space_check(dbu(layout, space)).edges()
    return pieces.not_interacting(faults)


def place_fill(layout, top, name, shapes, area, step_x, step_y, space_x, space_y):
    """Fills the area with a new cell of the given shapes at the given steps; returns the cell and the count placed."""
    cell = layout.create_cell(name)
    for layer, shape in shapes:
        cell.shapes(layout.layer(layer, FILLER)).insert(shape)
    outline = cell.bbox()

    # Each pass keeps one pattern origin for the whole area and fills only
    # what the earlier passes left at their space. KLayout's iterated fill,
    # with an origin of its own for each part, left fill of different passes
    # closer than that space (M2Fil.b and M4Fil.b in run r011).
    placed = db.Region()
    count = 0
    for shift_x, shift_y in ((0, 0), (0.5, 0.5), (0.5, 0), (0, 0.5)):
        remaining = area - placed.sized(dbu(layout, space_x), dbu(layout, space_y))
        holder = layout.create_cell(f"{name}_pass")
        origin = db.Point(dbu(layout, snap(shift_x * step_x)), dbu(layout, snap(shift_y * step_y)))
        holder.fill_region(remaining, cell.cell_index(), outline, db.Vector(dbu(layout, step_x), 0),
                           db.Vector(0, dbu(layout, step_y)), origin, None, db.Vector(), None, db.Box())
        for instance in holder.each_inst():
            for transformation in instance.cell_inst.each_trans():
                placed.insert(outline.transformed(transformation))
                count += 1
            top.insert(instance.cell_inst)
        layout.delete_cell(holder.cell_index())
    return cell, count


def snap(microns):
    return round(microns / GRID) * GRID


def box(layout, left, bottom, width, height):
    return db.Box(dbu(layout, left), dbu(layout, bottom), dbu(layout, left + width), dbu(layout, bottom + height))


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    started = time.time()
    rules = json.loads(RULES.read_text())["drc_rules"]
    arguments.work.mkdir(parents=True, exist_ok=True)

    # design
    layout = db.Layout()
    layout.read(str(arguments.input))
    if not layout.has_cell(arguments.top):
        fail(f"{arguments.input} has no cell {arguments.top}")
    top = layout.cell(arguments.top)
    if len(layout.top_cells()) != 1:
        fail(f"{arguments.input} has top cells {[cell.name for cell in layout.top_cells()]}")
    boundary = layout.find_layer(*PR_BOUNDARY)
    die = db.Region(top.shapes(boundary)).bbox().to_dtype(layout.dbu) if boundary is not None else db.DBox()
    if die.empty() or not top.dbbox().inside(die):
        fail(f"the die area {die} on {PR_BOUNDARY} does not hold the layout {top.dbbox()}")
    log(f"read {arguments.input} in {time.time() - started:.0f} s, die {die}")

    # instances by kind
    standard, wiring, blocks = set(), set(), db.Region()
    cells = db.Region()
    for instance in top.each_inst():
        master = instance.cell
        if master.name.startswith("VIA_"):
            wiring.add(master.cell_index())
            continue
        cells.insert(instance.bbox())
        outline = master.dbbox_per_layer(boundary)
        if not outline.empty() and abs(outline.height() - ROW_HEIGHT) < 1e-3:
            standard.add(master.cell_index())
        else:
            blocks.insert(instance.bbox())
    blocked_cells = {instance.cell_index for instance in top.each_inst()} - standard - wiring
    blocks.merge()
    cells.merge()
    log(f"{len(standard)} standard cell masters, {len(blocked_cells)} macro and pad masters")

    # seal ring
    seal = make_sealring(die, arguments.work)
    if abs(seal.dbu - layout.dbu) > 1e-9:
        fail(f"seal ring unit {seal.dbu} um differs from the design's {layout.dbu} um")
    edge_seal = db.Region(seal.top_cell().begin_shapes_rec(seal.layer(EDGE_SEAL, 0))).merged()
    inside = edge_seal.holes().sized(-dbu(layout, rules["Seal_b"]))
    top.copy_tree(seal.top_cell())
    if inside.is_empty():
        fail("the seal ring encloses no area")
    log(f"seal ring from {arguments.work / 'sealring.gds'}, fill inside {inside.bbox().to_dtype(layout.dbu)}")

    # keep-outs for every layer
    no_metal = db.Region(flat(layout, top, {NO_METAL}))
    trans = db.Region(flat(layout, top, {TRANS}))

    # Activ and GatPoly
    # Both fills stay out of every cell, and each GatPoly fill crosses one
    # Activ fill square.
    die_area = die.area()
    activ = rules["AFil_size_x"]
    step = activ + rules["AFil_space"]
    poly_width = min(rules["GFil_a"], step - rules["GFil_c"])
    poly_height = activ - 2 * ACTIV_BEYOND_POLY
    if (poly_width - activ) / 2 < POLY_END_CAP or poly_height < rules["GFil_b"]:
        fail(f"GatPoly fill of {poly_width} x {poly_height} um does not fit the Activ fill of {activ} um")
    margin = max(rules[name] for name in ("AFil_c", "AFil_d", "AFil_e", "GFil_d", "GFil_e", "GFil_f"))
    front_blocks = (cells.sized(dbu(layout, margin)) + blocks.sized(dbu(layout, max(margin, rules["AFil_i"])))
                    + trans.sized(dbu(layout, margin)))
    front_shapes = flat(layout, top, set(FRONT_END), standard | blocked_cells)
    area = free_area(layout, inside, front_shapes, front_blocks, margin, arguments.threads)
    shapes = [(ACTIV, box(layout, (poly_width - activ) / 2, 0, activ, activ)),
              (GATPOLY, box(layout, 0, ACTIV_BEYOND_POLY, poly_width, poly_height))]
    cell, count = place_fill(layout, top, f"{arguments.top}_fill_front", shapes, area, step, step,
                             step - poly_width, step - activ)
    front = []
    for name, number, size, low, high in (("Activ", ACTIV, activ * activ, "AFil_g", "AFil_g1"),
                                          ("GatPoly", GATPOLY, poly_width * poly_height, "GFil_g", None)):
        existing = merged_areas(layout, drawn(layout, top, number), [die], arguments.threads)[0] / die_area
        front.append((name, existing, count * size / die_area, rules[low], rules.get(high, 1.0)))

    # metals
    # Fill is the free area cut into squares of the kit's largest fill size,
    # less every part narrower than its least fill width. It keeps the wide
    # clearance from wires first, and goes down to the narrow one in the
    # density windows that fall short of the lower limit.
    windows = density_windows(die, rules["MFil_h_w"])
    metals = []
    for name, number, prefix, low, high in METALS:
        if prefix == "MFil":
            size, width, space = rules["MFil_a2"], METAL_FILL_WIDTH, METAL_FILL_SPACE
            narrow, to_trans = rules["MFil_c"], rules["MFil_d"]
            wide = narrow if name == "Metal1" else max(narrow, SIGNAL_CLEARANCE)
            frames = [die] + windows
            lows = [rules[low]] + [rules["MFil_h"]] * len(windows)
            highs = [rules[high]] + [rules["MFil_k"]] * len(windows)
        else:
            size, width, space = rules[f"{prefix}_a1"], rules[f"{prefix}_a"], rules[f"{prefix}_b"]
            narrow = wide = rules[f"{prefix}_c"]
            to_trans = rules[f"{prefix}_d"]
            frames, lows, highs = [die], [rules[low]], [rules[high]]
        boxes = [frame.to_itype(layout.dbu) for frame in frames]
        existing = merged_areas(layout, drawn(layout, top, number), frames, arguments.threads)
        wires = flat(layout, top, {number}, blocked_cells)
        keep_out = trans.sized(dbu(layout, to_trans)) + no_metal
        free = {}
        for clearance in (wide, narrow):
            if clearance not in free:
                free[clearance] = free_area(layout, inside, wires, blocks.sized(dbu(layout, clearance)) + keep_out,
                                            clearance, arguments.threads)

        for factor in SPACE_STEPS:
            gap = snap(space * factor)
            grid = squares(layout, die, inside.bbox(), size, gap)
            fill = fill_pieces(layout, free[wide], grid, width, space)
            densities = [(area + fill.area(frame) * layout.dbu ** 2) / frame.area() / layout.dbu ** 2
                         for area, frame in zip(existing, boxes)]
            short = [frame for frame, density, limit in zip(boxes, densities, lows) if density < limit + DENSITY_MARGIN]
            closer = ""
            if short and narrow < wide:
                if densities[0] < lows[0] + DENSITY_MARGIN:
                    chosen, closer = grid, "the whole die"
                else:
                    chosen, closer = grid.interacting(db.Region(short)), f"{len(short)} windows"
                fill = fill.not_interacting(chosen) + fill_pieces(layout, free[narrow], chosen, width, space)
                densities = [(area + fill.area(frame) * layout.dbu ** 2) / frame.area() / layout.dbu ** 2
                             for area, frame in zip(existing, boxes)]
            if all(density <= limit - DENSITY_MARGIN for density, limit in zip(densities, highs)):
                break

        cell = layout.create_cell(f"{arguments.top}_fill_{name.lower()}")
        cell.shapes(layout.layer(number, FILLER)).insert(fill)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
        if closer:
            log(f"{name} fill at {narrow} um clearance in {closer}, at {wide} um elsewhere")
        for frame, density, limit, upper in zip(boxes, densities, lows, highs):
            if not limit <= density <= upper:
                open_area = free[narrow].area(frame) / frame.area()
                log(f"{name} reaches {100 * density:.2f}% against {100 * limit:.0f} to {100 * upper:.0f}% in "
                    f"{frame.to_dtype(layout.dbu)}, with {100 * open_area:.2f}% of it free at {narrow} um clearance")
        window_range = ""
        if len(densities) > 1:
            window_range = f"{100 * min(densities[1:]):5.2f} to {100 * max(densities[1:]):5.2f}%"
        metals.append((name, existing[0] / die_area, fill.area() * layout.dbu ** 2 / die_area, window_range,
                       lows[0], highs[0], gap))

    # summary
    # Drawn and fill areas are merged as the kit's density deck merges them,
    # but the deck stays the check.
    log(f"{'layer':<10} {'drawn':>7} {'fill':>7} {'total':>7}  {'windows':>15}  {'limits':>10}  space")
    for name, existing, added, low, high in front:
        log(f"{name:<10} {100 * existing:6.2f}% {100 * added:6.2f}% {100 * (existing + added):6.2f}%  "
            f"{'':>15}  {100 * low:3.0f} to {100 * high:3.0f}%")
    for name, existing, added, window_range, low, high, gap in metals:
        log(f"{name:<10} {100 * existing:6.2f}% {100 * added:6.2f}% {100 * (existing + added):6.2f}%  "
            f"{window_range:>15}  {100 * low:3.0f} to {100 * high:3.0f}%  {gap:.2f} um")

    # output
    temporary = arguments.output.with_suffix(".partial.gds")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(str(temporary), options)
    temporary.replace(arguments.output)
    log(f"wrote {arguments.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
