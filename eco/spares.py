#!/usr/bin/env python3

import argparse
import csv
import gzip
import json
import os
import re
import subprocess
import sys
from collections import Counter

from cones import Netlist, read_cells, read_liberty

SPARE_MASTERS = ['NAND2x1', 'NOR2x1', 'AOI21x1', 'AOI22x1', 'OAI21x1', 'OAI22x1', 'XOR2x1', 'XNOR2x1', 'INVx1', 'BUFx2']
KIT_SUFFIX = '_ASAP7_75t_L'
FLOP_MASTER = 'SDFHx1' + KIT_SUFFIX
TIE_NAME = re.compile(r'spare_\d+_TIE(HI|LO)_\d+$')
BRANCH_GATE = re.compile(r'.+_gate\.gate$')


# SPARE-ONLY MAPPING
# The cone network is mapped again by ABC on a library of the combinational spare masters alone. The kit
# has no 2:1 mux, so ABC builds one from AOI22 or OAI22 and an inverter.
# The library is written as one file, because ABC drops a file that keeps fewer than three cell classes
# once the other cells are barred, and the kit's buffer, AO and OA files keep two each.
def spare_library(liberty, folder):
    cells = {}
    header = None
    for path in liberty:
        if 'fakeram' in path or '_SEQ_' in path:
            continue
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            text = file.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            if header is None:
                header = text[:match.start()]
            if match.group(1) not in {m + KIT_SUFFIX for m in SPARE_MASTERS}:
                continue
            depth = 0
            for end in range(match.end() - 1, len(text)):
                depth += {'{': 1, '}': -1}.get(text[end], 0)
                if depth == 0:
                    break
            cells[match.group(1)] = text[match.start():end + 1]
    missing = sorted({m + KIT_SUFFIX for m in SPARE_MASTERS} - set(cells))
    if missing or header is None:
        raise SystemExit(f'the kit\'s Liberty files lack {" ".join(missing)}')
    path = os.path.join(folder, 'spares.lib')
    with open(path, 'w') as file:
        file.write(header + '\n'.join(cells[name] for name in sorted(cells)) + '\n}\n')
    return path


def map_to_spares(library, liberty, network, folder):
    allowed = {m + KIT_SUFFIX for m in SPARE_MASTERS}
    mapped = os.path.join(folder, 'mapped.v')
    script = os.path.join(folder, 'map.ys')
    with open(script, 'w') as file:
        file.write(f'read_blif -sop {network}\n')
        file.write('hierarchy -top patch\ntechmap\nopt -fast\n')
        file.write(f'abc -liberty {spare_library(liberty, folder)}\n')
        file.write(f'opt_clean -purge\nstat\nwrite_verilog -noattr -noexpr -nohex -nodec {mapped}\n')
    log = os.path.join(folder, 'map.log')
    with open(log, 'w') as file:
        status = subprocess.run(['yosys', '-q', '-s', script], stdout=file, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR='/tmp')).returncode
    if status or not os.path.exists(mapped):
        raise SystemExit(f'the spare-only mapping failed, see {log}')
    netlist = Netlist(mapped, library)
    for name, (kind, _) in netlist.instances.items():
        if kind not in allowed:
            raise SystemExit(f'the mapping used {kind} for {name}, which is no spare master')
    return netlist


# The leaves that each output of a network reads.
def read_network(path):
    with open(path) as file:
        lines = file.read().split('\n')
    outputs = next(line.split()[1:] for line in lines if line.startswith('.outputs'))
    fanin = {}
    for line in lines:
        if line.startswith('.names'):
            words = line.split()[1:]
            fanin[words[-1]] = words[:-1]
    support = {}
    for label in outputs:
        found = set()
        stack = [label]
        seen = set()
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if node in fanin:
                stack += fanin[node]
            else:
                found.add(node)
        support[label] = found
    return support


