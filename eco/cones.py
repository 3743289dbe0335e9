#!/usr/bin/env python3

import argparse
import csv
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# LIBERTY
LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|type)\s*\(\s*"?([^)"\s]+)"?\s*\)'
    r'|\b(direction|bus_type|bit_from|bit_to|clock)\s*:\s*"?([A-Za-z0-9_]+)"?'
    r'|\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[(:]'
    r'|\bfunction\s*:\s*"([^"]*)"')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin bit -> direction
        self.clocks = set()     # clock pin bits
        self.buses = {}         # bus name -> (from, to)
        self.sequential = False
        self.gate = False
        self.functions = {}     # output pin -> Liberty function
        self.symmetries = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            text = file.read()
        types = {}
        cell = None
        pin = None
        bus = None
        kind = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value, marker, function = match.groups()
            if group == 'type':
                kind = types.setdefault(name, [0, 0])
            elif group == 'cell':
                cell = cells.setdefault(name, Cell(name))
                pin = bus = kind = None
            elif group == 'bus' and cell:
                bus = name
                pin = None
            elif group == 'pin' and cell:
                pin = name
                bus = None
            elif attribute == 'bit_from' and kind is not None:
                kind[0] = int(value)
            elif attribute == 'bit_to' and kind is not None:
                kind[1] = int(value)
            elif attribute == 'bus_type' and bus:
                cell.buses[bus] = tuple(types[value])
            elif attribute == 'direction' and cell:
                if bus:
                    low, high = sorted(cell.buses[bus])
                    for index in range(low, high + 1):
                        cell.pins[f'{bus}[{index}]'] = value
                elif pin:
                    cell.pins[pin] = value
            elif attribute == 'clock' and cell and pin and value == 'true':
                cell.clocks.add(pin)
            elif marker == 'clock_gating_integrated_cell' and cell:
                cell.gate = True
                cell.sequential = True
            elif marker and cell:
                cell.sequential = True
            elif function is not None and cell and pin:
                cell.functions[pin] = function
    return cells


# PIN SYMMETRY
# Synthesis may connect the same cone to interchangeable pins in another order (A1 and A2 of an AO21, or
# the two pairs of an AO22), so a gate's inputs are compared as classes of pins that can be swapped
# without changing its function, and as blocks of such classes that can be swapped whole.
def truth_table(function, inputs):
    expression = re.sub(r'[A-Za-z_][A-Za-z0-9_]*', lambda m: f'v[{inputs.index(m.group(0))}]', function)
    expression = expression.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    evaluate = eval('lambda v: bool(' + expression + ')')
    return [evaluate([(row >> k) & 1 for k in range(len(inputs))]) for row in range(1 << len(inputs))]


def invariant(table, mapping):
    width = len(mapping)
    for row in range(len(table)):
        moved = 0
        for k in range(width):
            if (row >> k) & 1:
                moved |= 1 << mapping[k]
        if table[row] != table[moved]:
            return False
    return True


def symmetry(cell, out_pin):
    if out_pin in cell.symmetries:
        return cell.symmetries[out_pin]
    inputs = sorted(p for p, d in cell.pins.items() if d == 'input')
    function = cell.functions.get(out_pin)
    classes = [[k] for k in range(len(inputs))]
    blocks = []
    if function is not None and 1 < len(inputs) <= 10:
        table = truth_table(function, inputs)
        classes = []
        for k in range(len(inputs)):
            for members in classes:
                mapping = list(range(len(inputs)))
                mapping[k], mapping[members[0]] = members[0], k
                if invariant(table, mapping):
                    members.append(k)
                    break
            else:
                classes.append([k])
        for index, members in enumerate(classes):
            for group in blocks:
                other = classes[group[0]]
                if len(other) != len(members):
                    continue
                mapping = list(range(len(inputs)))
                for a, b in zip(members, other):
                    mapping[a], mapping[b] = b, a
                if invariant(table, mapping):
                    group.append(index)
                    break
            else:
                blocks.append([index])
    result = ([[inputs[k] for k in members] for members in classes], [g for g in blocks if len(g) > 1])
    cell.symmetries[out_pin] = result
    return result


