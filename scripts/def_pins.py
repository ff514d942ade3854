#!/usr/bin/env python3
import argparse
import sys

TRANSFORMS = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}
EDGE_ORDER = ['south', 'east', 'north', 'west']


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ''
        self.use = 'SIGNAL'
        self.special = False
        self.shapes = []
        self.points = []

    @property
    def supply(self):
        return self.special or self.use in ('POWER', 'GROUND')

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})

    def box(self):
        xs = [rect[0] for _, rect in self.shapes] + [rect[2] for _, rect in self.shapes]
        ys = [rect[1] for _, rect in self.shapes] + [rect[3] for _, rect in self.shapes]
        return min(xs), min(ys), max(xs), max(ys)


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}

    def edge(self, pin):
        if pin.supply:
            return 'supply'
        x1, y1, x2, y2 = pin.box()
        dx1, dy1, dx2, dy2 = self.die
        touched = [edge for edge, hit in
                   (('south', y1 == dy1), ('north', y2 == dy2), ('west', x1 == dx1), ('east', x2 == dx2)) if hit]
        return touched[0] if len(touched) == 1 else 'none'

    def um(self, value):
        return value / self.units

    def centre(self, pin):
        x1, y1, x2, y2 = pin.box()
        return (x1 + x2) / 2.0, (y1 + y2) / 2.0


def statements(text, start, end):
    """Statements of one DEF section, each as a list of tokens."""
    begin = None
    lines = text.split('\n')
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == [start] and begin is None:
            begin = index + 1
        elif begin is not None and words[:2] == ['END', start]:
            body = ' '.join(lines[begin:index])
            return [part.split() for part in body.split(';') if part.strip()]
    raise DefError('no complete %s section' % start)


def number(token, path):
    try:
        return int(round(float(token)))
    except ValueError:
        raise DefError('%s: expected a number, found %r' % (path, token))


def parse_pin(tokens, path):
    if tokens[0] != '-' or len(tokens) < 2:
        raise DefError('%s: pin statement starts with %r' % (path, ' '.join(tokens[:3])))
    pin = Pin(tokens[1])
    rects = []
    index = 2

    def place(orient, x, y):
        if orient not in TRANSFORMS:
            raise DefError('%s: pin %s has orientation %s' % (path, pin.name, orient))
        for layer, (lx1, ly1, lx2, ly2) in rects:
            ax, ay = TRANSFORMS[orient](lx1, ly1)
            bx, by = TRANSFORMS[orient](lx2, ly2)
            pin.shapes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        pin.points.append((x, y))
        rects.clear()

    while index < len(tokens):
        word = tokens[index]
        if word != '+':
            index += 1
            continue
        key = tokens[index + 1] if index + 1 < len(tokens) else ''
        if key == 'NET':
            pin.net = tokens[index + 2]
            index += 3
        elif key == 'SPECIAL':
            pin.special = True
            index += 2
        elif key == 'DIRECTION':
            pin.direction = tokens[index + 2]
            index += 3
        elif key == 'USE':
            pin.use = tokens[index + 2]
            index += 3
        elif key == 'LAYER':
            # + LAYER name [MASK n | SPACING d | DESIGNRULEWIDTH d] ( x y ) ( x y )
            layer = tokens[index + 2]
            at = tokens.index('(', index + 3)
            values = [number(tokens[at + 1], path), number(tokens[at + 2], path),
                      number(tokens[at + 5], path), number(tokens[at + 6], path)]
            if tokens[at + 3] != ')' or tokens[at + 4] != '(' or tokens[at + 7] != ')':
                raise DefError('%s: pin %s has a malformed LAYER rectangle' % (path, pin.name))
            rects.append((layer, tuple(values)))
            index = at + 8
        elif key in ('PLACED', 'FIXED', 'COVER'):
            if tokens[index + 2] != '(' or tokens[index + 5] != ')':
                raise DefError('%s: pin %s has a malformed placement' % (path, pin.name))
            place(tokens[index + 6], number(tokens[index + 3], path), number(tokens[index + 4], path))
            index += 7
        elif key == 'POLYGON':
            raise DefError('%s: pin %s has a polygon, which is not read' % (path, pin.name))
        else:
            index += 2
    if rects:
        raise DefError('%s: pin %s has shapes but no placement' % (path, pin.name))
    if not pin.shapes:
        raise DefError('%s: pin %s has no placed shape' % (path, pin.name))
    return pin


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError('%s: %s' % (path, error.strerror))
    layout = Layout(path)
    for line in text.split('\n'):
        words = line.split()
        if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
            layout.units = number(words[3], path)
        elif words[:1] == ['DIEAREA']:
            points = [(number(words[i + 1], path), number(words[i + 2], path))
                      for i, word in enumerate(words) if word == '(']
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            if len(points) < 2:
                raise DefError('%s: DIEAREA has %d points' % (path, len(points)))
            layout.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[:1] in (['PINS'], ['COMPONENTS']):
            break
    if layout.units is None or layout.die is None:
        raise DefError('%s: no UNITS or DIEAREA before the pins' % path)
    section = statements(text, 'PINS', 'END PINS')
    declared = number(section[0][0], path) if section and len(section[0]) == 1 else None
    if declared is not None:
        section = section[1:]
    for tokens in section:
        pin = parse_pin(tokens, path)
        if pin.name in layout.pins:
            raise DefError('%s: pin %s appears twice' % (path, pin.name))
        layout.pins[pin.name] = pin
    if declared is not None and declared != len(layout.pins):
        raise DefError('%s: PINS declares %d pins, %d read' % (path, declared, len(layout.pins)))
    return layout


def order(layout):
    """Signal pins by edge, each edge in rising x or y."""
    rows = []
    for pin in layout.pins.values():
        if pin.supply:
            continue
        edge = layout.edge(pin)
        x, y = layout.centre(pin)
        along = y if edge in ('east', 'west') else x
        rank = EDGE_ORDER.index(edge) if edge in EDGE_ORDER else len(EDGE_ORDER)
        rows.append((rank, along, pin.name, edge, ','.join(pin.layers()), x, y))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        layout = read_def(args.def_file)
    except DefError as error:
        print('pin order: %s' % error, file=sys.stderr)
        return 1
    rows = order(layout)
    stray = [row[2] for row in rows if row[3] == 'none']
    if stray:
        print('pin order: %d pins touch no single edge: %s' % (len(stray), ' '.join(stray[:10])), file=sys.stderr)
        return 1
    with open(args.out, 'w') as out:
        out.write('# die %.3f %.3f %.3f %.3f um; pin centres in um; each edge in rising x or y\n'
                  % tuple(layout.um(value) for value in layout.die))
        for pin in sorted(layout.pins.values(), key=lambda pin: pin.name):
            if pin.supply:
                out.write('# supply %s: %d straps on %s\n' % (pin.name, len(pin.shapes), ','.join(pin.layers())))
        out.write('name edge layer x y\n')
        for _, _, name, edge, layers, x, y in rows:
            out.write('%s %s %s %.3f %.3f\n' % (name, edge, layers, layout.um(x), layout.um(y)))
    print('pin order: %d signal pins written to %s' % (len(rows), args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
