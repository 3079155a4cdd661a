#!/usr/bin/env python3
# ============================================================================
# eco_registers.py  Registers whose next state an RTL change alters
# ============================================================================

import argparse
import glob
import json
import os
import subprocess
import sys

sys.setrecursionlimit(200000)

SRAM_VIEWS = ['RM_IHPSG13_2P_256x32_c2_bm_bist', 'RM_IHPSG13_1P_64x64_c2_bm_bist',
              'RM_IHPSG13_1P_256x64_c2_bm_bist']


# ----------------------------------------------------------------------------
# bit-level RTL netlist
# ----------------------------------------------------------------------------
# Each design is elaborated, flattened and mapped to Yosys's own gates with
# no optimisation but the removal of unused wires, so that equal RTL text
# gives equal gates whatever else changed.
def elaborate(rtl_dir, top, json_path):
    kit = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref')
    views = [os.path.join(kit, 'sg13g2_sram', 'lib', name + '_typ_1p20V_25C.lib') for name in SRAM_VIEWS]
    views += [os.path.join(kit, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib'),
              os.path.join(kit, 'sg13g2_io', 'lib', 'sg13g2_io_typ_1p2V_3p3V_25C.lib')]
    reads = ' '.join(f'read_liberty -lib {view};' for view in views)
    sources = ' '.join(sorted(glob.glob(os.path.join(rtl_dir, '*.v'))))
    script = (f'{reads} read_verilog -sv -DSYNTHESIS {sources}; '
              f'hierarchy -top {top}; proc; chformal -remove; delete t:$print; flatten; '
              f'opt_clean; memory_collect; techmap; opt_clean; write_json {json_path}')
    subprocess.run(['yosys', '-q', '-p', script], check=True)
    with open(json_path) as handle:
        return json.load(handle)['modules'][top]


def is_register(cell_type):
    return cell_type.startswith('$_') and ('DFF' in cell_type or 'DLATCH' in cell_type)


class Netlist:
    def __init__(self, module):
        self.cells = module['cells']
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get('port_directions', {}).items():
                if direction == 'output':
                    for index, bit in enumerate(cell['connections'][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        for name, port in module['ports'].items():
            if port['direction'] == 'input':
                for index, bit in enumerate(port['bits']):
                    self.driver[bit] = ('port:' + name, 'Y', index)
        # A register is known by the name of the wire that it drives in its
        # own module (the wire declared in the file of the register), since
        # the parents' wires and the readers' ports alias it too.
        self.aliases = {}
        for name, net in module['netnames'].items():
            if net.get('hide_name'):
                continue
            width = len(net['bits'])
            source = net.get('attributes', {}).get('src', '').split(':')[0]
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    label = name if width == 1 else f'{name}[{index + net.get("offset", 0)}]'
                    self.aliases.setdefault(bit, []).append((os.path.basename(source), label))
        self.memo = {}

    def register_name(self, cell_name):
        cell = self.cells[cell_name]
        bit = cell['connections']['Q'][0]
        source = os.path.basename(cell.get('attributes', {}).get('src', '').split(':')[0])
        names = self.aliases.get(bit, [])
        own = [label for file, label in names if file == source] or [label for _, label in names]
        if not own:
            return cell_name
        return min(own, key=lambda label: (-label.count('.'), label))

    def register_aliases(self, cell_name):
        """Every name of the register in its own module, deepest first."""
        cell = self.cells[cell_name]
        bit = cell['connections']['Q'][0]
        source = os.path.basename(cell.get('attributes', {}).get('src', '').split(':')[0])
        own = [label for file, label in self.aliases.get(bit, []) if file == source]
        return sorted(set(own), key=lambda label: (-label.count('.'), label))

    def signature(self, bit):
        if isinstance(bit, str):
            return 'const:' + bit
        if bit in self.memo:
            return self.memo[bit]
        if bit not in self.driver:
            value = 'undriven'
        else:
            name, port, index = self.driver[bit]
            if name.startswith('port:'):
                value = f'{name}[{index}]'
            else:
                cell = self.cells[name]
                if is_register(cell['type']):
                    value = 'reg:' + self.register_name(name)
                elif cell['type'].startswith('$_'):
                    inputs = [(pin, self.signature(bits[0]))
                              for pin, bits in sorted(cell['connections'].items())
                              if cell['port_directions'][pin] == 'input']
                    value = repr((cell['type'], inputs))
                elif name.startswith('$'):
                    # a ROM or other unnamed cell, known by its contents and inputs
                    inputs = [(pin, [self.signature(each) for each in bits])
                              for pin, bits in sorted(cell['connections'].items())
                              if cell['port_directions'][pin] == 'input']
                    parameters = sorted((key, text) for key, text in cell.get('parameters', {}).items() if key != 'MEMID')
                    value = repr((cell['type'], parameters, inputs, port, index))
                else:
                    value = f'cell:{name}.{port}[{index}]'
            value = str(hash(value))
        self.memo[bit] = value
        return value

    def registers(self):
        result = {}
        self.names = {}
        for name, cell in self.cells.items():
            if not is_register(cell['type']):
                continue
            inputs = [(pin, self.signature(bits[0])) for pin, bits in sorted(cell['connections'].items())
                      if cell['port_directions'][pin] == 'input']
            result[self.register_name(name)] = repr((cell['type'], inputs))
            self.names[self.register_name(name)] = self.register_aliases(name)
        return result

    def macro_inputs(self):
        result = {}
        for name, cell in self.cells.items():
            if cell['type'].startswith('$'):
                continue
            for pin, bits in sorted(cell['connections'].items()):
                if cell['port_directions'].get(pin) == 'input':
                    for index, bit in enumerate(bits):
                        result[f'{name}.{pin}[{index}]'] = self.signature(bit)
        return result


# ----------------------------------------------------------------------------
# comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description='registers whose next state an RTL change alters')
    parser.add_argument('--base', required=True, help='folder of the frozen RTL')
    parser.add_argument('--changed', required=True, help='folder of the patched RTL')
    parser.add_argument('--top', default='leola_mud')
    parser.add_argument('--work', required=True, help='folder for the elaborated netlists')
    parser.add_argument('--out', required=True, help='list of changed and new registers')
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    base = Netlist(elaborate(args.base, args.top, os.path.join(args.work, 'base.json')))
    changed = Netlist(elaborate(args.changed, args.top, os.path.join(args.work, 'changed.json')))
    base_registers = base.registers()
    changed_registers = changed.registers()

    lines = []
    for name in sorted(changed_registers):
        if name not in base_registers:
            lines.append(f'new      {name} ' + ' '.join(changed.names[name]))
        elif changed_registers[name] != base_registers[name]:
            lines.append(f'changed  {name} ' + ' '.join(changed.names[name]))
    for name in sorted(set(base_registers) - set(changed_registers)):
        lines.append(f'removed  {name}')

    # The macros' inputs and the top's outputs must keep their logic, since
    # the ECO replaces the fan-in of registers only.
    base_macros = base.macro_inputs()
    for pin, value in sorted(changed.macro_inputs().items()):
        if base_macros.get(pin) != value:
            lines.append(f'macro    {pin}')

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    counts = {}
    for line in lines:
        counts[line.split()[0]] = counts.get(line.split()[0], 0) + 1
    print('ECO registers: ' + ', '.join(f'{count} {kind}' for kind, count in sorted(counts.items())))


if __name__ == '__main__':
    main()