def canonical(cell, out_pin, children):
    classes, blocks = symmetry(cell, out_pin)
    values = [tuple(sorted(children[p] for p in members)) for members in classes]
    for group in blocks:
        for index, value in zip(group, sorted(values[i] for i in group)):
            values[index] = value
    return repr(values)


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")
CONSTANT = re.compile(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.widths = {}        # wire -> (msb, lsb)
        self.inputs = []        # input port bits
        self.outputs = []       # output port bits
        self.instances = {}     # name -> (type, {pin bit: net bit})
        self.parent = {}
        self.read()
        self.index()

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        # A constant or a port bit stays the representative, so it keeps its meaning.
        if b.startswith('$') or (b in self.port_bits and not a.startswith('$')):
            a, b = b, a
        self.parent[b] = a

    def bits(self, name, select=None):
        if select is None:
            if name not in self.widths:
                return [name]
            msb, lsb = self.widths[name]
        else:
            msb, lsb = select
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]

    def expression(self, tokens, position):
        token = tokens[position]
        if token == '{':
            result = []
            position += 1
            while tokens[position] != '}':
                bits, position = self.expression(tokens, position)
                result += bits
                if tokens[position] == ',':
                    position += 1
            return result, position + 1
        match = CONSTANT.fullmatch(token)
        if match:
            width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace('_', '')
            if base != 'b':
                if any(c in 'xXzZ' for c in digits):
                    raise SystemExit(f'{self.path}: unknown digits in {token}')
                digits = bin(int(digits, {'h': 16, 'd': 10, 'o': 8}[base]))[2:]
            digits = digits.rjust(width, digits[0] if digits[0] in 'xXzZ' else '0')[-width:]
            return ['$' + digit.lower() for digit in digits], position + 1
        name = token[1:] if token.startswith('\\') else token
        position += 1
        if position < len(tokens) and tokens[position] == '[':
            if tokens[position + 2] == ':':
                select = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            else:
                select = (int(tokens[position + 1]),) * 2
                position += 3
            return self.bits(name, select), position
        return self.bits(name), position

    def read(self):
        with open(self.path) as file:
            text = file.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        tokens = VERILOG_TOKEN.findall(text)
        position = tokens.index(';', tokens.index('module')) + 1
        statements = []
        self.port_bits = set()
        declared = []
        while tokens[position] != 'endmodule':
            end = tokens.index(';', position)
            statement = tokens[position:end]
            position = end + 1
            if statement[0] in ('input', 'output', 'inout', 'wire'):
                select = None
                rest = statement[1:]
                if rest[0] == '[':
                    select = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for token in rest:
                    if token == ',':
                        continue
                    name = token[1:] if token.startswith('\\') else token
                    if select:
                        self.widths[name] = select
                    if statement[0] != 'wire':
                        declared.append((statement[0], name))
            else:
                statements.append(statement)
        for direction, name in declared:
            bits = self.bits(name)
            self.port_bits.update(bits)
            if direction == 'input':
                self.inputs += bits
            elif direction == 'output':
                self.outputs += bits
            else:
                raise SystemExit(f'{self.path}: inout port {name} is not handled')
        for statement in statements:
            if statement[0] == 'assign':
                equals = statement.index('=')
                left, _ = self.expression(statement, 1)
                right, _ = self.expression(statement, equals + 1)
                if len(left) != len(right):
                    raise SystemExit(f'{self.path}: assign of unequal widths')
                for a, b in zip(left, right):
                    self.union(a, b)
                continue
            kind, name = statement[0], statement[1]
            name = name[1:] if name.startswith('\\') else name
            cell = self.library.get(kind)
            if cell is None:
                raise SystemExit(f'{self.path}: no Liberty cell {kind} for {name}')
            pins = {}
            index = 3
            while statement[index] == '.':
                pin = statement[index + 1]
                index += 3
                if statement[index] == ')':
                    bits = []
                else:
                    bits, index = self.expression(statement, index)
                index += 1
                if pin in cell.buses:
                    first, last = cell.buses[pin]
                    step = -1 if first >= last else 1
                    names = [f'{pin}[{i}]' for i in range(first, last + step, step)]
                    if len(names) != len(bits):
                        raise SystemExit(f'{self.path}: {name}.{pin} has {len(bits)} bits, not {len(names)}')
                    pins.update(zip(names, bits))
                elif len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    raise SystemExit(f'{self.path}: {name}.{pin} has {len(bits)} bits')
                if statement[index] == ',':
                    index += 1
            self.instances[name] = (kind, pins)

    def index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for bit in self.inputs:
            self.drivers[self.find(bit)] = ('port', bit)
        for name, (kind, pins) in self.instances.items():
            cell = self.library[kind]
            for pin, bit in pins.items():
                root = self.find(bit)
                if cell.pins.get(pin) == 'output':
                    if root.startswith('$'):
                        continue
                    if root in self.drivers:
                        raise SystemExit(f'{self.path}: net {root} has two drivers')
                    self.drivers[root] = (name, pin)
                else:
                    self.loads[root].append((name, pin))

    def kind(self, name):
        return self.library[self.instances[name][0]]

    def is_boundary(self, name):
        cell = self.kind(name)
        return cell.sequential or name in self.macros

    def clock_source(self, bit):
        """The port or clock gate output behind a clock pin, through buffers and inverters."""
        inverted = 0
        for _ in range(64):
            root = self.find(bit)
            driver = self.drivers.get(root)
            if driver is None:
                return ('none', root, inverted)
            name, pin = driver
            if name == 'port':
                return ('port', pin, inverted)
            cell = self.kind(name)
            if cell.gate:
                return ('gate', name, inverted)
            inputs = [p for p in self.instances[name][1] if cell.pins.get(p) == 'input']
            if cell.sequential or len(inputs) != 1:
                return ('logic', name, inverted)
            if self.instances[name][0].startswith('INV'):
                inverted ^= 1
            bit = self.instances[name][1][inputs[0]]
        raise SystemExit(f'{self.path}: clock path too deep at {bit}')