# The outputs named are replaced by their complements (<label>_inverse), which the recirculating choice of a
# spare flop takes.
def invert_outputs(path, labels, folder):
    if not labels:
        return path
    with open(path) as file:
        lines = file.read().rstrip('\n').split('\n')
    body = []
    for line in lines:
        if line.startswith('.outputs'):
            line = '.outputs ' + ' '.join(f'{w}_inverse' if w in labels else w for w in line.split()[1:])
        if line == '.end':
            continue
        body.append(line)
    for label in sorted(labels):
        body.append(f'.names {label} {label}_inverse\n0 1')
    network = os.path.join(folder, 'inverted.blif')
    with open(network, 'w') as file:
        file.write('\n'.join(body + ['.end']) + '\n')
    return network


# LATE INPUTS
# An input port arrives late (its external delay, the port buffer and the base's hold buffers), so each
# endpoint that it reaches is split into its two cofactors, mapped without the port, and joined again by
# an OAI22 of their complements with the port and its inverse on the select. The port then passes one
# gate to the endpoint. Returns the network to map and the endpoints so split, by port.
def split_late_inputs(path, late, folder):
    with open(path) as file:
        lines = file.read().split('\n')
    inputs = next(line.split()[1:] for line in lines if line.startswith('.inputs'))
    outputs = next(line.split()[1:] for line in lines if line.startswith('.outputs'))
    blocks = []
    for line in lines:
        if line.startswith('.names'):
            blocks.append([line.split()[1:], []])
        elif line and not line.startswith('.') and blocks:
            blocks[-1][1].append(line)
    fanin = {block[0][-1]: block[0][:-1] for block in blocks}

    def support(node, seen):
        if node in seen:
            return set()
        seen.add(node)
        if node not in fanin:
            return {node}
        found = set()
        for other in fanin[node]:
            found |= support(other, seen)
        return found

    split = {}
    for label in outputs:
        reached = [port for port in late if port in support(label, set())]
        if reached:
            split[label] = reached[0]
    if not split:
        return path, {}

    def renamed(name, copy, port):
        if name == port:
            return f'{port}_c{copy}'
        return name if name in inputs else f'{name}_c{copy}'

    body = []
    new_outputs = [label for label in outputs if label not in split]
    for block, rows in blocks:
        body.append('.names ' + ' '.join(block))
        body += rows
    for port in sorted(set(split.values())):
        for copy in (0, 1):
            body.append(f'.names {port}_c{copy}' + ('\n1' if copy else ''))
            for block, rows in blocks:
                body.append('.names ' + ' '.join(renamed(name, copy, port) for name in block))
                body += rows
            for label in sorted(l for l, p in split.items() if p == port):
                body.append(f'.names {label}_c{copy} n{label}_c{copy}\n0 1')
                new_outputs.append(f'n{label}_c{copy}')
    network = os.path.join(folder, 'split.blif')
    with open(network, 'w') as file:
        file.write('\n'.join(['.model patch', '.inputs ' + ' '.join(inputs), '.outputs ' + ' '.join(new_outputs)]
                             + body + ['.end']) + '\n')
    return network, split


# A copy of a clock gate in the base database is named after its gate with _copy_<n> or _<n> added (the
# tree stage's spread and branch gates). A name that reads as two gates of the base netlist, or as none,
# is not guessed.
def gate_identity(name, known):
    if not name:
        return ''
    found = {name} & known
    for pattern in (r'(.+)_copy_\d+', r'(.+)_\d+'):
        match = re.fullmatch(pattern, name)
        if match and match.group(1) in known:
            found.add(match.group(1))
    if len(found) != 1:
        raise SystemExit(f'clock gate {name} of the base database reads as {len(found)} gates of the base netlist '
                         f'({" ".join(sorted(found)) or "none"})')
    return found.pop()


def clock_text(port, gates):
    if not gates:
        return f'{port}, free-running'
    return f'{port} below gate {gates[0]}' + ''.join(f' inside {gate}' for gate in gates[1:])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def tcl_word(text):
    if re.fullmatch(r'[A-Za-z0-9_.:/$-]+', text):
        return text
    if any(c in text for c in '{}\\ \n'):
        raise SystemExit(f'name {text!r} cannot be written to Tcl')
    return '{' + text + '}'


