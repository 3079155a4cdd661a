# ============================================================================
# activity_window.py  Switching activity of one run cut to its window
# ============================================================================

import json
import os
import re
import sys

SCOPE = "leola_mud_tb/dut"
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(text):
    print(f"activity FAIL {text}")
    sys.exit(1)


def first_key(record, names):
    for name in names:
        if name in record:
            return float(record[name])
    return None


# ----------------------------------------------------------------------------
# run description
# ----------------------------------------------------------------------------
if len(sys.argv) != 3:
    fail("usage: activity_window.py RUN.json OUTPUT_DIR")
description, out_dir = sys.argv[1], sys.argv[2]
if not os.path.isfile(description):
    fail(f"no run description {description}")
try:
    with open(description) as handle:
        run = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"{description} is not JSON: {error}")

start_ns = first_key(run, ["start_ns", "from_ns", "window_start_ns", "load_start_ns"])
end_ns = first_key(run, ["end_ns", "to_ns", "window_end_ns", "load_end_ns"])
for name in ["window_ns", "window"]:
    if start_ns is None and isinstance(run.get(name), list) and len(run[name]) == 2:
        start_ns, end_ns = (float(value) for value in run[name])
if start_ns is None or end_ns is None or end_ns <= start_ns:
    fail(f"{description} gives no window in ns")

stem = os.path.splitext(description)[0]
source = run.get("file") or run.get("vcd") or run.get("saif")
if source:
    source = os.path.join(os.path.dirname(description), source)
else:
    source = next((stem + ext for ext in [".vcd", ".saif"] if os.path.isfile(stem + ext)), "")
if not os.path.isfile(source):
    fail(f"no activity file for {description}")
scope = run.get("scope", SCOPE).replace(".", "/")
os.makedirs(out_dir, exist_ok=True)

# A SAIF file carries its own duration, and is read as it is.
if source.endswith(".saif"):
    print(f"activity saif {source} {scope} {start_ns} {end_ns}")
    sys.exit(0)

# ----------------------------------------------------------------------------
# header
# ----------------------------------------------------------------------------
# Escaped names from a netlist simulation lose their backslash, so that the
# timer finds each instance by its database name.
output = os.path.join(out_dir, os.path.basename(stem) + ".vcd")
values = {}
scale = None
with open(source) as vcd, open(output, "w") as cut:
    header = []
    for line in vcd:
        header.append(line)
        if "$enddefinitions" in line:
            break
    else:
        fail(f"{source} has no $enddefinitions")
    text = "".join(header)
    match = re.search(r"\$timescale\s+(\d+)\s*([a-z]+)\s+\$end", text)
    if not match or match.group(2) not in UNITS:
        fail(f"{source} has no timescale that can be read")
    scale = int(match.group(1)) * UNITS[match.group(2)]
    text = re.sub(r"(\$(?:scope\s+\w+|var\s+\w+\s+\d+\s+\S+)\s+)\\(\S+)", r"\1\2", text)
    cut.write(text)

    # ------------------------------------------------------------------------
    # value changes
    # ------------------------------------------------------------------------
    # Values before the window are only remembered. They are written at its
    # start, then every change up to its end, and a last time stamp closes it.
    start = round(start_ns / scale)
    end = round(end_ns / scale)
    time = 0
    inside = False
    changes = 0
    for line in vcd:
        line = line.strip()
        if not line:
            continue
        if line[0] == "#":
            time = int(line[1:])
            if time > end:
                break
            if not inside and time >= start:
                inside = True
                cut.write(f"#{start}\n")
                for code, value in values.items():
                    cut.write(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n")
                if time > start:
                    cut.write(f"#{time}\n")
            elif inside:
                cut.write(f"#{time}\n")
            continue
        if line[0] == "$":
            continue
        if line[0] in "01xzXZ":
            value, code = line[0], line[1:]
        elif line[0] in "bBrR":
            parts = line.split()
            if len(parts) != 2:
                fail(f"{source}: value line '{line}' cannot be read")
            value, code = parts
        else:
            fail(f"{source}: line '{line}' cannot be read")
        if inside:
            cut.write(line + "\n")
            changes += 1
        else:
            values[code] = value
    if not inside:
        fail(f"{source} ends at {time * scale:.0f} ns, before the window starts at {start_ns:.0f} ns")
    if time < end:
        fail(f"{source} ends at {time * scale:.0f} ns, before the window ends at {end_ns:.0f} ns")
    cut.write(f"#{end}\n")

print(f"activity vcd {output} {scope} {start_ns} {end_ns} changes={changes}")
