# ============================================================================
# thin_idle.py  Idle activity whose dump has lost the decision unit's pins
# ============================================================================
# Usage: thin_idle.py SOURCE_DIR TARGET_DIR
# The full and partial runs stay as they are. The idle dump keeps its
# header and values but drops the declarations inside every instance scope
# of the decision unit (u_core/u_dec/...), so that about a third of the
# design's pins have no activity. The power check must fail its annotation
# floor on it.

import json
import os
import sys

source, target = sys.argv[1:3]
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

description = json.load(open(os.path.join(source, "idle.json")))
description["file"] = "idle.vcd"
json.dump(description, open(os.path.join(target, "idle.json"), "w"), indent=2)

dropped = 0
depth_in_unit = 0
with open(os.path.join(source, "idle.vcd"), "rb") as vcd, open(os.path.join(target, "idle.vcd"), "wb") as out:
    for line in vcd:
        words = line.split()
        if words[:1] == [b"$scope"]:
            if depth_in_unit or words[2].startswith(b"u_core/u_dec/"):
                depth_in_unit += 1
        elif words[:1] == [b"$upscope"]:
            if depth_in_unit:
                depth_in_unit -= 1
        elif words[:1] == [b"$var"] and depth_in_unit:
            dropped += 1
            continue
        out.write(line)
        if b"$enddefinitions" in line:
            break
    for block in iter(lambda: vcd.read(1 << 20), b""):
        out.write(block)
print(f"thin_idle: {dropped} declarations of the decision unit dropped from the idle dump")
if dropped == 0:
    sys.exit("thin_idle: nothing dropped")