# REGISTER NAMES
# Synthesis names a flop after its register, sometimes with the cell type that it inferred
# (rst$_DFF_PN1_). The suffix is dropped for pairing, because a reset or enable change alters it.
SUFFIX = re.compile(r'\$_[A-Z0-9]+_[A-Z0-9]*_?$')


def register_key(name):
    return SUFFIX.sub('', name)


# Each bit of the ID's revision field is a tie cell of its own, which a metal revision swaps for the partner
# tie beside it. The tie is a boundary leaf, so that its value never reaches a cone's signature.
REVISION_TIE = '.tie.revision_tie'


def digest(*parts):
    return hashlib.blake2b('\x1f'.join(parts).encode(), digest_size=12).hexdigest()


class Cones:
    """Structural signatures of every net, with named boundaries."""

    def __init__(self, netlist, gate_names):
        self.netlist = netlist
        self.gate_names = gate_names      # clock gate instance -> shared identity
        self.memo = {}

    def leaf(self, root):
        netlist = self.netlist
        if root.startswith('$'):
            return 'C' + root[1:]
        driver = netlist.drivers.get(root)
        if driver is None:
            return 'U'
        name, pin = driver
        if name == 'port':
            return 'P:' + pin
        kind = netlist.instances[name][0]
        cell = netlist.library[kind]
        if name.endswith(REVISION_TIE):
            return 'ID:' + name
        if kind.startswith('TIEHI'):
            return 'C1'
        if kind.startswith('TIELO'):
            return 'C0'
        if cell.gate:
            return 'G:' + self.gate_names[name] + ':' + pin
        if cell.sequential or name in netlist.macros:
            return 'R:' + register_key(name) + ':' + pin
        return None

    def signature(self, bit):
        netlist = self.netlist
        start = netlist.find(bit)
        if start in self.memo:
            return self.memo[start]
        stack = [start]
        visiting = set()
        while stack:
            root = stack[-1]
            if root in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(root)
            if leaf is not None:
                self.memo[root] = leaf
                stack.pop()
                continue
            name, out_pin = netlist.drivers[root]
            kind, pins = netlist.instances[name]
            cell = netlist.library[kind]
            inputs = sorted(p for p in pins if cell.pins.get(p) == 'input')
            pending = [netlist.find(pins[p]) for p in inputs if netlist.find(pins[p]) not in self.memo]
            if pending:
                if root in visiting:
                    raise SystemExit(f'{netlist.path}: combinational loop through {name}')
                visiting.add(root)
                stack += pending
                continue
            children = {p: self.memo[netlist.find(pins[p])] for p in inputs}
            self.memo[root] = 'S:' + digest(kind, out_pin, canonical(cell, out_pin, children))
            visiting.discard(root)
            stack.pop()
        return self.memo[start]


