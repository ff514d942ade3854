#!/usr/bin/env python3
"""Floorplan picture from a final DEF: macros by group, cell density, pins, B's north edge."""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

GROUPS = [
    ("prefetch banks", re.compile(r"g_group.*g_bank"), 0x2f6fd0),
    ("context macros", re.compile(r"u_context"), 0x8a3fc0),
    ("region caches", re.compile(r"g_region"), 0xd08a20),
    ("page caches", re.compile(r"u_xlate"), 0xc03030),
    ("request-info banks", re.compile(r"u_req_info"), 0x20a0a0),
]
EDGE_COLOURS = {"south": 0x108010, "north": 0xd02090, "east": 0x1090c0, "west": 0xa07010}
DENSITY_SHADES = [0xeef3ea, 0xd8e6cf, 0xbcd4ad, 0x9cbf88, 0x7aa764]


def read_def(path):
    units, die, components, pins = 1000, None, [], []
    section = None
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    numbers = [int(n) for n in re.search(r"DIEAREA ([^;]*);", text)[1].replace("(", " ").replace(")", " ").split()]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]
    for entry in block.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            components.append((match[1], match[2], int(match[3]), int(match[4]), match[5]))
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (block[1].split(";") if block else []):
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match and "SPECIAL" not in entry:
            pins.append((match[1], int(match[2]), int(match[3])))
    return units, die, components, pins


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--north-b", type=float, help="revision B's north edge in um, drawn dashed")
    parser.add_argument("--title", default="")
    parser.add_argument("--pixels", type=int, default=1100)
    args = parser.parse_args()

    units, die, components, pins = read_def(args.def_path)
    sizes = read_sizes(args.lef)
    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {}

    def layer(name, number):
        if name not in layers:
            layers[name] = layout.layer(number, 0, name)
        return layers[name]

    x0, y0, x1, y1 = die
    top.shapes(layer("die", 1)).insert(kdb.Box(x0, y0, x1, y1))

    # cell density in bins of 2.7 um
    step = int(2.7 * units)
    columns, rows = (x1 - x0) // step + 1, (y1 - y0) // step + 1
    area = [[0.0] * rows for _ in range(columns)]
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macros.append((name, x, y, x + int(width * units), y + int(height * units)))
        elif not master.startswith(("FILLER", "TAPCELL")):
            area[(x - x0) // step][(y - y0) // step] += width * height
    bin_area = (step / units) ** 2
    for column in range(columns):
        for row in range(rows):
            share = area[column][row] / bin_area
            if share <= 0.02:
                continue
            shade = sum(share > bound for bound in (0.3, 0.5, 0.65, 0.8))
            box = kdb.Box(x0 + column * step, y0 + row * step, min(x1, x0 + (column + 1) * step), min(y1, y0 + (row + 1) * step))
            top.shapes(layer(f"density{shade}", 10 + shade)).insert(box)

    unmatched = []
    for name, bx0, by0, bx1, by1 in macros:
        for index, (label, pattern, _) in enumerate(GROUPS):
            if pattern.search(name):
                top.shapes(layer(label, 20 + index)).insert(kdb.Box(bx0, by0, bx1, by1))
                break
        else:
            unmatched.append(name)
    if unmatched:
        sys.exit(f"draw_layout: macros in no group: {unmatched}")

    # pins as bands along their edge, merged where they stand closer than 1 um
    depth = int(2.0 * units)
    along = {edge: [] for edge in EDGE_COLOURS}
    for name, x, y in pins:
        edge = "south" if y <= y0 + units else "north" if y >= y1 - units else "west" if x <= x0 + units else "east"
        along[edge].append(x if edge in ("south", "north") else y)
    for edge, positions in along.items():
        spans = []
        for position in sorted(positions):
            if spans and position - spans[-1][1] < units:
                spans[-1][1] = position
            else:
                spans.append([position, position])
        for start, end in spans:
            start, end = start - 100, end + 100
            box = {"south": kdb.Box(start, y0, end, y0 + depth), "north": kdb.Box(start, y1 - depth, end, y1),
                   "west": kdb.Box(x0, start, x0 + depth, end), "east": kdb.Box(x1 - depth, start, x1, end)}[edge]
            top.shapes(layer(f"pins {edge}", 30 + list(EDGE_COLOURS).index(edge))).insert(box)

    if args.north_b:
        yb = int(args.north_b * units)
        top.shapes(layer("north edge of revision B", 40)).insert(kdb.Box(x0, yb - 60, x1, yb + 60))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    colours = {"die": 0x000000, "north edge of revision B": 0xe00000}
    colours.update({f"density{shade}": colour for shade, colour in enumerate(DENSITY_SHADES)})
    colours.update({label: colour for label, _, colour in GROUPS})
    colours.update({f"pins {edge}": colour for edge, colour in EDGE_COLOURS.items()})
    for name, number in sorted(layers.items(), key=lambda item: layout.get_info(item[1]).layer):
        info = layout.get_info(number)
        properties = klay.LayerProperties()
        properties.source = f"{info.layer}/0"
        properties.name = name
        properties.fill_color = colours[name]
        properties.frame_color = colours[name] if name != "die" else 0x000000
        properties.dither_pattern = 1 if name == "die" else 0
        properties.width = 2 if name in ("die", "north edge of revision B") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(-3, -3, (x1 - x0) / units + 3, (y1 - y0) / units + 3))
    height = int(args.pixels * ((y1 - y0) / units + 6) / ((x1 - x0) / units + 6))
    view.save_image(args.out, args.pixels, height)
    legend = ", ".join(f"{label} #{colour:06x}" for label, _, colour in GROUPS)
    print(f"draw_layout: {args.out}, {len(macros)} macros ({legend}), {len(pins)} pins")


if __name__ == "__main__":
    main()
