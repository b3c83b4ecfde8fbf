#!/usr/bin/env python3
"""Registers whose logic differs between two synthesized netlists, and the
new netlist's fan-in cones of those registers, for a functional ECO."""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$')
PIN = re.compile(r'^\s*\.(\w+)\((.*?)\),?\s*$')
ASSIGN = re.compile(r'^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;\s*$')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;')


class CheckError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:]
    return re.sub(r'\s+', '', text)


def read_netlist(path, liberty_outputs):
    """Cells, port directions and net aliases of a flat Yosys netlist."""
    cells = {}
    ports = {}
    alias = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if current is not None:
                if line.strip() == ');':
                    cells[current[0]] = current[1]
                    current = None
                    continue
                match = PIN.match(line)
                if not match:
                    raise CheckError(f'{path}:{number}: unparsed pin line: {line.rstrip()}')
                text = match.group(2).strip()
                if text.startswith('{'):
                    bits = [net_name(b) for b in text.strip('{} ').split(',')]
                    for index, bit in enumerate(bits):
                        current[1]['pins'][f'{match.group(1)}[{len(bits) - 1 - index}]'] = bit
                elif text:
                    current[1]['pins'][match.group(1)] = net_name(text)
                continue
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f'{name}[{bit}]'] = direction
                continue
            match = ASSIGN.match(line)
            if match:
                alias[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = INSTANCE.match(line)
            if match and not line.lstrip().startswith(('module', 'input', 'output', 'wire')):
                current = (net_name(match.group(2)), {'type': match.group(1), 'pins': {}})
    if current is not None:
        raise CheckError(f'{path}: instance {current[0]} is not closed')
    if not cells:
        raise CheckError(f'{path}: no cells read')
    return cells, ports, alias


def resolve(alias, net):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


class Netlist:
    def __init__(self, path, outputs_of):
        self.cells, self.ports, alias = read_netlist(path, outputs_of)
        self.outputs_of = outputs_of
        self.alias = alias
        self.driver = {}
        for name, cell in self.cells.items():
            outputs = outputs_of(cell['type'])
            for pin, net in cell['pins'].items():
                net = resolve(alias, net)
                cell['pins'][pin] = net
                if pin in outputs:
                    if net in self.driver:
                        raise CheckError(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
        self.memo = {}

    def is_register(self, name):
        kind = self.cells[name]['type']
        return 'DFF' in kind or 'ICG' in kind or 'fake' in kind or kind in MACROS

    def leaf(self, net):
        """What a cone stops at, in names that both netlists and the layout share."""
        if net in ("1'h0", "1'b0"):
            return ('const', '0')
        if net in ("1'h1", "1'b1"):
            return ('const', '1')
        if net in self.ports and self.ports[net] == 'input':
            return ('port', net)
        if net not in self.driver:
            return ('undriven', net)
        name, pin = self.driver[net]
        cell = self.cells[name]
        function = FUNCTIONS.get((cell['type'], pin), '')
        if self.is_register(name) or not function or 'IQ' in function:
            return ('register', name, pin)
        if cell['type'].startswith('TIEHI'):
            return ('const', '1')
        if cell['type'].startswith('TIELO'):
            return ('const', '0')
        return None

    def signature(self, net):
        """A hash of the logic that drives a net, down to registers and ports."""
        net = resolve(self.alias, net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.driver[top]
            cell = self.cells[name]
            inputs = [(p, n) for p, n in sorted(cell['pins'].items())
                      if p not in self.outputs_of(cell['type'])]
            pending = [n for p, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = repr((cell['type'], pin, [(p, self.memo[n]) for p, n in inputs]))
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def simulate(self, values, width, override=None):
        """Values of every net, as bit vectors of the given width, from
        values of the leaves by name. Nets in override take the value that
        its function gives them instead of their own."""
        mask = (1 << width) - 1
        result = {}
        override = override or {}

        def value(net):
            if net in result:
                return result[net]
            stack = [net]
            while stack:
                top = stack[-1]
                if top in result:
                    stack.pop()
                    continue
                if top in override:
                    result[top] = override[top]() & mask
                    stack.pop()
                    continue
                leaf = self.leaf(top)
                if leaf is not None:
                    if leaf[0] == 'const':
                        result[top] = mask if leaf[1] == '1' else 0
                    else:
                        result[top] = values(tuple(leaf))
                    stack.pop()
                    continue
                name, pin = self.driver[top]
                cell = self.cells[name]
                inputs = {p: n for p, n in cell['pins'].items()
                          if p not in self.outputs_of(cell['type'])}
                pending = [n for n in inputs.values() if n not in result]
                if pending:
                    stack.extend(pending)
                    continue
                function = FUNCTIONS.get((cell['type'], pin))
                if function is None:
                    raise CheckError(f'cell {cell["type"]} pin {pin} has no function')
                expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: f'v["{m.group(1)}"]', function)
                expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
                result[top] = eval(expression, {}, {'v': {p: result[n] for p, n in inputs.items()}}) & mask
                stack.pop()
            return result[net]
        return value

    def register_inputs(self, name):
        cell = self.cells[name]
        outputs = self.outputs_of(cell['type'])
        return {pin: net for pin, net in sorted(cell['pins'].items()) if pin not in outputs}

    def cone(self, nets, cuts=()):
        """Gates between the given nets and their leaves, or the cut nets
        that they read."""
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None or (net in cuts and net not in nets):
                continue
            name, pin = self.driver[net]
            if name in gates:
                continue
            gates.add(name)
            cell = self.cells[name]
            for p, n in cell['pins'].items():
                if p not in self.outputs_of(cell['type']):
                    stack.append(n)
        return gates


FUNCTIONS = {}

# Hard macros, whose input pins are compared as a register's are
MACROS = {'ec_lane'}


def liberty_outputs(paths):
    """Output pins of every cell in the given Liberty files, and the
    functions of the combinational ones."""
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                if cell and pin and re.match(r'\s*direction\s*:\s*"?output"?\s*;', line):
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]+)"\s*;', line)
                if cell and pin and match:
                    FUNCTIONS[(cell, pin)] = match.group(1)
    if not outputs:
        raise CheckError('no cell read from the Liberty files')

    class Outputs(set):
        def __contains__(self, pin):
            return set.__contains__(self, pin.split('[')[0])

    def outputs_of(cell_type):
        if cell_type not in outputs:
            raise CheckError(f'cell {cell_type} is in no Liberty file')
        return Outputs(outputs[cell_type])
    return outputs_of


def rtl_changed_registers(json_path, unproven_path, top, net_roots=()):
    """Registers of the patched RTL that read a signal which the RTL
    equivalence left unproven, as register bit names of the netlist, and
    the macro pins that read one, by instance. A net root is changed at
    its driver and keeps its loads, so its readers are not changed by it."""
    with open(unproven_path) as handle:
        unproven = [line.strip() for line in handle if line.strip()]
    if not unproven:
        raise CheckError(f'{unproven_path} lists no changed signal')
    with open(json_path) as handle:
        module = json.load(handle)['modules'][top]
    names = {}
    for name, net in module['netnames'].items():
        for index, bit in enumerate(net['bits']):
            offset = net.get('offset', 0)
            names.setdefault(bit, []).append((name, index + offset, len(net['bits'])))
    root_bits = set()
    for name in net_roots:
        if name not in module['netnames']:
            raise CheckError(f'net root {name} is not in the RTL design')
        root_bits.update(module['netnames'][name]['bits'])
    start = set()
    for signal in unproven:
        match = re.match(r'^(.*?)(?:\[(\d+)\])?$', signal)
        name, index = match.group(1), match.group(2)
        if name not in module['netnames']:
            raise CheckError(f'changed signal {name} is not in the RTL design')
        bits = module['netnames'][name]['bits']
        start.add(bits[int(index) - module['netnames'][name].get('offset', 0)] if index else bits[0])
    start -= root_bits

    # Bitwise cells and flops pass bit i of an input to bit i of the output
    # only; any other cell passes every input bit to every output bit.
    bitwise = {'$and', '$or', '$xor', '$xnor', '$not', '$pos', '$mux', '$pmux', '$bwmux', '$_AND_', '$_OR_'}
    readers = {}
    for cell_name, cell in module['cells'].items():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) == 'input':
                for index, bit in enumerate(bits):
                    readers.setdefault(bit, []).append((cell_name, port, index))
    # An unproven register output is a register whose next state changed.
    # Its readers keep their logic, so the search starts from the other
    # unproven signals.
    registers = set()
    for cell in module['cells'].values():
        if 'dff' in cell['type']:
            registers.update(bit for bit in cell['connections']['Q'] if bit in start)
    start -= registers
    macro_pins = {}
    seen = set()
    stack = list(start)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for cell_name, port, index in readers.get(bit, []):
            cell = module['cells'][cell_name]
            kind = cell['type']
            if kind.startswith('$mem'):
                raise CheckError(f'changed signal reaches memory {cell_name}')
            if not kind.startswith('$'):
                width = len(cell['connections'][port])
                macro_pins.setdefault(cell_name, set()).add(f'{port}[{index}]' if width > 1 else port)
                continue
            if 'dff' in kind:
                if port == 'D':
                    registers.add(cell['connections']['Q'][index])
                else:
                    registers.update(cell['connections']['Q'])
                continue
            outputs = [b for p, bits in cell['connections'].items()
                       if cell['port_directions'].get(p) == 'output' for b in bits]
            if kind in bitwise and port not in ('S',):
                width = len(cell['connections']['Y'])
                if kind == '$pmux' and port == 'B':
                    index %= width
                if index < width:
                    stack.append(cell['connections']['Y'][index])
                    continue
            stack.extend(outputs)

    # Netlist names: the RTL name with each index as a bracket, then _reg
    result = set()
    for bit in registers:
        candidates = [n for n in names.get(bit, []) if not n[0].startswith('$')]
        if not candidates:
            raise CheckError(f'a changed register bit {bit} has no name')
        name, index, width = min(candidates, key=lambda n: len(n[0]))
        result.add(f'{name}[{index}]_reg' if width > 1 else f'{name}_reg')
    return result, macro_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='netlist synthesized from the released RTL')
    parser.add_argument('--new', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True, help='JSON patch for the layout ECO')
    parser.add_argument('--unproven', required=True, help='signals the RTL equivalence left unproven')
    parser.add_argument('--rtl-json', required=True, help='patched RTL after proc, flatten and memory')
    parser.add_argument('--top', required=True)
    parser.add_argument('--net-roots', nargs='*', default=[],
                        help='REGISTER/PIN=[!]SIGNAL: the net on that old pin keeps its loads and takes '
                             'a new driver of that function')
    parser.add_argument('--cut-equal', action='store_true',
                        help='cones stop at nets equal in simulation to a net of the old netlist')
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    try:
        outputs_of = liberty_outputs(args.liberty)
        old = Netlist(args.old, outputs_of)
        new = Netlist(args.new, outputs_of)

        old_registers = {n for n in old.cells if old.is_register(n)}
        new_registers = {n for n in new.cells if new.is_register(n)}
        removed = sorted(old_registers - new_registers)
        if removed:
            raise CheckError(f'{len(removed)} registers removed, first {removed[0]}')
        added = sorted(new_registers - old_registers)
        if any('DFF' not in new.cells[name]['type'] for name in added):
            raise CheckError(f'a new register is not a flip-flop: {added}')

        # Registers and outputs whose logic changed
        # Both netlists are simulated on the same random values of every
        # register output, macro output and input port. ABC maps the whole
        # design again, so most cones differ in structure while only the
        # patched ones differ in function.
        generator = random.Random(args.seed)
        leaf_values = {}

        def values(leaf):
            if leaf not in leaf_values:
                leaf_values[leaf] = generator.getrandbits(args.patterns)
            return leaf_values[leaf]
        new_value = new.simulate(values, args.patterns)

        # Net roots
        # Each keeps its net and loads in the layout and takes the new
        # netlist's driver, so the old netlist is simulated with the new
        # function on that net.
        # A root names the old net by its driving register pin and the new
        # function by a signal of the patched RTL, with ! for its
        # complement. The new netlist's net of that function with the
        # smallest cone drives it.
        mask = (1 << args.patterns) - 1
        net_roots = {}
        patch_roots = {}
        root_names = []
        for spec in args.net_roots:
            match = re.match(r'^(\S+)/(\w+)=(!?)(\S+)$', spec)
            if not match:
                raise CheckError(f'net root {spec} is not REGISTER/PIN=[!]SIGNAL')
            register, pin, invert, signal = match.groups()
            if register not in old.cells or pin not in old.cells[register]['pins']:
                raise CheckError(f'net root {spec}: no pin {register}/{pin} in the old netlist')
            old_net = old.cells[register]['pins'][pin]
            signal_net = resolve(new.alias, signal)
            if signal_net not in new.driver:
                raise CheckError(f'net root {spec}: signal {signal} is not driven in the new netlist')
            target = new_value(signal_net) ^ (mask if invert else 0)
            candidates = [net for net in new.driver
                          if new.leaf(net) is None and new_value(net) == target]
            if not candidates:
                raise CheckError(f'net root {spec}: no net of the new netlist has that function')
            new_net = min(candidates, key=lambda net: (len(new.cone([net])), net))
            net_roots[old_net] = new_net
            patch_roots[f'{register}/{pin}'] = new_net
            root_names.append(signal)
        old_value = old.simulate(values, args.patterns,
                                 {old_net: (lambda net=new_net: new_value(net)) for old_net, new_net in net_roots.items()})

        # The RTL equivalence names the changed registers and macro pins.
        # Random simulation of both netlists must find no other.
        formal, formal_pins = rtl_changed_registers(args.rtl_json, args.unproven, args.top, root_names)
        for name in formal_pins:
            if name not in new.cells or not new.is_register(name):
                raise CheckError(f'macro {name} that reads a changed signal is not in the new netlist')
        formal |= set(formal_pins)
        # Synthesis removes registers that hold a constant in both releases
        missing = sorted(formal - new_registers)
        formal &= new_registers
        changed = {}
        for name in sorted(new_registers - set(added)):
            new_inputs = new.register_inputs(name)
            old_inputs = old.register_inputs(name)
            if new.cells[name]['type'] != old.cells[name]['type'] or set(new_inputs) != set(old_inputs):
                raise CheckError(f'register {name} changed its cell or pins')
            differs = [pin for pin in new_inputs
                       if new_value(new_inputs[pin]) != old_value(old_inputs[pin])]
            if name in formal_pins:
                unexpected = sorted(set(differs) - formal_pins[name])
                if unexpected:
                    raise CheckError(f'macro {name} pins {unexpected} differ in simulation but not in the RTL')
                changed[name] = sorted(formal_pins[name])
                continue
            if differs and name not in formal:
                raise CheckError(f'register {name} differs in simulation but not in the RTL')
            if name in formal:
                changed[name] = [pin for pin in new_inputs if not pin.startswith('CLK')]
        simulated = sum(1 for name in changed
                        if any(new_value(new.register_inputs(name)[pin]) != old_value(old.register_inputs(name)[pin])
                               for pin in changed[name]))
        outputs = sorted(p for p, d in new.ports.items() if d == 'output')
        changed_outputs = [p for p in outputs
                           if new_value(resolve(new.alias, p)) != old_value(resolve(old.alias, p))]
        roots = [new.register_inputs(name)[pin] for name, pins in changed.items() for pin in pins]
        roots += changed_outputs
        cuts = set(net_roots.values())

        # Equal nets
        # With --cut-equal, a cone stops at any net whose simulated values
        # equal those of a net of the old netlist, which the layout keeps,
        # and reads that net.
        equal = {}
        if args.cut_equal:
            old_by_value = {}
            for net in sorted(old.driver):
                value = old_value(net)
                if old.leaf(net) is None and net not in net_roots and value not in (0, mask):
                    old_by_value.setdefault(value, net)
            for net in new.driver:
                if new.leaf(net) is None and net not in cuts and new_value(net) in old_by_value:
                    equal[net] = old_by_value[new_value(net)]
            cuts |= set(equal)
        # New registers come with their data cones. Each takes its clock
        # from a register of the same clock net that it reads, or else from
        # the first such register by name, so that it hangs on a leaf of
        # the built tree.
        clocks = {}
        for name in added:
            roots += [net for pin, net in new.register_inputs(name).items() if not pin.startswith('CLK')]
            clock = new.cells[name]['pins']['CLK']
            twins = sorted(other for other in old_registers
                           if 'DFF' in new.cells[other]['type'] and new.cells[other]['pins'].get('CLK') == clock)
            if not twins:
                raise CheckError(f'new register {name} has no register on its clock net {clock}')
            data = [net for pin, net in new.register_inputs(name).items() if not pin.startswith('CLK')]
            read = set()
            for gate in new.cone(data):
                for pin, net in new.cells[gate]['pins'].items():
                    leaf = new.leaf(net)
                    if leaf and leaf[0] == 'register':
                        read.add(leaf[1])
            read |= {new.leaf(net)[1] for net in data if new.leaf(net) and new.leaf(net)[0] == 'register'}
            clocks[name] = next((twin for twin in twins if twin in read), twins[0])
        gates = new.cone(roots, cuts) | new.cone(list(set(net_roots.values())), cuts) | set(added)
        old_roots = [old.register_inputs(name)[pin] for name, pins in changed.items() for pin in pins]
        old_roots += changed_outputs
        old_gates = old.cone(old_roots, set(net_roots)) | set(
            old.driver[net][0] for net in net_roots if not old.is_register(old.driver[net][0]))

        # Nets the cone reads from outside it
        leaves = {}
        for name in gates:
            cell = new.cells[name]
            for pin, net in cell['pins'].items():
                if pin in outputs_of(cell['type']):
                    continue
                if pin.startswith('CLK') and name in clocks:
                    continue
                leaf = new.leaf(net)
                if leaf is not None and not (leaf[0] == 'register' and leaf[1] in added):
                    leaves[net] = list(leaf)
                elif net in equal and new.driver[net][0] not in gates:
                    # A net that a patch gate drives stays the patch's own,
                    # so that no net of the layout gets a second driver
                    leaves[net] = ['net', equal[net]]
                elif net in cuts and new.driver[net][0] not in gates:
                    raise CheckError(f'net root {net} is read but not driven by the patch')
        patch = {
            'registers': changed,
            'outputs': changed_outputs,
            'roots': {f'{name}/{pin}': new.register_inputs(name)[pin]
                      for name, pins in changed.items() for pin in pins},
            'output_roots': {p: resolve(new.alias, p) for p in changed_outputs},
            'cells': {name: new.cells[name] for name in sorted(gates)},
            'leaves': leaves,
            'net_roots': patch_roots,
            'clocks': clocks,
            'synthesized_cells_replaced': len(old_gates),
        }
        for name in gates:
            cell = new.cells[name]
            for pin, net in cell['pins'].items():
                if pin in outputs_of(cell['type']) and net in leaves:
                    raise CheckError(f'patch cell {name} drives {net}, which the layout drives already')
    except (CheckError, OSError) as error:
        print(f'eco cones: FAIL {error}')
        return 1

    with open(args.out, 'w') as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    if missing:
        print(f'eco cones: {len(missing)} registers that read a changed signal are in neither netlist, '
              f'first {missing[0]}')
    print(f'eco cones: {simulated} of the changed registers differ in {args.patterns} random patterns')
    print(f'eco cones: {len(changed)} registers and macros changed ({sum(len(p) for p in changed.values())} pins), '
          f'{len(changed_outputs)} outputs, {len(patch["net_roots"])} net roots, {len(gates)} new gates replace '
          f'{len(old_gates)} synthesized gates, {len(leaves)} leaf nets')
    for name in sorted(changed)[:8]:
        print(f'  {name} {",".join(changed[name])}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
