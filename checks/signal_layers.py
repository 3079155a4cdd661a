# ============================================================================
# signal_layers.py  Signal routing held to Metal1 to Metal5
# ============================================================================
"""Reads the NETS section of a routed DEF and fails on any signal or clock
wire or via above the top signal layer. Port pins are not wires, so the bond
pads on TopMetal2 are left out."""

import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
ABOVE_VIAS = re.compile(r"TopVia|Via5", re.IGNORECASE)


def main():
    if len(sys.argv) != 2:
        print("CHECK signal_layers FAIL usage: signal_layers.py DEF")
        return 1
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"CHECK signal_layers FAIL cannot read {sys.argv[1]}: {error}")
        return 1

    in_nets = False
    net = None
    nets = 0
    segments = 0
    misses = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            in_nets = True
            continue
        if words[:2] == ["END", "NETS"]:
            in_nets = False
            continue
        if not in_nets:
            continue
        if words[0] == "-":
            net = words[1]
            nets += 1
            continue
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layer = words[index + 1]
                segments += 1
                if layer not in ALLOWED:
                    misses.append(f"{net} on {layer}")
        for word in words:
            if ABOVE_VIAS.search(word):
                misses.append(f"{net} through {word}")

    if nets == 0 or segments == 0:
        print(f"CHECK signal_layers FAIL no routed nets found in {sys.argv[1]}")
        return 1
    figures = f"nets={nets} segments={segments} above={len(misses)}"
    if misses:
        for miss in misses[:20]:
            print(f"above Metal5: {miss}")
        print(f"CHECK signal_layers FAIL {figures}")
        return 1
    print(f"CHECK signal_layers PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
