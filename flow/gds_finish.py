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

# name, layer, long side, fill rules, global density limits
METALS = [
    ("Metal1",    8,   "x", "MFil",   "M1_j",  "M1_k"),
    ("Metal2",    10,  "y", "MFil",   "Mn_j",  "Mn_k"),
    ("Metal3",    30,  "x", "MFil",   "Mn_j",  "Mn_k"),
    ("Metal4",    50,  "y", "MFil",   "Mn_j",  "Mn_k"),
    ("Metal5",    67,  "x", "MFil",   "Mn_j",  "Mn_k"),
    ("TopMetal1", 126, "y", "TM1Fil", "TM1_c", "TM1_d"),
    ("TopMetal2", 134, "x", "TM2Fil", "TM2_c", "TM2_d"),
]
DENSITY_MARGIN = 0.05

# Activ fill reaches past the GatPoly fill across it by this much on both
# sides, as in the kit's Magic fill patterns. GFil.j, the GatPoly fill's end
# cap over Activ fill, stands in the extra rules alone, and the rule table
# holds another value under its name.
ACTIV_BEYOND_POLY = 0.5
POLY_END_CAP      = 0.18

# Metal2 to Metal5 carry the signal routes, so fill keeps 1 um from them,
# more than MFil.c asks, to keep the coupling that extraction does not see
# small. Metal1 holds only cell wiring and rails, and its fill has to fit
# between the rails.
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


def fill_area(layout, base, shapes, blocks, clearance, threads, measured=None):
    """The part of base that keeps the clearance to the shapes and lies outside the blocks, found in tiles,
    and the merged area in um2 of each of the measured layers."""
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
    totals = {}
    for number, (name, layer) in enumerate((measured or {}).items()):
        totals[name] = Total()
        tiles.input(f"layer{number}", layer)
        tiles.output(f"total{number}", totals[name])
        tiles.queue(f"_output(total{number}, (layer{number} & _tile).area, false)")
    tiles.execute("fill area")
    area.merge()
    return area, {name: total.value * layout.dbu ** 2 for name, total in totals.items()}


def place_fill(layout, top, name, shapes, area, step_x, step_y, space_x, space_y):
    """Fills the area with a new cell of the given shapes at the given steps; returns the cell and the count placed."""
    cell = layout.create_cell(name)
    for layer, shape in shapes:
        cell.shapes(layout.layer(layer, FILLER)).insert(shape)
    top.fill_region_multi(area, cell.cell_index(), cell.bbox(),
                          db.Vector(dbu(layout, step_x), 0), db.Vector(0, dbu(layout, step_y)),
                          db.Vector(dbu(layout, space_x), dbu(layout, space_y)))
    count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    return cell, count


def widened_space(width, height, space, kept):
    """The space between fill boxes that keeps the given fraction of the pattern's density."""
    pitch_area = (width + space) * (height + space) / kept
    wider = (-(width + height) + math.sqrt((width - height) ** 2 + 4 * pitch_area)) / 2
    return math.ceil(round(wider / GRID, 6)) * GRID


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
    measured = {"Activ": flat(layout, top, {ACTIV}), "GatPoly": flat(layout, top, {GATPOLY})}
    area, existing = fill_area(layout, inside, front_shapes, front_blocks, margin, arguments.threads, measured)
    shapes = [(ACTIV, box(layout, (poly_width - activ) / 2, 0, activ, activ)),
              (GATPOLY, box(layout, 0, ACTIV_BEYOND_POLY, poly_width, poly_height))]
    cell, count = place_fill(layout, top, f"{arguments.top}_fill_front", shapes, area, step, step,
                             step - poly_width, step - activ)
    densities = {}
    for name, size, low, high in (("Activ", activ * activ, "AFil_g", "AFil_g1"),
                                  ("GatPoly", poly_width * poly_height, "GFil_g", None)):
        densities[name] = (existing[name] / die_area, count * size / die_area, rules[low], rules.get(high, 1.0))

    # metals
    # Fill first keeps its wide clearance at the kit's size and space. Where
    # that leaves a layer within the margin of its upper limit, the fill is
    # spread out to twice the margin below it. Where it leaves one within the
    # margin of its lower limit, a second pass goes down to the kit's
    # clearance.
    for name, number, long_side, prefix, low, high in METALS:
        fill_x, fill_y = rules[f"{prefix}_size_x"], rules[f"{prefix}_size_y"]
        if (long_side == "x") != (fill_x >= fill_y):
            fill_x, fill_y = fill_y, fill_x
        space = rules[f"{prefix}_space"]
        if prefix == "MFil":
            narrow, to_trans = rules["MFil_c"], rules["MFil_d"]
            wide = narrow if name == "Metal1" else max(narrow, SIGNAL_CLEARANCE)
        else:
            narrow = wide = rules[f"{prefix}_c"]
            to_trans = rules[f"{prefix}_d"]
        limits = (rules[low], rules[high])
        cell_name = f"{arguments.top}_fill_{name.lower()}"
        shapes = [(number, box(layout, 0, 0, fill_x, fill_y))]

        keep_out = blocks.sized(dbu(layout, wide)) + trans.sized(dbu(layout, to_trans)) + no_metal
        area, existing = fill_area(layout, inside, flat(layout, top, {number}, blocked_cells), keep_out, wide,
                                   arguments.threads, {name: flat(layout, top, {number})})
        existing = existing[name] / die_area
        cell, count = place_fill(layout, top, cell_name, shapes, area, fill_x + space, fill_y + space, space, space)
        added = count * fill_x * fill_y / die_area

        if existing + added > limits[1] - DENSITY_MARGIN:
            kept = (limits[1] - 2 * DENSITY_MARGIN - existing) / added
            layout.delete_cell(cell.cell_index())
            added = 0.0
            if kept > 0:
                wider = widened_space(fill_x, fill_y, space, kept)
                cell, count = place_fill(layout, top, cell_name, shapes, area,
                                         fill_x + wider, fill_y + wider, wider, wider)
                added = count * fill_x * fill_y / die_area
            log(f"{name} fill spread to {kept:.2f} of its density")

        elif existing + added < limits[0] + DENSITY_MARGIN and narrow < wide:
            keep_out = blocks.sized(dbu(layout, narrow)) + trans.sized(dbu(layout, to_trans)) + no_metal
            area, _ = fill_area(layout, inside, flat(layout, top, {number}, blocked_cells), keep_out, narrow,
                                arguments.threads)
            cell, count = place_fill(layout, top, f"{cell_name}_narrow", shapes, area,
                                     fill_x + space, fill_y + space, space, space)
            added += count * fill_x * fill_y / die_area
            log(f"{name} filled again at {narrow} um clearance")
        densities[name] = (existing, added, *limits)

    # summary
    # These figures are the fill's own count, for the log. The kit's density
    # deck is the check.
    log(f"{'layer':<10} {'drawn':>7} {'fill':>7} {'total':>7}  limits")
    for name, (existing, added, low, high) in densities.items():
        log(f"{name:<10} {100 * existing:6.2f}% {100 * added:6.2f}% {100 * (existing + added):6.2f}%  "
            f"{100 * low:.0f} to {100 * high:.0f}%")

    # output
    temporary = arguments.output.with_suffix(".partial.gds")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(str(temporary), options)
    temporary.replace(arguments.output)
    log(f"wrote {arguments.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
