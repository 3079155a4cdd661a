# ============================================================================
# netlist_prep.py  Netlist copy prepared for simulation
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "p2c"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
MACRO_CONTROLS = ["MEN", "WEN", "REN", "BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN"]
MACRO_ENABLES = {"MEN", "BIST_EN", "BIST_MEN"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


def fail(text):
    print(f"PREP FAIL {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# parsing
# ----------------------------------------------------------------------------
def blank_comments(text):
    return COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def tokens_of(text):
    return [(match.group(0), match.start()) for match in TOKEN.finditer(blank_comments(text))]


def net_name(items):
    # A single-bit connection: name, or name [ index ]
    if len(items) == 1 and not items[0][0][0].isdigit() and items[0][0] not in "{}":
        return items[0][0].lstrip("\\")
    if len(items) == 4 and items[1][0] == "[" and items[3][0] == "]":
        return f"{items[0][0].lstrip(chr(92))}[{items[2][0]}]"
    return None


def parse(text):
    modules = []
    instances = []
    aliases = []
    wires = []
    statement = []
    for token in tokens_of(text):
        if token[0] != ";":
            statement.append(token)
            continue
        words = statement
        statement = []
        if not words:
            continue
        while words and words[0][0] == "endmodule":
            words = words[1:]
        if not words:
            continue
        head = words[0][0]
        if head == "module":
            modules.append(words[1][0].lstrip("\\"))
            continue
        if head == "wire" and len(words) == 2:
            wires.append((words[1][0].lstrip("\\"), words[0][1]))
        if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            continue
        if head == "assign":
            equal = next((i for i, word in enumerate(words) if word[0] == "="), None)
            if equal is not None:
                target = net_name(words[1:equal])
                source = net_name(words[equal + 1:])
                if target and source:
                    aliases.append((source, target))
            continue
        if len(words) < 4 or words[2][0] != "(":
            continue
        pins = {}
        spans = {}
        index = 3
        while index < len(words):
            if words[index][0] == "." and index + 2 < len(words) and words[index + 2][0] == "(":
                pin = words[index + 1][0]
                depth = 1
                start = index + 3
                index = start
                while index < len(words) and depth:
                    if words[index][0] == "(":
                        depth += 1
                    elif words[index][0] == ")":
                        depth -= 1
                    index += 1
                pins[pin] = net_name(words[start:index - 1])
                if index - 1 > start:
                    last = words[index - 2]
                    spans[pin] = (words[start][1], last[1] + len(last[0]))
            else:
                index += 1
        instances.append({"cell": words[0][0], "offset": words[0][1], "name": words[1][0].lstrip("\\"),
                          "pins": pins, "spans": spans})
    return modules, instances, aliases, wires


# ----------------------------------------------------------------------------
# flops that make clocks
# ----------------------------------------------------------------------------
# In a simulation without delays, a clock made by a flop (the symbol clock
# divider) rises one step after the flops of its source clock have taken
# their new values. Flops behind it then see new data, as in the RTL, but a
# clock gate on it sees its enable and its clock change together and keeps
# the old enable, so the two kinds of sink disagree. The flops that make a
# clock are given a 10 ps clock-to-Q delay, so that every sink of the made
# clock sees the new data and enables, as the RTL does.
#
# With the kit's own flop models in Icarus, a flop behind a deeper branch
# of a clock tree can also take the new value of a flop on a shallower one.
# For Icarus every flop gets a 10 ps clock-to-Q delay in a wrapper around
# the kit's model, and a flop that makes a clock gets 20 ps.
def clock_makers(instances, aliases):
    loads = {}
    for number, inst in enumerate(instances):
        for pin, net in inst["pins"].items():
            if net is not None and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((number, pin))
    followers = {}
    for source, target in aliases:
        followers.setdefault(source, []).append(target)

    def reaches_clock(net):
        seen = set()
        todo = [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            todo.extend(followers.get(net, []))
            for number, pin in loads.get(net, []):
                inst = instances[number]
                cell = inst["cell"]
                if pin in CLOCK_PINS and "GCLK" not in inst["pins"]:
                    return True
                if pin == "CLK" and "GCLK" in inst["pins"]:
                    todo.append(inst["pins"]["GCLK"])
                elif re.match(r"sg13g2_(buf|inv|mux2|dlygate)", cell):
                    output = inst["pins"].get("X") or inst["pins"].get("Y")
                    if output:
                        todo.append(output)
        return False

    flops = [inst for inst in instances if "CLK" in inst["pins"] and "Q" in inst["pins"]]
    makers = [inst for inst in flops if inst["pins"]["Q"] and reaches_clock(inst["pins"]["Q"])]
    return flops, makers


# ----------------------------------------------------------------------------
# clock network
# ----------------------------------------------------------------------------
# Nets and cells between the clock pads and the clock pins, found backwards
# from every clock pin through buffers, inverters, delay cells, the data
# inputs of muxes and clock gates. A traced clock net keeps the simulator
# from merging the tree, so that every leaf of a built clock tree becomes
# an event of its own, and with that many events this Verilator release
# stops with an internal error in V3Localize. The clock network is left out
# of the activity dump, and the timer takes its activity from the clocks
# of the constraints instead.
def clock_network(instances, aliases):
    drivers = {}
    for number, inst in enumerate(instances):
        for pin, net in inst["pins"].items():
            if net is not None and pin in OUTPUT_PINS:
                drivers[net] = number
    sources = {target: source for source, target in aliases}
    nets = set()
    cells = set()
    todo = [net for inst in instances for pin, net in inst["pins"].items() if pin in CLOCK_PINS and net]
    while todo:
        net = todo.pop()
        if net in nets:
            continue
        nets.add(net)
        if net in sources:
            todo.append(sources[net])
        number = drivers.get(net)
        if number is None:
            continue
        inst = instances[number]
        if "GCLK" in inst["pins"]:
            cells.add(number)
            todo.append(inst["pins"].get("CLK"))
        elif re.match(r"sg13g2_(buf|inv|dlygate)", inst["cell"]):
            cells.add(number)
            todo.append(inst["pins"].get("A"))
        elif re.match(r"sg13g2_mux2", inst["cell"]):
            cells.add(number)
            todo.extend([inst["pins"].get("A0"), inst["pins"].get("A1")])
    return {net for net in nets if net}, cells


def untraced_models(cells_file, cell_names):
    text = open(cells_file).read()
    out = []
    for cell in sorted(cell_names):
        match = re.search(rf"^module {re.escape(cell)}\(.*?^endmodule", text, re.S | re.M)
        if not match:
            fail(f"no model of {cell} in {cells_file}")
        body = match.group(0).replace(f"module {cell}(", f"module {cell}_untraced(", 1)
        body = body.replace("/* verilator tracing_off */", "").replace("/* verilator tracing_on */", "")
        lines = body.split("\n")
        out.append("\n".join([lines[0], "  /* verilator tracing_off */"] + lines[1:-1]
                             + ["  /* verilator tracing_on */", lines[-1]]))
    return "\n".join(out) + "\n"


# ----------------------------------------------------------------------------
# models
# ----------------------------------------------------------------------------
def late_liberty_models(cells_file, cell_names):
    text = open(cells_file).read()
    out = []
    for cell in sorted(cell_names):
        match = re.search(rf"^module {re.escape(cell)}\(.*?^endmodule", text, re.S | re.M)
        if not match or "assign Q = IQ;" not in match.group(0):
            fail(f"no flop model of {cell} in {cells_file}")
        body = match.group(0).replace(f"module {cell}(", f"module {cell}_late(", 1)
        body = body.replace("assign Q = IQ;", "assign #0.01 Q = IQ;")
        body = body.replace("assign Q_N = IQN;", "assign #0.01 Q_N = IQN;")
        out.append(body)
    return "\n".join(out) + "\n"


def kit_wrappers(kit_file, cell_names, makers):
    text = open(kit_file).read()
    out = ["`timescale 1ns/1ps"]
    for cell in sorted(cell_names):
        match = re.search(rf"^module {re.escape(cell)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if not match:
            fail(f"no kit model of {cell} in {kit_file}")
        ports = [port.strip() for port in match.group(1).split(",")]
        outputs = set()
        for line in match.group(2).splitlines():
            found = re.match(r"\s*output\s+(.*?);", line)
            if found:
                outputs.update(name.strip() for name in found.group(1).split(","))
        for suffix, delay in (("", "0.01"), ("_late", "0.02")):
            if suffix and cell not in makers:
                continue
            lines = [f"module netsim_{cell}{suffix} ({', '.join(ports)});"]
            for port in ports:
                lines.append(f"    {'output' if port in outputs else 'input '} {port};")
            for port in sorted(outputs):
                lines.append(f"    wire kit_{port};")
            connections = ", ".join(f".{port}({'kit_' + port if port in outputs else port})" for port in ports)
            lines.append(f"    {cell} kit ({connections});")
            for port in sorted(outputs):
                lines.append(f"    assign #{delay} {port} = kit_{port};")
            lines.append("endmodule")
            out.append("\n".join(lines))
    return "\n\n".join(out) + "\n"


# ----------------------------------------------------------------------------
# macro pin probes
# ----------------------------------------------------------------------------
# Every control pin of every macro port, read through the macro instance by
# a hierarchical name. A mask marks the enables (MEN, BIST_EN, BIST_MEN).
def macro_probes(instances, prefix):
    pins = []
    for inst in sorted(instances, key=lambda inst: inst["name"]):
        if not inst["cell"].startswith("RM_IHPSG13_"):
            continue
        for port in ("A", "B"):
            if f"{port}_CLK" not in inst["pins"]:
                continue
            for control in MACRO_CONTROLS:
                pins.append((inst["name"], f"{port}_{control}", control in MACRO_ENABLES))
    lines = [f"localparam MACRO_PINS = {len(pins)};",
             "wire [MACRO_PINS-1:0] macro_pin;",
             "wire [MACRO_PINS-1:0] macro_enable;"]
    for index, (name, pin, enable) in enumerate(pins):
        lines.append(f"assign macro_pin[{index}] = {prefix}.\\{name} .{pin};")
        lines.append(f"assign macro_enable[{index}] = 1'b{int(enable)};")
    lines.append("function [8*160-1:0] macro_pin_name(input integer index);")
    lines.append("    case (index)")
    for index, (name, pin, enable) in enumerate(pins):
        lines.append(f'        {index}: macro_pin_name = "{name}/{pin}";')
    lines.append('        default: macro_pin_name = "none";')
    lines.append("    endcase")
    lines.append("endfunction")
    macros = len({name for name, pin, enable in pins})
    return "\n".join(lines) + "\n", macros, len(pins)


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", choices=["verilator", "icarus"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="Liberty models (Verilator)")
    parser.add_argument("--kit", help="the kit's cell models (Icarus)")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty for flattening")
    parser.add_argument("--probes", help="hierarchical name of the netlist's top in the simulation")
    parser.add_argument("--db-names", help="instance names of the layout database, one a line")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    os.makedirs(args.out, exist_ok=True)
    netlist = args.netlist
    text = open(netlist).read()
    modules, instances, aliases, wires = parse(text)
    if "leola_mud" not in modules:
        fail(f"{netlist} has no module leola_mud")

    # A hierarchical netlist is flattened first, so that a clock can be
    # followed across module boundaries.
    if len(modules) > 1:
        netlist = os.path.join(args.out, "flat.v")
        reads = " ".join(f"read_liberty -lib -ignore_miss_func {lib};" for lib in args.liberty)
        script = f"{reads} read_verilog {args.netlist}; hierarchy -top leola_mud; setattr -mod -unset keep_hierarchy; flatten; write_verilog -noattr {netlist}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-2000:], result.stderr[-2000:])
            fail(f"{args.netlist} could not be flattened")
        text = open(netlist).read()
        modules, instances, aliases, wires = parse(text)
        if len(modules) != 1:
            fail(f"{args.netlist} keeps {len(modules)} modules after flattening")

    flops, makers = clock_makers(instances, aliases)
    if not flops:
        fail(f"{netlist} has no flops")

    # ------------------------------------------------------------------------
    # renamed cells
    # ------------------------------------------------------------------------
    untraced = set()
    constants = []
    if args.sim == "verilator":
        renamed = {id(inst): inst["cell"] + "_late" for inst in makers}
        models = late_liberty_models(args.cells, {inst["cell"] for inst in makers}) if makers else ""
        clock_nets, clock_cells = clock_network(instances, aliases)
        tree = [instances[number] for number in clock_cells if "GCLK" not in instances[number]["pins"]]

        # A tie net is no constant to the simulator once anything on it is
        # traced, and the reset pin of every flop without reset then becomes
        # an event of its own, which slows the run forty times. The loads of
        # tie nets get the constant itself, and the tie cells and their nets
        # are left out of the dump.
        ties = [inst for inst in instances if re.match(r"sg13g2_tie(hi|lo)$", inst["cell"])]
        tie_value = {}
        for inst in ties:
            for net in inst["pins"].values():
                if net:
                    tie_value[net] = "1'b1" if inst["cell"] == "sg13g2_tiehi" else "1'b0"
        tie_nets = set(tie_value)
        tied = 0
        tie_ids = {id(inst) for inst in ties}
        for inst in instances:
            if id(inst) in tie_ids:
                continue
            for pin, net in inst["pins"].items():
                if net in tie_value and pin in inst["spans"]:
                    start, end = inst["spans"][pin]
                    constants.append((start, end - start, tie_value[net]))
                    tied += 1
        print(f"prep: {tied} pins on tie nets take the constant")
        for inst in tree + ties:
            renamed[id(inst)] = inst["cell"] + "_untraced"
        models += untraced_models(args.cells, {inst["cell"] for inst in tree + ties})

        untraced = {offset for name, offset in wires if name in clock_nets or name in tie_nets}
        print(f"prep: {len(clock_nets)} clock nets, {len(clock_cells)} clock cells and {len(ties)} tie cells "
              "left out of the dump")

        # The pins left out are listed for vcd_pins.py, which adds those on
        # tie nets as constants and those on traced nets as aliases. Pins
        # on the clock network stay out, for the timer to propagate the
        # clocks through the clock gates by their enables.
        gates = [instances[number] for number in clock_cells if "GCLK" in instances[number]["pins"]]
        hidden = []
        for inst in tree + ties:
            hidden.extend((inst["name"], pin, net) for pin, net in inst["pins"].items() if net)
        for inst in gates:
            hidden.extend((inst["name"], pin, inst["pins"][pin]) for pin in ("CLK", "GCLK") if inst["pins"].get(pin))
        for inst in flops:
            hidden.extend((inst["name"], pin, inst["pins"][pin]) for pin in ("CLK", "RESET_B", "SET_B")
                          if inst["pins"].get(pin))
        kept_out = 0
        with open(os.path.join(args.out, "hidden_pins.txt"), "w") as handle:
            for name, pin, net in hidden:
                if net in tie_value:
                    handle.write(f"{name} {pin} constant {tie_value[net][-1]}\n")
                elif net in clock_nets:
                    kept_out += 1
                else:
                    handle.write(f"{name} {pin} net {net}\n")
        print(f"prep: {len(hidden)} pins left out of the dump, {kept_out} of them on the clock network")
    else:
        late = {id(inst) for inst in makers}
        renamed = {id(inst): f"netsim_{inst['cell']}{'_late' if id(inst) in late else ''}" for inst in flops}
        models = kit_wrappers(args.kit, {inst["cell"] for inst in flops}, {inst["cell"] for inst in makers})
    # Every instance must be known to the database by its name in the
    # netlist, or the timer would not find its dumped pins. The database
    # escapes brackets in names, the netlist does not.
    if args.db_names:
        if not os.path.isfile(args.db_names):
            fail(f"no name list {args.db_names}")
        known = set(line.strip().replace("\\", "") for line in open(args.db_names) if line.strip())
        missing = [inst["name"] for inst in instances if inst["name"] not in known]
        print(f"prep: {len(instances) - len(missing)} of {len(instances)} instances found in the database")
        if missing:
            fail(f"{len(missing)} instances of {netlist} are not in the database, {missing[0]} first")

    edits = []
    for inst in instances:
        if id(inst) in renamed:
            edits.append((inst["offset"], len(inst["cell"]), renamed[id(inst)]))
    edits.extend(constants)
    for offset in untraced:
        end = text.index(";", offset) + 1
        edits.append((offset, 0, "/* verilator tracing_off */ "))
        edits.append((end, 0, " /* verilator tracing_on */"))
    pieces = []
    last = 0
    for offset, length, replacement in sorted(edits):
        pieces.append(text[last:offset])
        pieces.append(replacement)
        last = offset + length
    pieces.append(text[last:])
    with open(os.path.join(args.out, "netlist.v"), "w") as handle:
        handle.write("".join(pieces))
    with open(os.path.join(args.out, "delayed_cells.v"), "w") as handle:
        handle.write(models)

    if args.probes:
        probes, macros, pins = macro_probes(instances, args.probes)
        with open(os.path.join(args.out, "macro_pins.vh"), "w") as handle:
            handle.write(probes)
        print(f"prep: {pins} control pins of {macros} macros probed")

    names = ", ".join(inst["name"] for inst in makers) or "none"
    print(f"prep: {len(instances)} cells, {len(flops)} flops, {len(makers)} making a clock ({names})")


if __name__ == "__main__":
    main()