def classify(netlist):
    netlist.macros = {n for n, (k, _) in netlist.instances.items() if k.startswith('fakeram')}
    gates = {}
    registers = {}
    for name, (kind, pins) in netlist.instances.items():
        cell = netlist.library[kind]
        if cell.gate:
            gates[name] = kind
        elif cell.sequential or name in netlist.macros:
            registers[name] = kind
    sinks = defaultdict(set)
    for name in list(registers) + list(gates):
        kind, pins = netlist.instances[name]
        for pin in netlist.library[kind].clocks:
            if pin in pins:
                source = netlist.clock_source(pins[pin])
                if source[0] == 'gate':
                    sinks[source[1]].add(register_key(name))
    return gates, registers, sinks


def endpoints(netlist, cones, registers, gates):
    points = {}
    for name in list(registers) + list(gates):
        kind, pins = netlist.instances[name]
        cell = netlist.library[kind]
        owner = ('gate', cones.gate_names[name]) if name in gates else ('cell', register_key(name))
        for pin, bit in sorted(pins.items()):
            if cell.pins.get(pin) != 'input':
                continue
            if pin in cell.clocks:
                source = netlist.clock_source(bit)
                if source[0] == 'gate':
                    value = 'G:' + cones.gate_names[source[1]]
                elif source[0] == 'port':
                    value = 'P:' + source[1]
                else:
                    value = 'L:' + cones.signature(bit)
                points[owner + (pin,)] = ('clock', value + ':' + str(source[2]), bit)
            else:
                points[owner + (pin,)] = ('data', cones.signature(bit), bit)
    for bit in netlist.outputs:
        points[('port', bit, '')] = ('data', cones.signature(bit), bit)
    return points


# FUNCTIONAL PROOF
# ABC maps each unit of the design in one pass, and its result depends on the order of the cells that it is
# given. A change in one unit renumbers the cells of the others, so their cones come out of synthesis in
# another structure with the same function. Cones that differ in structure are therefore proved equal
# or not with ABC: both sides are cut at the named boundary into combinational networks, one output per
# endpoint, and SAT sweeping of their miter leaves a constant 0 on each output that is proved equal.
def write_cut(netlist, cones, outputs, inputs, leaf=None):
    library = netlist.library
    leaf = leaf or cones.leaf
    lines = []
    names = {}
    emitted = set()

    def node(bit):
        root = netlist.find(bit)
        if root in names:
            return names[root]
        boundary = leaf(root)
        if boundary is None:
            names[root] = f'n{len(names)}'
        elif boundary in ('C0', 'C1'):
            names[root] = f'n{len(names)}'
            lines.append(f'.names {names[root]}' + ('\n1' if boundary == 'C1' else ''))
        else:
            if boundary == 'U':
                boundary = 'U:' + root
            names[root] = inputs.setdefault(boundary, f'i{len(inputs)}')
        return names[root]

    def gate(root):
        stack = [root]
        while stack:
            current = stack[-1]
            if current in emitted:
                stack.pop()
                continue
            name, out_pin = netlist.drivers[current]
            kind, pins = netlist.instances[name]
            cell = library[kind]
            ins = sorted(p for p in pins if cell.pins.get(p) == 'input')
            waiting = [netlist.find(pins[p]) for p in ins if leaf(netlist.find(pins[p])) is None
                       and netlist.find(pins[p]) not in emitted]
            if waiting:
                stack += waiting
                continue
            table = truth_table(cell.functions[out_pin], ins)
            rows = [''.join(str((row >> k) & 1) for k in range(len(ins))) + ' 1'
                    for row in range(len(table)) if table[row]]
            lines.append(f'.names {" ".join(node(pins[p]) for p in ins)} {node(current)}')
            lines.extend(rows)
            emitted.add(current)
            stack.pop()

    for name, bit in outputs:
        root = netlist.find(bit)
        if leaf(root) is None:
            gate(root)
        lines.append(f'.names {node(bit)} {name}\n1 1')
    return lines


