#!/usr/bin/env python3

import argparse
import csv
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


# SPARE-ONLY MAPPING
# The cone network is mapped again by ABC with every cell of the kit barred but the combinational spare
# masters. The kit has no 2:1 mux, so ABC builds one from AOI22 or OAI22 and an inverter.
def map_to_spares(library, liberty, network, folder):
    allowed = {m + KIT_SUFFIX for m in SPARE_MASTERS}
    barred = sorted(name for name in library if name not in allowed)
    mapped = os.path.join(folder, 'mapped.v')
    script = os.path.join(folder, 'map.ys')
    with open(script, 'w') as file:
        file.write(f'read_blif -sop {network}\n')
        file.write('hierarchy -top patch\ntechmap\nopt -fast\n')
        file.write('abc ' + ' '.join(f'-liberty {path}' for path in liberty if 'fakeram' not in path and '_SEQ_' not in path) + ' '
                   + ' '.join(f'-dont_use {name}' for name in barred) + '\n')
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
    parser.add_argument('--reach', type=float, default=48.0, help='farthest spare in um from a gate\'s pins')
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
    mapped = map_to_spares(library, arguments.liberty, arguments.patch, arguments.work)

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

    def place_of(reference):
        if reference['kind'] == 'pin':
            return (float(cells[reference['instance']]['x_um']), float(cells[reference['instance']]['y_um']))
        if reference['kind'] == 'port':
            return (float(cells[reference['name']]['x_um']), float(cells[reference['name']]['y_um']))
        return None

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
    driver_of = {gate['output'][1]: name for name, gate in gates.items()}
    targets = {t['output']: t for t in plan['targets']}
    flops = {f['output']: f for f in plan['flops']}
    loads = {}
    for name, gate in gates.items():
        for root in gate['inputs'].values():
            loads.setdefault(root, []).append(('gate', name))
    for label in list(targets) + list(flops):
        loads.setdefault(mapped.find(label), []).append(('output', label))

    places = {}
    unmapped = []
    assignment = {}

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

    # SPARE FLOPS
    # A new register takes the free spare flop nearest to the placed pins of its cone and of its loads.
    flop_assignment = {}
    for label, flop in flops.items():
        points = [place_of(r) for r in plan['leaves'].values() if r['kind'] in ('pin', 'port')]
        points += [place_of(t) for t in plan['targets']]
        if not points:
            raise SystemExit(f'new register {flop["name"]} has no placed pin nearby')
        point = centre(points)
        found = nearest(FLOP_MASTER, point)
        if found is None:
            raise SystemExit(f'no free spare flop within {arguments.reach} um of {flop["name"]}')
        flop_assignment[flop['name']] = found[0]
        places['flop:' + flop['name']] = found[1]

    # NEAREST FREE SPARE
    # Gates are placed one at a time, each when the most of its pins are placed, at the spare nearest to
    # the centre of those pins.
    pending = set(gates)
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
    for root in sorted({r for g in gates.values() for r in g['inputs'].values()} | {mapped.find(l) for l in loads}):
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
        source = reference(mapped.find(label), ('output', label))
        if target['kind'] == 'pin':
            endpoint_entries.append(['pin', target['instance'], target['pin'], source])
        else:
            endpoint_entries.append(['port', target['name'], '', source])
    flop_entries = []
    for label, flop in sorted(flops.items()):
        flop_entries.append([flop_assignment[flop['name']], flop['name'], reference(mapped.find(label), ('output', label))])
    id_entries = [[m['tie'], m['partner'], m['to']] for m in plan['id_moves']]
    with open(arguments.plan, 'w') as file:
        file.write('# Written by eco/spares.py for eco/metal_apply.tcl.\n')
        file.write(f'set metal_changed_registers {{{tcl_list(plan["changed_registers"])}}}\n')
        file.write(f'set metal_gates {{{tcl_list(gate_entries)}}}\n')
        file.write(f'set metal_flops {{{tcl_list(flop_entries)}}}\n')
        file.write(f'set metal_endpoints {{{tcl_list(endpoint_entries)}}}\n')
        file.write(f'set metal_id_moves {{{tcl_list(id_entries)}}}\n')
    print(f'plan: {len(gate_entries)} spare gates, {len(flop_entries)} spare flops, {len(ties)} spare ties, '
          f'{len(endpoint_entries)} endpoints, {len(id_entries)} ID bits')


if __name__ == '__main__':
    main()
