# ============================================================================
# picture.py  Layout picture of a run, by unit and congestion
# ============================================================================
"""Draws the outlines written by picture_dump.tcl into a PNG, with optional
global-route overflow from a congestion report laid over them."""

import argparse
import re
import struct
import zlib

COLOURS = {
    "pad":      (112, 112, 0),
    "macro":    (150, 150, 150),
    "u_dec":    (220, 60, 60),
    "u_xform":  (60, 90, 220),
    "u_resid":  (60, 170, 60),
    "u_out":    (200, 150, 0),
    "u_smp_in": (120, 120, 20),
    "u_seq":    (110, 70, 30),
    "u_ring":   (150, 20, 150),
    "u_mbist":  (230, 120, 200),
    "u_clkrst": (0, 0, 0),
    "other":    (0, 160, 160),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--congestion", help="global-route congestion report")
    args = parser.parse_args()

    boxes = []
    die = core = None
    with open(args.dump) as dump:
        for line in dump:
            kind, *values = line.split()
            values = [int(v) for v in values]
            if kind == "die":
                die = values
            elif kind == "core":
                core = values
            else:
                boxes.append((kind, values))
    if die is None:
        raise SystemExit("picture: no die outline in " + args.dump)

    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255, 255, 255] * width * height)

    def fill(box, colour, blend=1.0):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, max(x0, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, max(y0, int((die[3] - box[1]) * scale)))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                index = (y * width + x) * 3
                for channel in range(3):
                    old = pixels[index + channel]
                    pixels[index + channel] = int(old + (colour[channel] - old) * blend)

    fill(die, (90, 90, 90))
    fill(core, (235, 235, 235))
    order = {"pad": 0, "macro": 1}
    for kind, box in sorted(boxes, key=lambda item: order.get(item[0], 2)):
        fill(box, COLOURS.get(kind, COLOURS["other"]))

    # Overflow is drawn as translucent red on each congested global-route cell.
    if args.congestion:
        text = open(args.congestion).read()
        pattern = r"overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
        for match in re.finditer(pattern, text, re.S):
            overflow = int(match.group(1))
            box = [float(v) * 1000 for v in match.groups()[1:]]
            fill(box, (255, 0, 0), min(1.0, 0.25 + 0.15 * overflow))

    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