def prove_equal(old, old_cones, new, new_cones, pairs, folder):
    """The endpoints of pairs (key, old bit, new bit) whose functions ABC proves equal."""
    if not pairs:
        return set()
    inputs = {}
    outputs = {key: f'o{index:07d}' for index, (key, _, _) in enumerate(pairs)}
    old_lines = write_cut(old, old_cones, [(outputs[k], b) for k, b, _ in pairs], inputs)
    new_lines = write_cut(new, new_cones, [(outputs[k], b) for k, _, b in pairs], inputs)
    header = ['.inputs ' + ' '.join(sorted(inputs.values())), '.outputs ' + ' '.join(outputs.values())]
    for side, lines in (('old', old_lines), ('new', new_lines)):
        with open(f'{folder}/cut_{side}.blif', 'w') as file:
            file.write('\n'.join([f'.model {side}'] + header + lines + ['.end']) + '\n')
    script = (f'miter -m {folder}/cut_old.blif {folder}/cut_new.blif; strash; &get -n; &fraig; &put; '
              f'write_blif {folder}/cut_miter.blif')
    result = subprocess.run(['yosys-abc', '-c', script], capture_output=True, text=True)
    with open(f'{folder}/cut_abc.log', 'w') as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(f'{folder}/cut_miter.blif'):
        raise SystemExit(f'ABC failed on the miter, see {folder}/cut_abc.log')
    # The miter renames its outputs in the alphabetical order of their names, which the padding makes the
    # order of the pairs.
    zeros = miter_zeros(f'{folder}/cut_miter.blif')
    if len(zeros) != len(pairs):
        raise SystemExit(f'the miter has {len(zeros)} outputs, not {len(pairs)}')
    return {key for (key, _, _), zero in zip(pairs, zeros) if zero}


def miter_zeros(path):
    """For each output of a BLIF network in order, whether it is the constant 0."""
    with open(path) as file:
        text = file.read().replace('\\\n', ' ')
    outputs = []
    tables = {}
    current = None
    for line in text.split('\n'):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == '.outputs':
            outputs += words[1:]
        elif words[0] == '.names':
            current = words[-1]
            tables[current] = (words[1:-1], [])
        elif words[0].startswith('.'):
            current = None
        elif current is not None:
            tables[current][1].append(words)
    zeros = []
    for name in outputs:
        signal = name
        inverted = False
        zeros.append(False)
        for _ in range(len(tables) + 1):
            ins, rows = tables.get(signal, (None, None))
            if ins is None:
                break
            if not ins:
                value = bool(rows) and rows[0][-1] == '1'
                zeros[-1] = value == inverted
                break
            if len(ins) == 1 and len(rows) == 1 and rows[0][0] in '01':
                inverted ^= (rows[0][0] != rows[0][1])
                signal = ins[0]
                continue
            break
    return zeros


def match_gates(old_sinks, new_sinks, old_gates, new_gates):
    """Clock gates carry generated names, so each new gate takes the identity of the old gate whose
    registers it shares the most of."""
    old_names = {name: name for name in old_gates}
    new_names = {}
    taken = set()
    pairs = []
    for new in new_gates:
        for old in old_gates:
            shared = len(new_sinks[new] & old_sinks[old])
            if shared:
                pairs.append((-shared, new, old))
    for shared, new, old in sorted(pairs):
        if new in new_names or old in taken:
            continue
        new_names[new] = old
        taken.add(old)
    for new in new_gates:
        if new not in new_names:
            new_names[new] = 'new:' + new
    return old_names, new_names


