#!/usr/bin/env python3
# ============================================================================
# eco_plan.py  Fan-in cones of the changed registers, as ECO edits
# ============================================================================

import argparse
import bisect
import os
import re
import sys

# cells that end a cone: registers, clock gates, ties, pads and macros
REGISTER = re.compile(r'^sg13g2_(s?dfr|dll|dlh|sdfr)')
CLOCK_GATE = re.compile(r'^sg13g2_(s?lgcp)')
TIE = {'sg13g2_tiehi': '1', 'sg13g2_tielo': '0'}


# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------
def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
        positions = [start for start, _ in starts]
        for _, name in starts:
            outputs.setdefault(name, set())
        for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*?)direction\s*:\s*"?(\w+)', text):
            if pin.group(3) not in ('output', 'inout'):
                continue
            index = bisect.bisect_right(positions, pin.start()) - 1
            if index >= 0:
                outputs[starts[index][1]].add(pin.group(1))
    return outputs


# ----------------------------------------------------------------------------
# structural Verilog as Yosys writes it
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|\{|\}|,)")


def tokens(text):
    position = 0
    out = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            raise ValueError(f'cannot read expression at {text[position:position + 40]!r}')
        out.append(match.group(1))
        position = match.end()
    return out


def constant_bits(token):
    width, value = token.split("'")
    width = int(width)
    base = {'b': 2, 'h': 16, 'd': 10}[value[0]]
    digits = value[1:].replace('_', '')
    if any(c in 'xXzZ' for c in digits):
        number = 0
    else:
        number = int(digits, base)
    return [str((number >> bit) & 1) for bit in reversed(range(width))]


class Module:
    def __init__(self, name, body, header):
        self.name = name
        self.widths = {}
        self.port_order = [p.strip() for p in header.split(',') if p.strip()]
        self.directions = {}
        self.cells = []
        statements = re.split(r';\s*\n', body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r'^(input|output|inout|wire|reg)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*$', statement)
            if declaration:
                kind, high, low, wire = declaration.groups()
                if high is not None:
                    self.widths[wire] = (int(high), int(low))
                elif wire not in self.widths:
                    self.widths[wire] = None
                if kind in ('input', 'output', 'inout'):
                    self.directions[wire] = kind
                continue
            if statement.startswith('assign'):
                raise ValueError(f'assign statements are not handled: {statement[:60]}')
            instance = re.match(r'^(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if instance:
                cell_type, cell_name, connections = instance.groups()
                pins = {}
                for pin in re.finditer(r'\.(\w+)\s*\(', connections):
                    depth = 1
                    start = pin.end()
                    end = start
                    while depth:
                        if connections[end] == '(':
                            depth += 1
                        elif connections[end] == ')':
                            depth -= 1
                        end += 1
                    pins[pin.group(1)] = connections[start:end - 1].strip()
                self.cells.append((cell_type, cell_name, pins))

    def bits(self, expression):
        result = []
        stream = tokens(expression)
        position = 0

        def parse():
            nonlocal position
            token = stream[position]
            if token == '{':
                position += 1
                parts = []
                while stream[position] != '}':
                    parts.extend(parse())
                    if stream[position] == ',':
                        position += 1
                position += 1
                return parts
            if "'" in token:
                position += 1
                return constant_bits(token)
            position += 1
            if position < len(stream) and stream[position] == '[':
                high = int(stream[position + 1])
                if stream[position + 2] == ':':
                    low = int(stream[position + 3])
                    position += 5
                else:
                    low = high
                    position += 3
                step = -1 if high >= low else 1
                return [(token, index) for index in range(high, low + step, step)]
            width = self.widths.get(token)
            if width is None:
                return [(token, None)]
            high, low = width
            step = -1 if high >= low else 1
            return [(token, index) for index in range(high, low + step, step)]

        while position < len(stream):
            result.extend(parse())
            if position < len(stream) and stream[position] == ',':
                position += 1
        return result


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'\(\*.*?\*\)', '', text)
    modules = {}
    for match in re.finditer(r'^module\s+(\\\S+|\S+)\s*\((.*?)\);\n(.*?)^endmodule', text, re.S | re.M):
        modules[match.group(1)] = Module(match.group(1), match.group(3), match.group(2))
    return modules


