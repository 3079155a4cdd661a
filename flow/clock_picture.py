# ============================================================================
# clock_picture.py  Clock tree picture, nets coloured by root gate
# ============================================================================

import argparse
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import write_png

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

COLOURS = {
    "u_gate_dec":   (220, 60, 60),
    "u_gate_eng":   (60, 90, 220),
    "u_gate_wsp":   (0, 160, 160),
    "u_gate_res":   (60, 170, 60),
    "u_gate_out":   (200, 150, 0),
    "u_gate_seq":   (110, 70, 30),
    "u_gate_smprd": (120, 120, 20),
    "u_gate_smpwr": (160, 160, 60),
    "u_gate_bist":  (230, 120, 200),
    "trunk":        (0, 0, 0),
}

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = args.width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray([255] * (args.width * height * 3))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def plot(x, y, colour):
    px = int((x - die.xMin()) * scale)
    py = height - 1 - int((y - die.yMin()) * scale)
    if 0 <= px < args.width and 0 <= py < height:
        index = (py * args.width + px) * 3
        pixels[index:index + 3] = bytes(colour)


def line(a, b, colour):
    steps = int(max(abs(b[0] - a[0]), abs(b[1] - a[1])) * scale) + 1
    for step in range(steps + 1):
        plot(a[0] + (b[0] - a[0]) * step // steps, a[1] + (b[1] - a[1]) * step // steps, colour)


# The group of a clock net is the root gate above it, found by walking up
# through the drivers of the clock nets.
groups = {}


def group_of(net, depth=0):
    if net.getName() in groups:
        return groups[net.getName()]
    group = "trunk"
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            name = inst.getName()
            if name.startswith("u_core/u_clkrst/u_gate_") and name.endswith("/u_gate"):
                group = name.split("/")[2]
            elif depth < 60:
                for pin in ("A", "CLK", "A0"):
                    source = inst.findITerm(pin)
                    if source is not None and source.getNet() is not None:
                        group = group_of(source.getNet(), depth + 1)
                        break
    groups[net.getName()] = group
    return group


for macro in block.getInsts():
    if macro.getMaster().isBlock():
        box = macro.getBBox()
        for x in range(box.xMin(), box.xMax(), max(1, int(1 / scale))):
            plot(x, box.yMin(), (150, 150, 150))
            plot(x, box.yMax(), (150, 150, 150))
        for y in range(box.yMin(), box.yMax(), max(1, int(1 / scale))):
            plot(box.xMin(), y, (150, 150, 150))
            plot(box.xMax(), y, (150, 150, 150))

nets = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    driver = None
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst()
        else:
            loads.append(iterm.getInst())
    if driver is None or driver.getMaster().isPad():
        continue
    colour = COLOURS.get(group_of(net), COLOURS["trunk"])
    for load in loads:
        line(centre(driver), centre(load), colour)
    nets += 1

write_png(args.png, args.width, height, pixels)
print(f"clock picture: {nets} clock nets drawn into {args.png}")