# CLOCK OF A NEW REGISTER
# The clock port and every clock gate between it and the register, innermost first, by the base netlist's
# names of those gates (none when free-running). A lane register sits below a gate of its own that hangs
# on the lane gate's clock, so both are listed. A spare flop samples on the rising edge, so an inverted
# clock or one from logic fails.
def register_clock(netlist, gate_names, name):
    kind, pins = netlist.instances[name]
    if 'CLK' not in pins:
        raise SystemExit(f'new register {name} has no clock pin')
    source, origin, inverted = netlist.clock_source(pins['CLK'])
    gates = []
    while source == 'gate':
        if len(gates) == 8:
            raise SystemExit(f'new register {name} sits below more than eight clock gates')
        gates.append(gate_names[origin])
        source, origin, more = netlist.clock_source(netlist.instances[origin][1]['CLK'])
        inverted ^= more
    if source != 'port' or inverted:
        raise SystemExit(f'new register {name} is clocked from {source} {origin}'
                         + (' inverted' if inverted else '') + ', which no spare flop can take')
    return {'port': origin, 'gate': gates[0] if gates else '', 'gates': gates}


# BASE DATABASE
# The cells of the base's database by name, without the escapes that it puts before brackets, with their
# masters and centres (written by eco/metal_cells.tcl).
def read_cells(path):
    cells = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            cells[row['instance']] = row
    return cells


FUNCTION = re.compile(r'x[p0-9]+_ASAP7_75t_S?[LR]$')


