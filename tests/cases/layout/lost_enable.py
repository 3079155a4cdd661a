# ============================================================================
# lost_enable.py  Idle dump without the decision unit's gate enable
# ============================================================================
# Usage: lost_enable.py SOURCE_DIR GRAPH TARGET_DIR
# The full and partial runs stay as they are. The idle dump is copied with
# the declaration of the decision unit's root gate enable renamed, the net
# that GRAPH (the power check's gated_clocks_graph.txt) gives for that gate,
# so that its pulses and those of every gate below it cannot be counted.
# The power check must fail on it rather than fall back on the timer's
# estimate.

import json
import os
import sys

source, graph, target = sys.argv[1:4]
gate = "u_core/u_clkrst/u_gate_dec/u_gate"
os.makedirs(target, exist_ok=True)
for run in ("workload", "partial"):
    for suffix in ("json", "vcd"):
        name = os.path.join(source, f"{run}.{suffix}")
        if not os.path.isfile(name):
            sys.exit(f"no {name}")
        link = os.path.join(target, f"{run}.{suffix}")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.realpath(name), link)

enable = None
for line in open(graph):
    words = line.split()
    if len(words) == 6 and words[0] == "gate" and words[1] == gate:
        enable = words[4]
if enable is None:
    sys.exit(f"{graph} has no clock gate {gate}")

description = json.load(open(os.path.join(source, "idle.json")))
description["file"] = "idle.vcd"
json.dump(description, open(os.path.join(target, "idle.json"), "w"), indent=2)

renamed = 0
with open(os.path.join(source, "idle.vcd"), "rb") as vcd, open(os.path.join(target, "idle.vcd"), "wb") as out:
    for line in vcd:
        words = line.split()
        if len(words) >= 5 and words[0] == b"$var" and words[4] == enable.encode():
            line = line.replace(b" " + enable.encode() + b" ", b" " + enable.encode() + b"_lost ")
            renamed += 1
        out.write(line)
        if line.startswith(b"$enddefinitions"):
            break
    while True:
        block = vcd.read(1 << 24)
        if not block:
            break
        out.write(block)
if renamed == 0:
    sys.exit(f"no declaration of {enable} in the idle dump")
print(f"lost_enable: {enable} renamed in {renamed} declarations of the idle dump")
