#!/usr/bin/env python3

import json
import sys

source, target = sys.argv[1], sys.argv[2]
folder = source.rsplit('/', 1)[0]
design = json.load(open(source))


def inside(path):
    return f'{folder}/{path}'


design['files'] = [inside(path) for path in design['files']]
design['inc'] = [inside(path) for path in design['inc']]
bench = design['bench']
for key in ('files', 'inc', 'data'):
    bench[key] = [inside(path) for path in bench[key]]
design['model'] = inside(design['model'])
with open(target, 'w') as file:
    json.dump(design, file, indent=2)
    file.write('\n')
