# deliberate test bug: the first spare flop of the netlist has its scan enable tied low, so it loads its
# tied D in every shift cycle and breaks its chain. The scan shift simulation must fail on that chain and
# on no other.
# Usage: python3 tests/faults/scan_shift_spare_enable_low.py NETLIST FAULTY_NETLIST
import re
import sys

netlist, faulty = sys.argv[1:3]
text = open(netlist).read()

# SPARE FLOP
instance_pattern = re.compile(r'^ (SDFH\w*) (\\?spare_\d+_SDFH_\d+ ?)\((.*?)\);', re.S | re.M)
match = instance_pattern.search(text)
if match is None:
    sys.exit('no spare flop in the netlist')
name = match.group(2).strip()

# SCAN ENABLE
pins, count = re.subn(r'\.SE\([^()]*\)', ".SE(1'b0)", match.group(3))
if count != 1:
    sys.exit(f'{name} has {count} SE pins')
open(faulty, 'w').write(text[:match.start(3)] + pins + text[match.end(3):])
print(f'{name}: scan enable tied low')
