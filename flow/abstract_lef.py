import argparse
import re
import sys


def blocks(lines, opener, closer):
    """(start, end) line ranges of the blocks that open and close as given."""
    found = []
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(opener, line):
            start = index
        elif start is not None and re.match(closer, line):
            found.append((start, index))
            start = None
    return found


def rects_by_layer(lines):
    layers = {}
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ['LAYER']:
            layer = words[1]
        elif words[:1] == ['RECT'] and layer:
            layers.setdefault(layer, set()).add(tuple(round(float(value), 3) for value in words[1:5]))
    return layers


def supply_pin(net, use, straps):
    text = ['  PIN %s' % net, '    DIRECTION INOUT ;', '    USE %s ;' % use, '    PORT']
    for layer in sorted({layer for layer, _ in straps}):
        text.append('      LAYER %s ;' % layer)
        for _, rect in sorted(item for item in straps if item[0] == layer):
            text.append('        RECT  %.3f %.3f %.3f %.3f ;' % rect)
    text += ['    END', '  END %s' % net]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--raw', required=True)
    parser.add_argument('--straps', required=True)
    parser.add_argument('--signal-layers', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    signal_layers = args.signal_layers.split(',')

    lines = open(args.raw).read().split('\n')
    straps = {}
    for line in open(args.straps):
        net, layer, *values = line.split()
        straps.setdefault(net, set()).add((layer, tuple(round(float(value), 3) for value in values)))
    if sorted(straps) != ['VDD', 'VSS']:
        sys.exit('abstract: straps found for %s, expected VDD and VSS' % (', '.join(sorted(straps)) or 'no net'))

    # supply pins
    # The writer's M9 ports are the straps themselves; check that before
    # replacing them with the M8 and M9 straps together.
    supply = {}
    for start, end in blocks(lines, r'^\s*PIN (VDD|VSS)\s*$', r'^\s*END (VDD|VSS)\s*$'):
        net = lines[start].split()[1]
        use = 'POWER' if net == 'VDD' else 'GROUND'
        ports = rects_by_layer(lines[start:end])
        m9 = {rect for layer, rect in straps[net] if layer == 'M9'}
        if set(ports) != {'M9'} or ports['M9'] != m9:
            sys.exit('abstract: the ports of %s are not its M9 straps (%s)' % (net, ', '.join(sorted(ports))))
        supply[start] = (end, supply_pin(net, use, straps[net]))
    if len(supply) != 2:
        sys.exit('abstract: found %d supply pins in %s, expected VDD and VSS' % (len(supply), args.raw))

    # obstructions on the signal layers only
    obstructions = blocks(lines, r'^\s*OBS\s*$', r'^\s*END\s*$')
    if len(obstructions) != 1:
        sys.exit('abstract: found %d OBS blocks in %s' % (len(obstructions), args.raw))
    obs_start, obs_end = obstructions[0]
    layers = rects_by_layer(lines[obs_start:obs_end])
    missing = [layer for layer in signal_layers if layer not in layers]
    if missing:
        sys.exit('abstract: no obstruction on %s' % ', '.join(missing))
    obs = ['  OBS']
    for layer in signal_layers:
        obs.append('    LAYER %s ;' % layer)
        obs += ['     RECT  %.3f %.3f %.3f %.3f ;' % rect for rect in sorted(layers[layer])]
    obs.append('  END')

    out = []
    index = 0
    while index < len(lines):
        if index in supply:
            end, text = supply[index]
            out += text
            index = end + 1
        elif index == obs_start:
            out += obs
            index = obs_end + 1
        else:
            out.append(lines[index])
            index += 1
    with open(args.out, 'w') as target:
        target.write('\n'.join(out))
    dropped = sorted(set(layers) - set(signal_layers))
    print('abstract: supply ports on %s, obstructions on %s, left out %s' % (
        ','.join(sorted({layer for net in straps for layer, _ in straps[net]})), ','.join(signal_layers),
        ','.join(dropped) or 'nothing'))


if __name__ == '__main__':
    main()