def function_of(master):
    return FUNCTION.sub('', master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--old', required=True, help='the base netlist')
    parser.add_argument('--new', required=True, help='the netlist of the patched RTL')
    parser.add_argument('--cells', help='the cells of the base database (eco/metal_cells.tcl)')
    parser.add_argument('--placed', choices=('old', 'new'), default='old',
                        help='the netlist that the database was built from')
    parser.add_argument('--patch', help='the cone network to map, as BLIF, with its .json beside it')
    parser.add_argument('--report', help='the list of changes')
    parser.add_argument('--expect-equal', action='store_true', help='fail on any change')
    parser.add_argument('--work', default='.', help='folder for the miter files')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)

    # CLOCK GATES AND REGISTERS
    old_gates, old_registers, old_sinks = classify(old)
    new_gates, new_registers, new_sinks = classify(new)
    old_names, new_names = match_gates(old_sinks, new_sinks, old_gates, new_gates)
    old_cones = Cones(old, old_names)
    new_cones = Cones(new, new_names)
    old_points = endpoints(old, old_cones, old_registers, old_gates)
    new_points = endpoints(new, new_cones, new_registers, new_gates)

    # COMPARISON
    old_by_key = {register_key(n): n for n in old_registers}
    new_by_key = {register_key(n): n for n in new_registers}
    if len(old_by_key) != len(old_registers) or len(new_by_key) != len(new_registers):
        raise SystemExit('two registers share a name once the cell suffix is dropped')
    added = sorted(k for k in new_by_key if k not in old_by_key)
    removed = sorted(k for k in old_by_key if k not in new_by_key)
    unmatched = sorted(n for n, identity in new_names.items() if identity.startswith('new:'))
    lost = sorted(set(old_gates) - set(new_names.values()))
    changed_data = []
    changed_clock = []
    for point in sorted(new_points):
        if point[0] == 'cell' and point[1] in added:
            continue
        if point[0] == 'gate' and point[1].startswith('new:'):
            continue
        if point not in old_points:
            raise SystemExit(f'endpoint {point} has no counterpart in the base netlist')
        old_kind, old_value, _ = old_points[point]
        new_kind, new_value, _ = new_points[point]
        if old_value == new_value:
            continue
        (changed_clock if new_kind == 'clock' else changed_data).append(point)
    restructured = len(changed_data)
    proved = set()
    if not arguments.expect_equal:
        proved = prove_equal(old, old_cones, new, new_cones,
                             [(p, old_points[p][2], new_points[p][2]) for p in changed_data], arguments.work)
    changed_data = [p for p in changed_data if p not in proved]
    same = sum(1 for k in new_by_key if k in old_by_key and not any(
        p[1] == k for p in changed_data + changed_clock if p[0] == 'cell'))

    # ID BITS
    # A revision bit whose tie changes value keeps its tie and read logic: the tie's loads move to the
    # partner tie of the other value that the flow placed beside it.
    ties = sorted(n for n in new.instances if n.endswith(REVISION_TIE))
    if sorted(n for n in old.instances if n.endswith(REVISION_TIE)) != ties:
        raise SystemExit('the ID revision ties differ in number or name')
    id_moves = []
    for name in ties:
        old_kind = old.instances[name][0]
        new_kind = new.instances[name][0]
        if old_kind != new_kind:
            bit = int(re.search(r'\[(\d+)\]', name).group(1))
            pins = old.instances[name][1]
            loads = old.loads[old.find(next(iter(pins.values())))]
            id_moves.append({'bit': bit, 'tie': name, 'from': old_kind, 'to': new_kind,
                             'partner': f'revision_partner_{bit}', 'loads': [f'{n}/{p}' for n, p in loads]})

    lines = []
    lines.append(f'base netlist {arguments.old}: {len(old.instances)} cells, {len(old_registers)} registers and macros, '
                 f'{len(old_gates)} clock gates')
    lines.append(f'patched netlist {arguments.new}: {len(new.instances)} cells, {len(new_registers)} registers and macros, '
                 f'{len(new_gates)} clock gates')
    lines.append(f'{same} registers and macros compare equal, {len(proved)} of {restructured} inputs that '
                 f'differ in structure are proved equal in function')
    for key in added:
        lines.append(f'new        {new_by_key[key]} ({new.instances[new_by_key[key]][0]})')
    for key in removed:
        lines.append(f'removed    {old_by_key[key]}')
    for point in changed_data:
        lines.append(f'changed    {point[0]} {point[1]} {point[2]}'.rstrip())
    for point in changed_clock:
        lines.append(f'clock      {point[0]} {point[1]} {point[2]}')
    for name in unmatched:
        lines.append(f'new gate   {name}')
    for name in lost:
        lines.append(f'lost gate  {name}')
    for move in id_moves:
        lines.append(f'ID bit {move["bit"]}   {move["tie"]} {move["from"]} to {move["to"]}: '
                     f'{", ".join(move["loads"])} to {move["partner"]}')
    changed_registers = sorted({p[1] for p in changed_data + changed_clock if p[0] == 'cell'})
    lines.append(f'{len(changed_registers)} changed, {len(added)} new and {len(removed)} removed registers or macros, '
                 f'{len([p for p in changed_data if p[0] == "port"])} changed output ports, '
                 f'{len([p for p in changed_data if p[0] == "gate"])} changed clock gate inputs, '
                 f'{len(id_moves)} ID bits moved')
    text = '\n'.join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, 'w') as file:
            file.write(text + '\n')

    if arguments.expect_equal:
        if added or removed or changed_data or changed_clock or unmatched or lost or id_moves:
            print('cones: the netlists differ')
            sys.exit(1)
        print('cones: every register, macro, clock gate, output and ID bit compares equal')
        return
    if unmatched or lost:
        raise SystemExit('a clock gate was added or removed, which a metal revision cannot make')
    if changed_clock:
        raise SystemExit('a clock pin changed its source, which this stage does not handle')
    if any(p[0] == 'gate' for p in changed_data):
        raise SystemExit('a clock gate enable changed, which this stage does not handle')
    if not arguments.patch:
        return
    if not arguments.cells:
        raise SystemExit('--patch needs --cells')
    cells = read_cells(arguments.cells)

    # REUSED NETS
    # A net of the patched netlist whose structure equals a net of the base is taken from the base
    # database at the output of the same gate, so that only what the change needs is rebuilt. A gate
    # that the back end removed or replaced by another function is not used.
    # When the database was built from the patched netlist (a dry run of a change that the base already
    # holds), a net that the old netlist has is taken at its own driver instead.
    def placed_driver(netlist, root):
        name, pin = netlist.drivers.get(root, ('port', ''))
        if name == 'port' or netlist.is_boundary(name) or netlist.library[netlist.instances[name][0]].gate:
            return None
        kind = netlist.instances[name][0]
        if kind.startswith('TIE') or name not in cells or function_of(cells[name]['master']) != function_of(kind):
            return None
        return name, pin

    reusable = {}
    for root in old.drivers:
        found = placed_driver(old, root) if arguments.placed == 'old' else root
        if found:
            reusable.setdefault(old_cones.signature(root), found)

    # A net that an input port reaches is rebuilt rather than reused, so that the port stays a leaf of its
    # own and eco/spares.py can put it last, in front of the endpoint. The base's logic from tone_valid
    # through two OR5 left the revision's tone_ready 110 ps short at SS (runs/r36).
    from_port = {}

    def reaches_port(start):
        stack = [start]
        while stack:
            root = stack[-1]
            if root in from_port:
                stack.pop()
                continue
            boundary = new_cones.leaf(root)
            if boundary is not None:
                from_port[root] = boundary.startswith('P:')
                stack.pop()
                continue
            name, _ = new.drivers[root]
            kind, pins = new.instances[name]
            inputs = [new.find(b) for p, b in pins.items() if new.library[kind].pins.get(p) == 'input']
            pending = [r for r in inputs if r not in from_port]
            if pending:
                stack += pending
                continue
            from_port[root] = any(from_port[r] for r in inputs)
            stack.pop()
        return from_port[start]

    def patch_leaf(root):
        boundary = new_cones.leaf(root)
        if boundary is not None:
            return boundary
        if reaches_port(root):
            return None
        found = reusable.get(new_cones.signature(root))
        if found and arguments.placed == 'new':
            found = placed_driver(new, root)
        if found:
            return 'N:' + found[0] + ':' + found[1]
        return None

    new_register_names = {new_by_key[k] for k in added}

    def reference(key):
        kind, _, rest = key.partition(':')
        if kind == 'N':
            name, pin = rest.rsplit(':', 1)
            return {'kind': 'pin', 'instance': name, 'pin': pin}
        if kind == 'R':
            name, pin = rest.rsplit(':', 1)
            if name in old_by_key:
                if old_by_key[name] not in cells:
                    raise SystemExit(f'register {old_by_key[name]} is not in the base database')
                return {'kind': 'pin', 'instance': old_by_key[name], 'pin': pin}
            if new_by_key.get(name) in new_register_names:
                return {'kind': 'flop', 'name': new_by_key[name], 'pin': pin}
            raise SystemExit(f'leaf {key} is neither a base nor a new register')
        if kind == 'P':
            return {'kind': 'port', 'name': rest}
        if kind == 'ID':
            tie = new.instances[rest][1]
            return {'kind': 'pin', 'instance': rest, 'pin': next(iter(tie))}
        raise SystemExit(f'leaf {key} cannot be taken from the base database')

    # TARGETS
    outputs = []
    targets = []
    for owner, name, pin in changed_data:
        label = f'o{len(outputs):05d}'
        if owner == 'port':
            targets.append({'kind': 'port', 'name': name, 'output': label})
            outputs.append((label, name))
        else:
            targets.append({'kind': 'pin', 'instance': old_by_key[name], 'pin': pin, 'output': label})
            outputs.append((label, new.instances[new_by_key[name]][1][pin]))
    flops = []
    for key in added:
        instance = new_by_key[key]
        kind, pins = new.instances[instance]
        if instance in new.macros or not kind.startswith('DFFHQN'):
            raise SystemExit(f'new register {instance} is a {kind}, which no spare flop replaces')
        label = f'o{len(outputs):05d}'
        flops.append({'name': instance, 'output': label, 'clock': register_clock(new, new_names, instance)})
        outputs.append((label, pins['D']))

    inputs = {}
    network = write_cut(new, new_cones, outputs, inputs, patch_leaf)
    gates = sum(1 for line in network if line.startswith('.names ')) - len(outputs)
    with open(arguments.patch, 'w') as file:
        file.write('\n'.join(['.model patch', '.inputs ' + ' '.join(sorted(inputs.values())),
                              '.outputs ' + ' '.join(label for label, _ in outputs)] + network + ['.end']) + '\n')
    plan = {'changed_registers': [old_by_key[k] for k in changed_registers], 'targets': targets, 'flops': flops,
            'leaves': {label: reference(key) for key, label in inputs.items()}, 'id_moves': id_moves,
            'removed_registers': [old_by_key[k] for k in removed], 'clock_gates': sorted(old_gates)}
    with open(arguments.patch.rsplit('.', 1)[0] + '.json', 'w') as file:
        json.dump(plan, file, indent=1)
        file.write('\n')
    print(f'patch: {gates} gates of the patched netlist between {len(inputs)} leaves and {len(outputs)} endpoints, '
          f'{len(flops)} new registers, {len(id_moves)} ID pins to move')


if __name__ == '__main__':
    main()
