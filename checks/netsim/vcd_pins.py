# ============================================================================
# vcd_pins.py  Pins left out of an activity dump added by alias
# ============================================================================

import os
import re
import sys

# Usage: vcd_pins.py VCD HIDDEN_PINS SCOPE
# Each line of HIDDEN_PINS names an instance and a pin, then either "net"
# and the net of the design's scope that carries the pin's value, or
# "constant" and the pin's value. A pin on a net is declared under the
# instance with the net's identifier, so that it changes with it. Constant
# pins share two new identifiers whose values are set at the first time.


def fail(text):
    print(f"VCDPINS FAIL {text}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: vcd_pins.py VCD HIDDEN_PINS SCOPE")
path, hidden_file, scope = sys.argv[1:]
for name in (path, hidden_file):
    if not os.path.isfile(name):
        fail(f"no file {name}")

# ----------------------------------------------------------------------------
# header
# ----------------------------------------------------------------------------
vcd = open(path, "rb")
header = []
for line in vcd:
    header.append(line.decode())
    if b"$enddefinitions" in line:
        break
else:
    fail(f"{path} has no $enddefinitions")

# Identifiers of the one-bit signals declared directly in the scope, and the
# header line that closes it.
codes = {}
stack = []
close = None
for number, line in enumerate(header):
    words = line.split()
    if words[:1] == ["$scope"]:
        stack.append(words[2])
    elif words[:1] == ["$upscope"]:
        if "/".join(stack) == scope:
            close = number
        stack.pop()
    elif words[:1] == ["$var"] and "/".join(stack) == scope and words[2] == "1":
        codes[words[4]] = words[3]
if close is None:
    fail(f"{path} has no scope {scope}")

# ----------------------------------------------------------------------------
# aliases
# ----------------------------------------------------------------------------
constant_codes = {}
for value in ("0", "1"):
    code = f"netsim{value}"
    while code in codes.values():
        code += "_"
    constant_codes[value] = code

pins = {}
missing = []
used = set()
for line in open(hidden_file):
    words = line.split()
    if len(words) != 4:
        continue
    instance, pin, kind, value = words
    if kind == "constant" and value in constant_codes:
        pins.setdefault(instance, []).append((pin, constant_codes[value]))
        used.add(value)
    elif kind == "net" and value in codes:
        pins.setdefault(instance, []).append((pin, codes[value]))
    else:
        missing.append(f"{instance}/{pin}")
added = []
for value in sorted(used):
    added.append(f"   $var wire 1 {constant_codes[value]} netsim_constant_{value} $end\n")
for instance in sorted(pins):
    added.append(f"   $scope module {instance} $end\n")
    for pin, code in pins[instance]:
        added.append(f"    $var wire 1 {code} {pin} $end\n")
    added.append("   $upscope $end\n")

# ----------------------------------------------------------------------------
# rewrite
# ----------------------------------------------------------------------------
temporary = path + ".pins"
with open(temporary, "wb") as out:
    out.write("".join(header[:close] + added + header[close:]).encode())
    for line in vcd:
        out.write(line)
        if line.startswith(b"#"):
            break
    for value in sorted(used):
        out.write(f"{value}{constant_codes[value]}\n".encode())
    while True:
        block = vcd.read(1 << 24)
        if not block:
            break
        out.write(block)
vcd.close()
os.replace(temporary, path)

count = sum(len(items) for items in pins.values())
print(f"vcd pins: {count} pins added under {len(pins)} instances, {len(missing)} without a signal")
if missing:
    print(f"vcd pins: no signal for {', '.join(missing[:5])}")
