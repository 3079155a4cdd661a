# ============================================================================
# gated_clocks.py  Clock pulses behind each clock gate, from the dump
# ============================================================================

import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(text):
    print(f"gated FAIL {text}")
    sys.exit(1)


if len(sys.argv) != 7:
    fail("usage: gated_clocks.py VCD SCOPE START_NS END_NS GRAPH OUTPUT")
vcd_path, scope, start_text, end_text, graph_path, out_path = sys.argv[1:]
start_ns, end_ns = float(start_text), float(end_text)

# ----------------------------------------------------------------------------
# clock graph of the netlist
# ----------------------------------------------------------------------------
# root NET                       a clock source in the dump
# buffer OUT IN INVERT           a buffer, inverter or delay cell
# mux OUT SELECT IN0 IN1         a clock multiplexer
# gate NAME OUT IN ENABLE TEST   a clock gate, enabled by ENABLE or TEST
# flop OUT CLOCK DATA            a flop whose output is a clock
roots, buffers, muxes, gates, gate_of_output, flops = set(), {}, {}, {}, {}, {}
try:
    for line in open(graph_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "root" and len(words) == 2:
            roots.add(words[1])
        elif words[0] == "buffer" and len(words) == 4:
            buffers[words[1]] = (words[2], int(words[3]))
        elif words[0] == "mux" and len(words) == 5:
            muxes[words[1]] = tuple(words[2:])
        elif words[0] == "flop" and len(words) == 4:
            flops[words[1]] = (words[2], words[3])
        elif words[0] == "gate" and len(words) == 6:
            gates[words[1]] = tuple(words[2:])
            gate_of_output[words[2]] = words[1]
        else:
            fail(f"{graph_path}: line not understood: {line.strip()}")
except OSError as error:
    fail(f"no clock graph: {error}")
if not gates:
    fail(f"{graph_path}: no clock gates")

# ----------------------------------------------------------------------------
# dump header
# ----------------------------------------------------------------------------
# Net names are looked up in the design's scope, where the dump holds every
# net but those of the clock network.
wanted = set(roots)
for select, _, _ in muxes.values():
    wanted.add(select)
for _, _, enable, test in gates.values():
    wanted.update((enable, test))
for _, data in flops.values():
    wanted.add(data)
wanted.discard("0")
wanted.discard("1")

try:
    vcd = open(vcd_path, "rb")
except OSError as error:
    fail(f"no dump: {error}")
scale = None
scopes = []
code_of = {}
for raw in vcd:
    line = raw.decode(errors="replace").strip()
    if line.startswith("$timescale"):
        text = line.replace("$timescale", "").replace("$end", "").strip()
        if not text:
            text = next(vcd).decode().strip()
        number = "".join(character for character in text if character.isdigit())
        unit = text[len(number):].strip()
        scale = int(number) * UNITS[unit]
    elif line.startswith("$scope"):
        scopes.append(line.split()[2])
    elif line.startswith("$upscope"):
        scopes.pop()
    elif line.startswith("$var"):
        words = line.split()
        if "/".join(scopes) == scope and words[4] in wanted:
            code_of.setdefault(words[4], words[3])
    elif line.startswith("$enddefinitions"):
        break
if scale is None:
    fail(f"{vcd_path}: no timescale")
absent = sorted(wanted - set(code_of))
if absent:
    fail(f"{len(absent)} clock sources, selects or gate enables not in the dump, first {absent[0]}")
names_of = {}
for name, code in code_of.items():
    names_of.setdefault(code.encode(), []).append(name)

# ----------------------------------------------------------------------------
# value changes
# ----------------------------------------------------------------------------
# An edge at time t samples an enable as it was before t, since the flops
# that the edge clocks change their outputs at t in a simulation without
# delays.
value = {name: "x" for name in code_of}
before = dict(value)
edges = {name: ([], []) for name in roots}
selects = {select: set() for select, _, _ in muxes.values()}
samples = {}
time_ns = 0.0
changed = []


def close_step():
    for name in set(changed):
        if name in edges and start_ns <= time_ns < end_ns:
            old, new = before[name], value[name]
            if old == "0" and new == "1":
                edges[name][0].append(time_ns)
            elif old == "1" and new == "0":
                edges[name][1].append(time_ns)
    for name in changed:
        before[name] = value[name]
    changed.clear()


enables = sorted(({name for _, _, enable, test in gates.values() for name in (enable, test)}
                  | {data for _, data in flops.values()}) & set(code_of))
history = {name: [] for name in enables}
first_stamp = None
for raw in vcd:
    if raw[:1] == b"#":
        close_step()
        time_ns = int(raw[1:]) * scale
        if first_stamp is None:
            first_stamp = time_ns
        if time_ns > end_ns + 1.0:
            break
        continue
    line = raw.strip()
    if not line:
        continue
    head = line[:1]
    if head in b"01xzXZ":
        code, bit = line[1:], chr(head[0]).lower()
    elif head in b"bB":
        parts = line.split()
        if len(parts) != 2:
            continue
        code, bit = parts[1], chr(parts[0][-1]).lower()
    else:
        continue
    for name in names_of.get(code, ()):
        if value[name] != bit:
            value[name] = bit
            changed.append(name)
            if name in history:
                # the dump's first values stand for the time before it
                history[name].append((time_ns if time_ns != first_stamp else float("-inf"), bit))
            if name in selects and start_ns <= time_ns < end_ns:
                selects[name].add(bit)
close_step()
vcd.close()
if time_ns < end_ns:
    fail(f"{vcd_path}: ends at {time_ns:.0f} ns, before the window's end at {end_ns:.0f} ns")

# ----------------------------------------------------------------------------
# clock edges of each net
# ----------------------------------------------------------------------------
def level_at(name, times):
    # value of a net just before each time
    if name in ("0", "1"):
        return [name == "1"] * len(times)
    changes = history[name]
    result, index, current = [], 0, "x"
    for stamp in times:
        while index < len(changes) and changes[index][0] < stamp:
            current = changes[index][1]
            index += 1
        result.append(current == "1")
    return result


def mux_input(net):
    select, first, second = muxes[net]
    if select in ("0", "1"):
        level = select
    else:
        seen = selects[select] if selects[select] else {before[select]}
        if len(seen) != 1 or not seen <= {"0", "1"}:
            fail(f"select {select} of a clock mux is not constant in the window ({sorted(seen)})")
        level = next(iter(seen))
    return first if level == "0" else second


def upstream_gate(net, depth=0):
    # nearest clock gate on the way back to the root, through buffers and muxes
    if depth > 200:
        fail(f"clock trace from {net} does not end")
    if net in gate_of_output:
        return gate_of_output[net]
    if net in buffers:
        return upstream_gate(buffers[net][0], depth + 1)
    if net in muxes:
        return upstream_gate(mux_input(net), depth + 1)
    return "-"


pulses, bases = {}, {}


def clock_edges(net, invert=0, depth=0):
    # rising edges (falling where inverted) of a clock net in the window, and
    # the count of its free-running source's edges
    if depth > 400:
        fail(f"clock trace from {net} does not end")
    if net in gate_of_output:
        gate = gate_of_output[net]
        if invert:
            fail(f"the inverted output of clock gate {gate} clocks another gate")
        return pulse_times(gate, depth + 1), bases[gate]
    if net in roots:
        times = edges[net][invert]
        return times, len(times)
    if net in buffers:
        driver, flip = buffers[net]
        return clock_edges(driver, invert ^ flip, depth + 1)
    if net in muxes:
        return clock_edges(mux_input(net), invert, depth + 1)
    if net in flops:
        clock_net, data = flops[net]
        times, _ = clock_edges(clock_net, 0, depth + 1)
        levels = level_at(data, times)
        made = [times[index] for index in range(1, len(times))
                if levels[index] != levels[index - 1] and levels[index] != bool(invert)]
        return made, len(made)
    fail(f"clock net {net} has no driver in the clock graph")


def pulse_times(gate, depth=0):
    if gate in pulses:
        return pulses[gate]
    output, clock_net, enable, test = gates[gate]
    times, base = clock_edges(clock_net, 0, depth + 1)
    open_enable = level_at(enable, times)
    open_test = level_at(test, times)
    pulses[gate] = [stamp for stamp, first, second in zip(times, open_enable, open_test) if first or second]
    bases[gate] = base
    return pulses[gate]


with open(out_path, "w") as out:
    out.write(f"# clock pulses behind each clock gate, {vcd_path}, window {start_ns:.0f}-{end_ns:.0f} ns\n")
    out.write("# gate parent source_edges pulses\n")
    for gate in sorted(gates):
        count = len(pulse_times(gate))
        out.write(f"{gate} {upstream_gate(gates[gate][1])} {bases[gate]} {count}\n")
for root in sorted(roots):
    if not edges[root][0]:
        print(f"gated note: root {root} has no rising edge in the window")
print(f"gated {len(gates)} gates, {len(roots)} roots, {len(flops)} clock-making flops, "
      f"window {start_ns:.0f}-{end_ns:.0f} ns, {out_path}")
