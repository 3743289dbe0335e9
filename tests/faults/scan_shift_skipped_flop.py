# deliberate test bug: flop 300 of chain 5 takes its scan input from flop 298, so the chain skips flop 299
# and shows the pattern one edge early and with the other polarity. The scan shift simulation must fail on
# chain 5 and on no other chain.
# Usage: python3 tests/faults/scan_shift_skipped_flop.py NETLIST FAULTY_NETLIST
import re
import sys

CHAIN = 5
POSITION = 300
SOURCE = 298

netlist, faulty = sys.argv[1:3]
text = open(netlist).read()

# NETLIST
# Escaped names end at a space and may carry a bit select after it.
instance_pattern = re.compile(r'^ ([A-Za-z]\w*) (\\\S+ |\w+) ?\((.*?)\);', re.S | re.M)
pin_pattern = re.compile(r'\.(\w+)\((\\\S+ (?:\[\d+\])?|[^()\s]+)\)')
flops = {}
buffer_input = {}
for match in instance_pattern.finditer(text):
    cell, name, pins = match.groups()
    connections = {pin: net.strip() for pin, net in pin_pattern.findall(pins)}
    if cell.startswith('SDFH'):
        flops[name] = (connections, match.start(3), match.end(3))
    elif re.match(r'(BUF|HB)', cell) and 'Y' in connections:
        buffer_input[connections['Y']] = connections['A']

def source(net):
    while net in buffer_input:
        net = buffer_input[net]
    return net

# CHAIN
successor = {}
first = None
flop_of_output = {connections['QN']: name for name, (connections, _, _) in flops.items()}
for name, (connections, _, _) in flops.items():
    net = source(connections['SI'])
    if net == f'scan_in[{CHAIN}]':
        first = name
    elif net in flop_of_output:
        successor[flop_of_output[net]] = name
if first is None:
    sys.exit(f'no flop takes scan_in[{CHAIN}]')
chain = [first]
while chain[-1] in successor and len(chain) < POSITION:
    chain.append(successor[chain[-1]])
if len(chain) < POSITION:
    sys.exit(f'chain {CHAIN} has fewer than {POSITION} flops')

# RELINK
target = chain[POSITION - 1]
connections, start, end = flops[target]
new_net = flops[chain[SOURCE - 1]][0]['QN']
pins, count = re.subn(r'\.SI\([^()]*\)', lambda _: f'.SI({new_net})', text[start:end])
if count != 1:
    sys.exit(f'{target} has {count} SI pins')
open(faulty, 'w').write(text[:start] + pins + text[end:])
print(f'chain {CHAIN}: flop {POSITION} ({target.strip()}) takes its scan input from flop {SOURCE} ({new_net})')