def tcl_list(items):
    return ' '.join(tcl_word(i) if isinstance(i, str) else '{' + tcl_list(i) + '}' for i in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--patch', required=True, help='the cone network from eco/cones.py, with its .json beside it')
    parser.add_argument('--spares', required=True, help='the spare list of the base')
    parser.add_argument('--cells', required=True, help='the cells of the base database (eco/metal_cells.tcl)')
    parser.add_argument('--taps', required=True, help='the buffer trees of the base database (eco/metal_cells.tcl)')
    parser.add_argument('--clocks', required=True, help='the clock leaves of the base database (eco/metal_cells.tcl)')
    parser.add_argument('--gates', required=True, help='the clock gates of the base database (eco/metal_cells.tcl)')
    parser.add_argument('--reach', type=float, default=48.0, help='farthest spare in um from a gate\'s pins')
    parser.add_argument('--clock-reach', type=float, default=20.0,
                        help='farthest leaf buffer in um from a spare flop whose clock pin moves')
    parser.add_argument('--plan', help='the Tcl data for eco/metal_apply.tcl')
    parser.add_argument('--log', help='the assignment of every gate')
    parser.add_argument('--table', help='the summary table')
    parser.add_argument('--work', default='.')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    cells = read_cells(arguments.cells)
    taps = {}
    with open(arguments.taps) as file:
        for row in csv.DictReader(file):
            taps.setdefault((row['instance'], row['pin']), []).append((float(row['x_um']), float(row['y_um'])))
    with open(arguments.patch.rsplit('.', 1)[0] + '.json') as file:
        plan = json.load(file)
    targets = {t['output']: t for t in plan['targets']}
    flops = {f['output']: f for f in plan['flops']}
    clock_gates = {}
    with open(arguments.gates) as file:
        for row in csv.DictReader(file):
            clock_gates[row['instance']] = row

    # FREE SPARES
    spares = {}
    with open(arguments.spares) as file:
        for row in csv.DictReader(file):
            name = row['instance']
            if name not in cells:
                raise SystemExit(f'spare {name} is not in the base database')
            if cells[name]['free'] != '1':
                continue
            master = row['master']
            if master.startswith('TIE') and not TIE_NAME.match(name):
                continue
            spares.setdefault(master, []).append((name, (float(row['x_um']), float(row['y_um']))))
    taken = set()

    def nearest(master, point):
        best = None
        for name, place in spares.get(master, []):
            if name in taken:
                continue
            if best is None or distance(place, point) < distance(best[1], point):
                best = (name, place)
        if best is None or distance(best[1], point) > arguments.reach:
            return None
        taken.add(best[0])
        return best

    def gate_place(row):
        return (float(row['x_um']), float(row['y_um']))

    def place_of(reference):
        if reference['kind'] == 'pin':
            return (float(cells[reference['instance']]['x_um']), float(cells[reference['instance']]['y_um']))
        if reference['kind'] == 'port':
            return (float(cells[reference['name']]['x_um']), float(cells[reference['name']]['y_um']))
        if reference['kind'] == 'enable':
            return gate_place(clock_gates[reference['instance']])
        return None

    # CLOCK LEAVES
    # Each leaf net of the base by its clock port and the gates above it (base netlist names, innermost
    # first), and each free spare flop by the leaf it hangs on. A leaf behind logic has no port and is
    # never used.
    known_gates = set(plan['clock_gates'])
    leaves = {}
    with open(arguments.clocks) as file:
        for row in csv.DictReader(file):
            if not row['port'] or not flops:
                continue
            names = row['gates'].split() if row.get('gates') else [row['gate']] if row['gate'] else []
            leaves[row['net']] = {'port': row['port'], 'gates': [gate_identity(n, known_gates) for n in names],
                                  'place': (float(row['x_um']), float(row['y_um']))}

    def leaf_of(name):
        return leaves.get(cells[name].get('clock') or '')

    def innermost(gates):
        return gates[0] if gates else ''

    # A spare flop on the register's own clock needs nothing more. One on the free-running tree of its
    # domain, or on a leaf of a branch gate that the register sits below, needs the recirculating choice.
    # Every other leaf is refused, since a flop there would load only while a gate that the register does
    # not sit below is open, and the equivalence check cannot decide a flop behind a synthesis gate.
    def flop_fit(leaf, port, gates):
        if leaf is None or leaf['port'] != port:
            return None
        own = innermost(leaf['gates'])
        if own == innermost(gates):
            return 'own'
        if not own or (BRANCH_GATE.match(own) and own in gates[1:]):
            return 'choice'
        return None

    def refusal(name, port, gates):
        leaf = leaf_of(name)
        if leaf is None:
            return f'{name} hangs on no leaf with a clock port'
        if leaf['port'] != port:
            return f'{name} is on {leaf["port"]}, another domain'
        own = innermost(leaf['gates'])
        if BRANCH_GATE.match(own):
            return f'{name} is on a leaf of branch gate {own}, which the register is not below'
        return f'{name} is on a leaf of clock gate {own}, which synthesis made'

    # The point that a new register's flop is chosen around: the placed leaves of its own cone and the
    # changed endpoints that read it.
    support = read_network(arguments.patch)

    def flop_point(label, flop):
        points = [place_of(plan['leaves'][leaf]) for leaf in support[label]
                  if plan['leaves'].get(leaf, {}).get('kind') in ('pin', 'port')]
        for target_label, target in targets.items():
            if any(plan['leaves'].get(leaf, {}).get('kind') == 'flop' and plan['leaves'][leaf]['name'] == flop['name']
                   for leaf in support[target_label]):
                points.append(place_of(target))
        if not points:
            points = [place_of(r) for r in plan['leaves'].values() if r['kind'] in ('pin', 'port')]
            points += [place_of(t) for t in plan['targets']]
        if not points:
            raise SystemExit(f'new register {flop["name"]} has no placed pin nearby')
        return centre(points)

    # WHOLE ENABLE
    # The select of a recirculating choice is the register's whole enable as the base database has it:
    # the enable nets of the gate copy nearest to the flop and of every gate above it there. Each gate of
    # the patched netlist's clock path must be one of those gates, or its enable a term of their enables
    # (the tree stage's AND of a branch enable and an inner gate's enable).
    def gate_name(instance):
        try:
            return gate_identity(instance, known_gates)
        except SystemExit:
            return ''

    def whole_enable(flop, gates, place):
        rows = [row for row in clock_gates.values() if gate_name(row['instance']) == gates[0]]
        if not rows:
            raise SystemExit(f'clock gate {gates[0]} of {flop["name"]} is not in the base database')
        path = [min(rows, key=lambda row: distance(gate_place(row), place))]
        while path[-1]['parent']:
            path.append(clock_gates[path[-1]['parent']])
        names = [gate_name(row['instance']) for row in path]
        terms = {term for row in path for term in row['terms'].split()}
        for name in names:
            if name not in gates:
                raise SystemExit(f'{flop["name"]}: the base database has clock gate {name} above it, which the '
                                 f'patched netlist does not')
        for name in gates:
            outer = [row for row in clock_gates.values() if gate_name(row['instance']) == name]
            if name not in names and not any(set(row['terms'].split()) <= terms for row in outer):
                raise SystemExit(f'{flop["name"]}: the enable of clock gate {gates[0]} in the base database does not '
                                 f'hold the enable of {name}, which the register also sits below')
        if len(path) > 2:
            raise SystemExit(f'{flop["name"]}: a choice on {len(path)} enables is not built')
        return path

    # SPARE FLOPS
    # A new register takes the nearest free spare flop of its own domain within reach that it may take
    # (above), one on its own clock first. Only where there is none does a spare flop of its domain move
    # its clock pin onto a leaf of the register's clock whose leaf buffer lies within the clock reach of
    # the spare. A spare flop never changes domain.
    extra_gates = {}
    assignment = {}
    places = {}
    enable_taps = {}
    tapped_drivers = {}
    selects = {}
    choices = {}
    flop_assignment = {}
    clock_moves = {}
    flop_lines = []
    for label, flop in sorted(flops.items()):
        port = flop['clock']['port']
        gates = flop['clock'].get('gates') or ([flop['clock']['gate']] if flop['clock']['gate'] else [])
        point = flop_point(label, flop)
        candidates = sorted((distance(place, point), name, place) for name, place in spares.get(FLOP_MASTER, [])
                            if name not in taken and distance(place, point) <= arguments.reach)
        fits = [(flop_fit(leaf_of(name), port, gates), name, place) for _, name, place in candidates]
        found = next((f for f in fits if f[0] == 'own'), None) or next((f for f in fits if f[0] == 'choice'), None)
        leaf = ''
        if found is None:
            for _, name, place in candidates:
                if leaf_of(name) is None or leaf_of(name)['port'] != port:
                    continue
                reached = sorted((distance(other['place'], place), net) for net, other in leaves.items()
                                 if other['port'] == port and innermost(other['gates']) == innermost(gates)
                                 and distance(other['place'], place) <= arguments.clock_reach)
                if reached:
                    found = ('moved', name, place)
                    leaf = reached[0][1]
                    break
        if found is None:
            refused = '; '.join(refusal(name, port, gates) for _, name, _ in candidates[:4])
            raise SystemExit(f'no free spare flop for {flop["name"]} on {clock_text(port, gates)}: none that it may '
                             f'take within {arguments.reach:g} um, and none of {port} within {arguments.reach:g} um '
                             f'has a leaf of its clock within {arguments.clock_reach:g} um'
                             + (f' ({refused})' if refused else ''))
        fit, name, place = found
        taken.add(name)
        flop_assignment[flop['name']] = name
        places['flop:' + flop['name']] = place
        text = f'flop {flop["name"]} on {clock_text(port, gates)}: {name}'
        if fit == 'moved':
            clock_moves[flop['name']] = leaf
            flop_lines.append(f'{text}, clock pin moved to {leaf} ({distance(leaves[leaf]["place"], place):.1f} um)')
            continue
        flop_leaf = leaf_of(name)
        text += f' on {cells[name]["clock"]} ({clock_text(port, flop_leaf["gates"][:1])})'
        if fit == 'own':
            flop_lines.append(text)
            continue

        # RECIRCULATING CHOICE
        # D = EN ? D_new : Q, as an AOI22 of EN with the complement of D_new and of its inverse with QN.
        # Each enable net is tapped once, by the nearest free spare buffer beside its gate, so that the
        # net gains one pin.
        tapped = []
        for row in whole_enable(flop, gates, place):
            if row['enable'] not in enable_taps:
                buffer = nearest('BUFx2' + KIT_SUFFIX, gate_place(row))
                if buffer is None:
                    raise SystemExit(f'no free spare buffer within {arguments.reach:g} um of clock gate '
                                     f'{row["instance"]} to tap its enable {row["enable"]}')
                tap = f'enable_tap_{len(enable_taps)}'
                plan['leaves'][f'{tap}_source'] = {'kind': 'enable', 'instance': row['instance'], 'net': row['enable']}
                extra_gates[tap] = {'master': 'BUFx2' + KIT_SUFFIX, 'inputs': {'A': f'{tap}_source'},
                                    'output': ('Y', f'{tap}_net')}
                assignment[tap] = buffer[0]
                places[tap] = buffer[1]
                enable_taps[row['enable']] = (tap, row['instance'])
                if row['driver']:
                    tapped_drivers[tuple(row['driver'].rsplit('/', 1))] = f'{tap}_net'
            tapped.append(row['enable'])
        key = tuple(tapped)
        if key not in selects:
            select = f'choice_select_{len(selects)}'
            nets = [f'{enable_taps[net][0]}_net' for net in key]
            if len(nets) == 1:
                extra_gates[f'{select}_inverse'] = {'master': 'INVx1' + KIT_SUFFIX, 'inputs': {'A': nets[0]},
                                                    'output': ('Y', f'{select}_low')}
                selects[key] = (nets[0], f'{select}_low')
            else:
                extra_gates[f'{select}_nand'] = {'master': 'NAND2x1' + KIT_SUFFIX,
                                                 'inputs': {'A': nets[0], 'B': nets[1]}, 'output': ('Y', f'{select}_low')}
                extra_gates[f'{select}_inverse'] = {'master': 'INVx1' + KIT_SUFFIX, 'inputs': {'A': f'{select}_low'},
                                                    'output': ('Y', f'{select}_high')}
                selects[key] = (f'{select}_high', f'{select}_low')
        plan['leaves'][f'{label}_state'] = {'kind': 'flop', 'name': flop['name'], 'pin': 'QN'}
        choices[label] = selects[key]
        flop_lines.append(f'{text}, choice on {" and ".join(key)} (tap '
                          + ', '.join(f'{assignment[enable_taps[net][0]]} beside {enable_taps[net][1]}' for net in key) + ')')

    # SPARE-ONLY MAPPING
    late = sorted(label for label, reference in plan['leaves'].items() if reference['kind'] == 'port')
    network = invert_outputs(arguments.patch, set(choices), arguments.work)
    network, split = split_late_inputs(network, late, arguments.work)
    mapped = map_to_spares(library, arguments.liberty, network, arguments.work)

    # A buffered net can be tapped at its root or at any buffer of its tree, and eco/metal_apply.tcl takes
    # the copy nearest to the spare, so the choices of such a leaf come after the fixed pins.
    def choices_of(reference):
        place = place_of(reference)
        if place is None:
            return None
        if reference['kind'] == 'pin':
            return [place] + taps.get((reference['instance'], reference['pin']), [])
        return [place]

    # GATES AND NETS OF THE MAPPED NETWORK
    gates = {}
    for name, (kind, pins) in mapped.instances.items():
        cell = library[kind]
        inputs = {p: mapped.find(b) for p, b in pins.items() if cell.pins.get(p) == 'input'}
        outputs = [(p, mapped.find(b)) for p, b in pins.items() if cell.pins.get(p) == 'output']
        if len(outputs) != 1:
            raise SystemExit(f'mapped gate {name} has {len(outputs)} outputs')
        gates[name] = {'master': kind, 'inputs': inputs, 'output': outputs[0]}
    root_of = {}
    for port in sorted(set(split.values())):
        gates[f'late_{port}_inverse'] = {'master': 'INVx1' + KIT_SUFFIX, 'inputs': {'A': port},
                                         'output': ('Y', f'{port}_inverse')}
    for label, port in sorted(split.items()):
        gates[f'late_{label}_select'] = {'master': 'OAI22x1' + KIT_SUFFIX,
                                         'inputs': {'A1': f'{port}_inverse', 'A2': mapped.find(f'n{label}_c1'),
                                                    'B1': port, 'B2': mapped.find(f'n{label}_c0')},
                                         'output': ('Y', f'{label}_selected')}
        root_of[label] = f'{label}_selected'

    def output_root(label):
        return root_of.get(label) or mapped.find(label)

    # A changed cone that reads a tapped enable net takes it from the tap as well, so that the net gains
    # the tap's pin alone.
    def tapped(root):
        leaf = plan['leaves'].get(root)
        if leaf and leaf['kind'] == 'pin':
            return tapped_drivers.get((leaf['instance'], leaf['pin']), root)
        return root

    for gate in gates.values():
        gate['inputs'] = {pin: tapped(root) for pin, root in gate['inputs'].items()}
    for label in list(targets) + list(flops):
        if tapped(output_root(label)) != output_root(label):
            root_of[label] = tapped(output_root(label))
    gates.update(extra_gates)
    for label, (high, low) in sorted(choices.items()):
        gates[f'choice_{label}'] = {'master': 'AOI22x1' + KIT_SUFFIX,
                                    'inputs': {'A1': high, 'A2': output_root(f'{label}_inverse'), 'B1': low,
                                               'B2': f'{label}_state'},
                                    'output': ('Y', f'{label}_chosen')}
        root_of[label] = f'{label}_chosen'

    driver_of = {gate['output'][1]: name for name, gate in gates.items()}
    loads = {}
    for name, gate in gates.items():
        for root in gate['inputs'].values():
            loads.setdefault(root, []).append(('gate', name))
    for label in list(targets) + list(flops):
        loads.setdefault(output_root(label), []).append(('output', label))

    unmapped = []

    def leaf_choices(root):
        if root in plan['leaves']:
            reference = plan['leaves'][root]
            if reference['kind'] == 'flop':
                place = places.get('flop:' + reference['name'])
                return [place] if place else None
            return choices_of(reference)
        if root in driver_of and driver_of[root] in places:
            return [places[driver_of[root]]]
        return None

    def output_place(label):
        if label in targets:
            return place_of(targets[label])
        return places.get('flop:' + flops[label]['name'])

    def known_pins(name, near=None):
        gate = gates[name]
        choices = [leaf_choices(root) for root in gate['inputs'].values()]
        for kind, other in loads.get(gate['output'][1], []):
            place = places.get(other) if kind == 'gate' else output_place(other)
            choices.append([place] if place else None)
        fixed = [c[0] for c in choices if c and len(c) == 1]
        if near is None and fixed:
            near = centre(fixed)
        points = fixed + [min(c, key=lambda p: distance(p, near)) if near else c[0]
                          for c in choices if c and len(c) > 1]
        return points, len(choices)

    # NEAREST FREE SPARE
    # Gates are placed one at a time, each when the most of its pins are placed, at the spare nearest to
    # the centre of those pins.
    pending = set(gates) - set(assignment)
    while pending:
        scored = []
        for name in sorted(pending):
            points, count = known_pins(name)
            scored.append((-len(points), len(points) - count, name, points))
        _, _, name, points = min(scored)
        pending.discard(name)
        if not points:
            raise SystemExit(f'mapped gate {name} has no placed pin')
        point = centre(points)
        found = nearest(gates[name]['master'], point)
        if found is None:
            unmapped.append(name)
            places[name] = point
            continue
        assignment[name] = found[0]
        places[name] = found[1]

    # CONSTANTS
    # A constant that reaches an endpoint or a gate takes a spare tie of its value beside its load.
    ties = {}
    for root in sorted({r for g in gates.values() for r in g['inputs'].values()} | set(loads)):
        if root not in ('$0', '$1'):
            continue
        for kind, other in loads.get(root, []):
            point = places.get(other) if kind == 'gate' else output_place(other)
            master = ('TIEHIx1' if root == '$1' else 'TIELOx1') + KIT_SUFFIX
            found = nearest(master, point)
            if found is None:
                raise SystemExit(f'no free spare tie within {arguments.reach} um of {other}')
            ties[(kind, other)] = found[0]

    # ASSIGNMENT LOG
    rows = []
    for name in sorted(gates):
        points, count = known_pins(name, places[name])
        point = centre(points)
        spare = assignment.get(name, '')
        rows.append({'gate': name, 'master': gates[name]['master'], 'spare': spare or 'unmapped',
                     'distance_um': f'{distance(places[name], point):.2f}' if spare else '',
                     'x_um': f'{places[name][0]:.3f}', 'y_um': f'{places[name][1]:.3f}'})
    for name, spare in flop_assignment.items():
        rows.append({'gate': name, 'master': FLOP_MASTER, 'spare': spare, 'distance_um': '',
                     'x_um': f'{places["flop:" + name][0]:.3f}', 'y_um': f'{places["flop:" + name][1]:.3f}'})
    if arguments.log:
        with open(arguments.log, 'w') as file:
            writer = csv.DictWriter(file, ['gate', 'master', 'spare', 'distance_um', 'x_um', 'y_um'])
            writer.writeheader()
            writer.writerows(rows)

    # TABLE
    masters = Counter(g['master'].replace(KIT_SUFFIX, '') for g in gates.values())
    used = len(assignment) + len(flop_assignment) + len(ties)
    largest = max([float(r['distance_um']) for r in rows if r['distance_um']] or [0.0])
    moved = sum(len(m['loads']) for m in plan['id_moves'])
    table = [f'{"master":<12} {"gates":>6}']
    table += [f'{m:<12} {masters[m]:>6}' for m in sorted(masters)]
    table.append(f'{"total":<12} {sum(masters.values()):>6}')
    table.append(f'changed registers {len(plan["changed_registers"])}, new registers {len(plan["flops"])}, '
                 f'ID pins moved {moved}')
    table.append(f'spares used {used} ({len(assignment)} gates, {len(flop_assignment)} flops, {len(ties)} ties), '
                 f'unmapped gates {len(unmapped)}, largest distance {largest:.1f} um (reach {arguments.reach:g} um)')
    table += flop_lines
    table.append(f'recirculating choices {len(choices)}, enable nets tapped {len(enable_taps)}')
    table.append(f'clock pins moved {len(clock_moves)} (clock reach {arguments.clock_reach:g} um)')
    text = '\n'.join(table)
    print(text)
    if arguments.table:
        with open(arguments.table, 'w') as file:
            file.write(text + '\n')
    if unmapped:
        print(f'spares: {len(unmapped)} gates have no free spare of their master within reach: {" ".join(unmapped)}')
        sys.exit(1)
    if not arguments.plan:
        return

    # PLAN
    nets = {}

    def net_name(root):
        return nets.setdefault(root, f'metal_net_{len(nets)}')

    def reference(root, load):
        if root in ('$0', '$1'):
            return ['pin', ties[load], 'H' if root == '$1' else 'L']
        if root in plan['leaves']:
            leaf = plan['leaves'][root]
            if leaf['kind'] == 'pin':
                return ['pin', leaf['instance'], leaf['pin']]
            if leaf['kind'] == 'port':
                return ['port', leaf['name']]
            if leaf['kind'] == 'enable':
                return ['enable', leaf['instance'], leaf['net']]
            return ['pin', flop_assignment[leaf['name']], leaf['pin']]
        if root in driver_of:
            return ['net', net_name(root)]
        raise SystemExit(f'mapped net {root} has no driver')

    gate_entries = []
    for name in sorted(gates):
        gate = gates[name]
        pins = [[pin, reference(root, ('gate', name))] for pin, root in sorted(gate['inputs'].items())]
        gate_entries.append([assignment[name], gate['master'], pins, [gate['output'][0], net_name(gate['output'][1])]])
    endpoint_entries = []
    for label, target in sorted(targets.items()):
        source = reference(output_root(label), ('output', label))
        if target['kind'] == 'pin':
            endpoint_entries.append(['pin', target['instance'], target['pin'], source])
        else:
            endpoint_entries.append(['port', target['name'], '', source])
    flop_entries = []
    for label, flop in sorted(flops.items()):
        flop_entries.append([flop_assignment[flop['name']], flop['name'], reference(output_root(label), ('output', label)),
                             clock_moves.get(flop['name'], '')])
    id_entries = [[m['tie'], m['partner'], m['to']] for m in plan['id_moves']]
    tap_entries = [[assignment[tap], instance, net] for net, (tap, instance) in sorted(enable_taps.items())]
    with open(arguments.plan, 'w') as file:
        file.write('# Written by eco/spares.py for eco/metal_apply.tcl.\n')
        file.write(f'set metal_changed_registers {{{tcl_list(plan["changed_registers"])}}}\n')
        file.write(f'set metal_gates {{{tcl_list(gate_entries)}}}\n')
        file.write(f'set metal_flops {{{tcl_list(flop_entries)}}}\n')
        file.write(f'set metal_endpoints {{{tcl_list(endpoint_entries)}}}\n')
        file.write(f'set metal_id_moves {{{tcl_list(id_entries)}}}\n')
        file.write(f'set metal_enable_taps {{{tcl_list(tap_entries)}}}\n')
    print(f'plan: {len(gate_entries)} spare gates, {len(flop_entries)} spare flops, {len(ties)} spare ties, '
          f'{len(endpoint_entries)} endpoints, {len(id_entries)} ID bits, {len(tap_entries)} enable taps')


if __name__ == '__main__':
    main()
