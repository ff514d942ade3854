#!/usr/bin/env python3
import argparse
import sys

from def_pins import DefError, read_def

SIDES = ('south', 'east', 'west')
LISTED = 40


def straps(pin):
    return sorted((layer, rect[0], rect[2]) for layer, rect in pin.shapes)


def compare(a, b):
    faults = []
    counts = {}

    def tally(edge, key):
        counts.setdefault(edge, {'A': 0, 'B': 0, 'same': 0, 'differ': 0})
        counts[edge][key] += 1

    for pin in b.pins.values():
        tally(b.edge(pin), 'B')

    # outline
    if a.units != b.units:
        faults.append('outline: DEF units %d in A, %d in B' % (a.units, b.units))
    ax1, ay1, ax2, ay2 = a.die
    bx1, by1, bx2, by2 = b.die
    if (ax1, ay1, ax2) != (bx1, by1, bx2):
        faults.append('outline: B spans x %d to %d from y %d, A x %d to %d from y %d'
                      % (bx1, bx2, by1, ax1, ax2, ay1))

    north_a = []
    north_b = []
    for name in sorted(set(a.pins) | set(b.pins)):
        if name not in b.pins:
            edge = a.edge(a.pins[name])
            tally(edge, 'A')
            tally(edge, 'differ')
            faults.append('%s: missing in B (%s edge in A)' % (name, edge))
            continue
        if name not in a.pins:
            faults.append('%s: extra in B (%s edge)' % (name, b.edge(b.pins[name])))
            continue
        pin_a = a.pins[name]
        pin_b = b.pins[name]
        edge = a.edge(pin_a)
        tally(edge, 'A')
        problems = []
        if pin_a.direction != pin_b.direction:
            problems.append('direction %s, A %s' % (pin_b.direction, pin_a.direction))
        if pin_a.layers() != pin_b.layers():
            problems.append('layer %s, A %s' % (','.join(pin_b.layers()), ','.join(pin_a.layers())))
        if edge in SIDES:
            if sorted(pin_a.shapes) != sorted(pin_b.shapes):
                problems.append('shape or location %s, A %s'
                                % (rects(b, pin_b), rects(a, pin_a)))
        elif edge == 'north':
            if b.edge(pin_b) != 'north':
                problems.append('not on B\'s north edge (top at %.3f um, edge at %.3f)'
                                % (b.um(pin_b.box()[3]), b.um(by2)))
            span_a = sorted((layer, rect[0], rect[2]) for layer, rect in pin_a.shapes)
            span_b = sorted((layer, rect[0], rect[2]) for layer, rect in pin_b.shapes)
            if span_a != span_b:
                problems.append('x %.3f um, A %.3f' % (b.um(b.centre(pin_b)[0]), a.um(a.centre(pin_a)[0])))
            north_a.append((a.centre(pin_a)[0], name))
            north_b.append((b.centre(pin_b)[0], name))
        elif edge == 'supply':
            if straps(pin_a) != straps(pin_b):
                problems.append('supply straps differ in layer or x span')
        else:
            problems.append('touches no single edge in A')
        tally(edge, 'differ' if problems else 'same')
        for problem in problems:
            faults.append('%s (%s): %s' % (name, edge, problem))

    # north order
    order_a = [name for _, name in sorted(north_a)]
    order_b = [name for _, name in sorted(north_b)]
    if order_a != order_b:
        first = next(i for i, (x, y) in enumerate(zip(order_a, order_b)) if x != y)
        faults.append('north order: position %d holds %s in B, %s in A' % (first, order_b[first], order_a[first]))
    return counts, faults


def rects(layout, pin):
    return ' '.join('%s(%.3f %.3f %.3f %.3f)' % ((layer,) + tuple(layout.um(v) for v in rect))
                    for layer, rect in sorted(pin.shapes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--a', required=True, help='final DEF of revision A')
    parser.add_argument('--b', required=True, help='final DEF of revision B')
    args = parser.parse_args()
    try:
        a = read_def(args.a)
        b = read_def(args.b)
    except DefError as error:
        print('FAIL: %s' % error)
        return 1

    counts, faults = compare(a, b)
    print('A %s: %.3f x %.3f um, %d pins' % (args.a, a.um(a.die[2] - a.die[0]), a.um(a.die[3] - a.die[1]), len(a.pins)))
    print('B %s: %.3f x %.3f um, %d pins' % (args.b, b.um(b.die[2] - b.die[0]), b.um(b.die[3] - b.die[1]), len(b.pins)))
    print()
    rule = {'south': 'exact', 'east': 'exact', 'west': 'exact', 'north': 'order, x, layer, on edge',
            'supply': 'layer, strap x spans'}
    print('%-8s %-26s %6s %6s %6s %6s  %s' % ('edge', 'kept', 'A', 'B', 'same', 'differ', 'verdict'))
    for edge in ('south', 'east', 'west', 'north', 'supply', 'none'):
        if edge not in counts:
            continue
        row = counts[edge]
        verdict = 'pass' if row['differ'] == 0 and row['A'] == row['B'] == row['same'] else 'FAIL'
        print('%-8s %-26s %6d %6d %6d %6d  %s' % (edge, rule.get(edge, '-'), row['A'], row['B'], row['same'],
                                                 row['differ'], verdict))
    print()
    if faults:
        for fault in faults[:LISTED]:
            print('  ' + fault)
        if len(faults) > LISTED:
            print('  and %d more' % (len(faults) - LISTED))
        print('FAIL: %d differences' % len(faults))
        return 1
    print('pass: south, east and west pins unchanged, north pins in order on B\'s north edge')
    return 0


if __name__ == '__main__':
    sys.exit(main())
