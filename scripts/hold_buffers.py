#!/usr/bin/env python3
"""Hold buffers of final DEFs: every cell named hold<N> (the hold repair's buffers), and those on a
chain of hold buffers whose last buffer drives a scan input (SI).

    python3 scripts/hold_buffers.py build/flow/final.def build/flow_b/final.def ...
"""
import re
import sys


def parse(path):
    comps, nets, section, current = {}, [], None, None
    for line in open(path):
        if line.startswith('COMPONENTS'):
            section = 'components'
            continue
        if line.startswith('NETS'):
            section = 'nets'
            continue
        if line.startswith('END '):
            section = None
            continue
        if section == 'components':
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
            if match:
                comps[match.group(1)] = match.group(2)
        elif section == 'nets':
            if re.match(r'\s*-\s+\S+', line):
                current = []
                nets.append(current)
            if current is not None:
                current.extend(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', line))
    if not comps or not nets:
        raise SystemExit(f'hold_buffers: {path} has no components or no nets')
    return comps, nets


def count(path):
    comps, nets = parse(path)
    hold = {name for name in comps if re.match(r'hold\d+$', name)}
    loads = {}
    for pins in nets:
        drivers = [cell for cell, pin in pins if cell in hold and pin == 'Y']
        if drivers:
            loads[drivers[0]] = [(cell, pin) for cell, pin in pins if not (cell == drivers[0] and pin == 'Y')]

    def ends_on_scan_input(name, seen):
        if name in seen:
            return False
        seen.add(name)
        for cell, pin in loads.get(name, []):
            if cell in hold:
                if ends_on_scan_input(cell, seen):
                    return True
            elif pin == 'SI':
                return True
        return False

    on_scan = sum(1 for name in hold if ends_on_scan_input(name, set()))
    print(f'{path}: {len(hold)} hold buffers, {on_scan} of them on chains that end on a scan input')


sys.setrecursionlimit(100000)
if len(sys.argv) < 2:
    raise SystemExit(__doc__)
for path in sys.argv[1:]:
    count(path)
