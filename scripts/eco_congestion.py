#!/usr/bin/env python3
"""Keeps an ECO's new cells and rerouted nets out of the start's congested channels.

Fails when a new, resized or moved cell stands in a gcell where the start's route stage
overflowed, when a net that the ECO routed again passes through one that its start wiring did
not, or when a global route from scratch overflows more on the ECO layout than on the start.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco_congestion: FAIL, {message}")


def markers(path):
    boxes, total = [], 0
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    value = None
    for line in text.splitlines():
        if not line.strip() or line.startswith("violation type:") or line.strip().startswith("srcs:"):
            continue
        match = re.search(r"congestion:(\d+)", line)
        if match:
            value = int(match[1])
            continue
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match and value is not None:
            boxes.append(tuple(float(match[i]) for i in range(1, 5)))
            total += value
            value = None
            continue
        fail(f"unparsed line in {path}: {line.strip()[:80]}")
    return boxes, total


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not (units and components and nets):
        fail(f"{path} has no units, COMPONENTS or NETS section")
    scale = int(units[1])
    cells = {}
    for entry in components[1].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            cells[match[1]] = (match[2], int(match[3]) / scale, int(match[4]) / scale)
        elif entry.strip():
            fail(f"unparsed component in {path}: {entry.strip()[:80]}")
    routes = {}
    for entry in re.split(r"^\s*- ", nets[1], flags=re.M):
        if not entry.strip():
            continue
        name = entry.split(None, 1)[0]
        routes[name] = entry
    return scale, cells, routes


def segments(entry, scale):
    for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        points, last = [], (None, None)
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            x = last[0] if match[1] == "*" else int(match[1]) / scale
            y = last[1] if match[2] == "*" else int(match[2]) / scale
            last = (x, y)
            points.append(last)
        if len(points) == 1:
            points.append(points[0])
        yield from zip(points, points[1:])


def crossed(entry, scale, channels):
    return {box for (x1, y1), (x2, y2) in segments(entry, scale) for box in channels
            if inside(box, x1, y1, x2, y2, 0.0)}


def inside(box, x1, y1, x2, y2, margin):
    bx1, by1, bx2, by2 = box
    return (min(x1, x2) <= bx2 + margin and max(x1, x2) >= bx1 - margin
            and min(y1, y2) <= by2 + margin and max(y1, y2) >= by1 - margin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--channels", required=True, help="the start's route-stage congestion report")
    parser.add_argument("--start-route", required=True, help="congestion report of a global route from scratch on the start")
    parser.add_argument("--eco-route", required=True, help="the same on the ECO layout")
    parser.add_argument("--margin", type=float, default=2.0, help="um kept clear around each congested gcell")
    args = parser.parse_args()

    channels, channel_overflow = markers(args.channels)
    start_boxes, start_overflow = markers(args.start_route)
    eco_boxes, eco_overflow = markers(args.eco_route)
    scale, start_cells, start_routes = read_def(args.start_def)
    _, eco_cells, eco_routes = read_def(args.eco_def)

    changed = [name for name, cell in eco_cells.items()
               if start_cells.get(name) != cell and not cell[0].startswith("FILLER")]
    rerouted = [name for name, entry in eco_routes.items() if start_routes.get(name) != entry]
    problems = []
    for name in changed:
        _, x, y = eco_cells[name]
        for box in channels:
            if inside(box, x, y, x, y, args.margin):
                problems.append(f"cell {name} at ({x:.2f}, {y:.2f}) in the channel at {box}")
    kept = []
    for name in rerouted:
        before = crossed(start_routes.get(name, ""), scale, channels)
        after = crossed(eco_routes[name], scale, channels)
        for box in sorted(after - before):
            problems.append(f"net {name} crosses the channel at {box}, which its start wiring did not")
        if after & before:
            kept.append(name)

    print(f"start's route stage: {channel_overflow} tracks of overflow in {len(channels)} gcells")
    print(f"global route from scratch: start {start_overflow} tracks in {len(start_boxes)} gcells, "
          f"ECO {eco_overflow} tracks in {len(eco_boxes)} gcells")
    print(f"ECO: {len(changed)} new, resized or moved cells, {len(rerouted)} nets routed again")
    for name in kept:
        print(f"net {name} is routed again through a channel gcell that its start wiring crossed too")
    for problem in problems:
        print(problem)
    if eco_overflow > start_overflow:
        problems.append("overflow grew")
        print(f"the ECO layout overflows by {eco_overflow - start_overflow} more tracks than the start")
    if problems:
        fail(f"{len(problems)} problems")
    print("eco_congestion: pass, no new cell in the start's congested gcells and no rerouted net newly through them")


if __name__ == "__main__":
    main()
