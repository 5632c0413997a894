#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

instance = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
outputs = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM', 'dout0', 'dout1'}


def read(path, ignored):
    cells = {}
    for cell, name, body in instance.findall(open(path).read()):
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in ignored):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        cells[name.strip().lstrip('\\')] = (cell, pins)
    if not cells:
        sys.exit(f'error: no instances read from {path}')
    return cells


def cone(cells, register):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = name
    seen = set()
    stack = [cells[register][1]['D']]
    while stack:
        net = stack.pop()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        cell, pins = cells[name]
        if re.search(r'__s?df|__dl|sky130_sram', cell):
            continue
        stack.extend(net for pin, net in pins.items() if pin not in outputs)
    return seen


parser = argparse.ArgumentParser()
parser.add_argument('base')
parser.add_argument('eco')
parser.add_argument('--changed', action='append', default=[], help='INSTANCE/PIN pattern that may change')
parser.add_argument('--added', action='append', default=[], help='cell pattern that may be added')
parser.add_argument('--max-added', type=int, required=True)
parser.add_argument('--ignore', action='append', default=[], help='cell pattern left out, such as fill')
parser.add_argument('--cone', action='append', default=[], help='register pattern whose cone is compared')
args = parser.parse_args()

base = read(args.base, args.ignore)
eco = read(args.eco, args.ignore)
errors = []

removed = sorted(set(base) - set(eco))
added = sorted(set(eco) - set(base))
for name in removed:
    errors.append(f'removed {name} ({base[name][0]})')
for name in added:
    if not any(fnmatch.fnmatchcase(eco[name][0], pattern) for pattern in args.added):
        errors.append(f'added {name} of a kind not allowed ({eco[name][0]})')
if len(added) > args.max_added:
    errors.append(f'{len(added)} cells added, at most {args.max_added} allowed')

changed = []
for name in sorted(set(base) & set(eco)):
    (base_cell, base_pins), (eco_cell, eco_pins) = base[name], eco[name]
    if base_cell != eco_cell:
        errors.append(f'{name} changed from {base_cell} to {eco_cell}')
    for pin in sorted(set(base_pins) | set(eco_pins)):
        if base_pins.get(pin) == eco_pins.get(pin):
            continue
        if any(fnmatch.fnmatchcase(f'{name}/{pin}', pattern) for pattern in args.changed):
            changed.append(f'{name}/{pin}')
        else:
            errors.append(f'{name}/{pin} moved from {base_pins.get(pin)} to {eco_pins.get(pin)}')

cones = 0
for pattern in args.cone:
    registers = sorted(name for name in base if fnmatch.fnmatchcase(name, pattern))
    if not registers:
        errors.append(f'no register matches {pattern}')
    for register in registers:
        if register not in eco:
            continue
        base_cone, eco_cone = cone(base, register), cone(eco, register)
        same = base_cone == eco_cone and all(base[name] == eco[name] for name in base_cone)
        print(f'cone {register}: {len(base_cone)} cells, {"identical" if same else "different"}')
        if not same:
            errors.append(f'cone of {register} differs')
        cones += 1

print(f'{len(base)} base instances, {len(added)} added ({", ".join(f"{n} {c}" for c, n in sorted(Counter(eco[name][0] for name in added).items()))}), '
      f'{len(removed)} removed, {len(changed)} allowed pin changes, {cones} cones compared')
for error in errors[:20]:
    print('error:', error)
if errors:
    print(f'ECONETLIST FAIL {len(errors)} differences')
    sys.exit(1)
print('ECONETLIST PASS')