# ----------------------------------------------------------------------------
# flat netlist
# ----------------------------------------------------------------------------
def unescape(name):
    return name[1:] if name.startswith('\\') else name


class Flat:
    """Leaf cells with hierarchical names and nets joined across ports."""

    def __init__(self, modules, top, outputs):
        self.parent = {}
        self.cells = {}
        self.outputs = outputs
        self.top = modules[top]
        self.expand(modules, modules[top], '')
        self.drivers = {}
        self.loads = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin in pins:
                net = self.net_of(name, pin)
                if net in ('0', '1'):
                    continue
                if pin.split('[')[0] in outputs.get(cell_type, ()):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.top.directions.items():
            if direction == 'input':
                for bit in self.top.bits(port):
                    self.drivers[self.find(('', bit))] = ('port:' + unescape(port), str(bit[1]))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[rb] = ra

    def expand(self, modules, module, path):
        for cell_type, cell_name, pins in module.cells:
            local = unescape(cell_name)
            if cell_type in modules:
                child = modules[cell_type]
                child_path = path + local + '/'
                for pin, expression in pins.items():
                    outer = [bit if isinstance(bit, str) else (path, bit) for bit in module.bits(expression)]
                    inner = [(child_path, bit) for bit in child.bits(pin)]
                    for a, b in zip(outer, inner):
                        self.join(a, b)
                self.expand(modules, child, child_path)
            else:
                resolved = {}
                for pin, expression in pins.items():
                    bits = module.bits(expression)
                    for index, bit in enumerate(bits):
                        name = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                        resolved[name] = bit if isinstance(bit, str) else (path, bit)
                self.cells[path + local] = (cell_type, resolved)

    def net_of(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        if net is None:
            return None
        root = self.find(net)
        for constant in ('0', '1'):
            if root == self.find(constant):
                return constant
        return root


# ----------------------------------------------------------------------------
# cones
# ----------------------------------------------------------------------------
def base_name(cell_name):
    """A register's name without the type suffix that Yosys appends."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', cell_name)


def rtl_to_flat(rtl_name, flat_registers):
    """RTL names join instances and generate scopes with dots, the netlist
    joins instances with slashes."""
    return flat_registers.get(rtl_name.replace('/', '.'))


def main():
    parser = argparse.ArgumentParser(description='fan-in cones of changed registers as ECO edits')
    parser.add_argument('--netlist', required=True, help='synthesised netlist of the patched RTL')
    parser.add_argument('--base-netlist', required=True, help='synthesised netlist of the frozen RTL')
    parser.add_argument('--registers', required=True, help='output of eco_registers.py')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--top', default='leola_mud')
    parser.add_argument('--out', required=True, help='Tcl plan read by eco_cones.tcl')
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    new = Flat(read_netlist(args.netlist), args.top, outputs)
    old = Flat(read_netlist(args.base_netlist), args.top, outputs)

    def registers_of(flat):
        table = {}
        for name, (cell_type, _) in flat.cells.items():
            if REGISTER.match(cell_type):
                table[base_name(name).replace('/', '.')] = name
        return table

    new_registers = registers_of(new)
    old_registers = registers_of(old)

    # A net of the patched netlist whose logic is gate for gate that of a net
    # of the release netlist is taken from the database, not copied (r028:
    # a copy of the pad reset's test multiplexer slowed its synchroniser's
    # net on a clock gate's enable path). Buffers count as wires, since the
    # release flow took the synthesis buffers out.
    def signatures(flat):
        memo = {}

        def signature(net):
            if net in ('0', '1'):
                return hash('const ' + net)
            if net in memo:
                return memo[net]
            driver = flat.drivers.get(net)
            if driver is None:
                value = 'undriven'
            elif driver[0].startswith('port:'):
                value = driver[0] + ' ' + driver[1]
            else:
                cell, pin = driver
                cell_type = flat.cells[cell][0]
                if cell_type in TIE:
                    value = 'const ' + TIE[cell_type]
                elif cell_type.startswith('sg13g2_buf_'):
                    value = signature(flat.net_of(cell, 'A'))
                elif (REGISTER.match(cell_type) or CLOCK_GATE.match(cell_type)
                        or not cell_type.startswith('sg13g2_') or cell_type.startswith('sg13g2_IOPad')):
                    value = f'{base_name(cell)} {pin}'
                else:
                    inputs = [(each, signature(flat.net_of(cell, each)))
                              for each in sorted(flat.cells[cell][1])
                              if each.split('[')[0] not in outputs.get(cell_type, ())]
                    value = repr((cell_type, pin, inputs))
            memo[net] = hash(value) if not isinstance(value, int) else value
            return memo[net]

        return signature

    new_signature = signatures(new)
    old_signature = signatures(old)
    old_logic = {}
    for cell, (cell_type, cell_pins) in old.cells.items():
        if cell_type.startswith('sg13g2_buf_') or cell_type in TIE or REGISTER.match(cell_type) \
                or CLOCK_GATE.match(cell_type) or not cell_type.startswith('sg13g2_') \
                or cell_type.startswith('sg13g2_IOPad'):
            continue
        for pin in cell_pins:
            if pin.split('[')[0] in outputs.get(cell_type, ()):
                net = old.net_of(cell, pin)
                if net not in ('0', '1', None):
                    old_logic.setdefault(old_signature(net), (cell, pin))

    targets = {}
    for line in open(args.registers):
        if not line.strip():
            continue
        kind, name, *aliases = line.split()
        if kind not in ('new', 'changed'):
            raise SystemExit(f'eco_plan: cannot apply a {kind} register ({name})')
        cell = next((new_registers[alias] for alias in [name] + aliases if alias in new_registers), None)
        if cell is None:
            raise SystemExit(f'eco_plan: register {name} is not in the patched netlist')
        targets[cell] = kind

    cells = []
    pins = []
    registers = []
    net_ids = {}
    copied = {}

    def net_reference(net):
        """A net of the patched netlist as a source that the database has."""
        if net in ('0', '1'):
            return f'const {net}'
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f'eco_plan: net {net} has no driver')
        cell, pin = driver
        if cell.startswith('port:'):
            return f'port {cell[5:]} {pin}'
        cell_type = new.cells[cell][0]
        if REGISTER.match(cell_type):
            return f'flop {base_name(cell)}'
        if cell_type in TIE:
            return f'const {TIE[cell_type]}'
        if CLOCK_GATE.match(cell_type):
            raise SystemExit(f'eco_plan: a data cone reaches clock gate {cell}')
        if cell_type.startswith('sg13g2_IOPad') or not cell_type.startswith('sg13g2_'):
            return f'pin {cell} {pin}'
        same = old_logic.get(new_signature(net))
        if same is not None:
            return f'pin {same[0]} {same[1]}'
        # A synthesis buffer on a register's output is not copied: its loads
        # join the register, which already drives the database's own
        # buffers, and the routed repair rounds buffer the net again.
        # Buffers inside a cone keep the fanout trees of its new nets.
        if cell_type.startswith('sg13g2_buf_'):
            source = new.drivers.get(new.net_of(cell, 'A'))
            if source and not source[0].startswith('port:') and REGISTER.match(new.cells[source[0]][0]):
                return net_reference(new.net_of(cell, 'A'))
        copy_cone(cell)
        return f'new {net_ids.setdefault(net, len(net_ids))}'

    def copy_cone(cell):
        if cell in copied:
            return
        copied[cell] = True
        cell_type, cell_pins = new.cells[cell]
        cells.append((cell, cell_type))
        for pin in sorted(cell_pins):
            net = new.net_of(cell, pin)
            if pin in outputs.get(cell_type, ()):
                pins.append((cell, pin, f'new {net_ids.setdefault(net, len(net_ids))}'))
            else:
                pins.append((cell, pin, net_reference(net)))

    def sibling(net, pin, exclude):
        """An unchanged register of the database on the same net."""
        for load, load_pin in new.loads.get(net, []):
            if load_pin == pin and load not in targets and load != exclude and REGISTER.match(new.cells[load][0]):
                if base_name(load).replace('/', '.') in old_registers:
                    return load
        return None

    def gate_loads(flat, gate):
        net = flat.net_of(gate, 'GCLK')
        return {base_name(load) for load, pin in flat.loads.get(net, []) if pin == 'CLK'}

    def same_gate(register, gate):
        """The register's gate in the database has the new gate's enable: it
        clocks no register that the new gate leaves out."""
        old_cell = old_registers.get(base_name(register).replace('/', '.'))
        if old_cell is None:
            return False
        old_driver = old.drivers.get(old.net_of(old_cell, 'CLK'))
        if not old_driver or not CLOCK_GATE.match(old.cells[old_driver[0]][0]):
            return False
        return gate_loads(old, old_driver[0]) <= gate_loads(new, gate)

    for cell in sorted(targets):
        kind = targets[cell]
        cell_type, _ = new.cells[cell]
        data = net_reference(new.net_of(cell, 'D'))

        # clock: an unchanged register on the same gate, else the register's
        # own clock if it had one, else the gate's enable as a data mux
        clock_net = new.net_of(cell, 'CLK')
        clock = None
        driver = new.drivers.get(clock_net)
        gate = driver[0] if driver and CLOCK_GATE.match(new.cells[driver[0]][0]) else None
        # A changed register on an ungated clock keeps its own leaf.
        if kind == 'changed' and gate is None:
            old_cell = old_registers.get(base_name(cell).replace('/', '.'))
            old_driver = old.drivers.get(old.net_of(old_cell, 'CLK')) if old_cell else None
            if old_driver and not CLOCK_GATE.match(old.cells.get(old_driver[0], ('',))[0]):
                clock = f'clock {base_name(cell)}'
        neighbour = sibling(clock_net, 'CLK', cell)
        if clock is None and neighbour is not None and (gate is None or same_gate(neighbour, gate)):
            clock = f'clock {base_name(neighbour)}'
        if clock is None and kind == 'changed' and gate is not None and same_gate(cell, gate):
            clock = f'clock {base_name(cell)}'
        if clock is None:
            if gate is None:
                raise SystemExit(f'eco_plan: no clock source found for {cell}')
            root = new.net_of(gate, 'CLK')
            neighbour = sibling(root, 'CLK', cell)
            if neighbour is None:
                raise SystemExit(f'eco_plan: no register beside clock gate {gate} for {cell}')
            clock = f'clock {base_name(neighbour)}'
            enable = net_reference(new.net_of(gate, 'GATE'))
            mux = cell + '_eco_hold'
            cells.append((mux, 'sg13g2_mux2_1'))
            pins.append((mux, 'A0', f'flop {base_name(cell)}'))
            pins.append((mux, 'A1', data))
            pins.append((mux, 'S', enable))
            hold_net = ('hold', cell)
            pins.append((mux, 'X', f'new {net_ids.setdefault(hold_net, len(net_ids))}'))
            data = f'new {net_ids[hold_net]}'

        reset_net = new.net_of(cell, 'RESET_B')
        if reset_net in ('0', '1') or (new.drivers.get(reset_net) and new.cells.get(new.drivers[reset_net][0], ('',))[0] in TIE):
            reset = 'const 1'
        else:
            # A reset that no unchanged register shares is new logic, and its
            # cone is copied like a data cone.
            neighbour = sibling(reset_net, 'RESET_B', cell)
            if neighbour is not None:
                reset = f'reset {base_name(neighbour)}'
            else:
                reset = net_reference(reset_net)
        registers.append((base_name(cell), cell, kind, cell_type, data, clock, reset))

    with open(args.out, 'w') as handle:
        handle.write('# generated by flow/eco_plan.py from the patched netlist; do not edit\n')
        handle.write('set eco_cells {\n')
        for cell, cell_type in cells:
            handle.write(f'    {{{{{cell}}} {cell_type}}}\n')
        handle.write('}\nset eco_pins {\n')
        for cell, pin, source in pins:
            handle.write(f'    {{{{{cell}}} {pin} {{{source}}}}}\n')
        handle.write('}\nset eco_registers {\n')
        for base, cell, kind, cell_type, data, clock, reset in registers:
            handle.write(f'    {{{{{base}}} {{{cell}}} {kind} {cell_type} {{{data}}} {{{clock}}} {{{reset}}}}}\n')
        handle.write('}\n')
    kinds = {}
    for _, cell_type in cells:
        kinds[cell_type] = kinds.get(cell_type, 0) + 1
    print(f'ECO plan: {len(registers)} registers ({sum(1 for r in registers if r[2] == "new")} new), '
          f'{len(cells)} cells in their cones, {len(net_ids)} nets')


if __name__ == '__main__':
    main()
