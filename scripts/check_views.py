#!/usr/bin/env python3
"""Reads a revision's written LEF and Liberty back and holds their pins to the final DEF and netlist."""

import argparse
import re
import sys
from pathlib import Path

from def_pins import DefError, read_def


class ViewError(Exception):
    pass


def read_lef(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        raise ViewError(f"{path}: no MACRO {top}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: MACRO {top} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.S | re.M):
        name, pin_body, end = match[1], match[2], match[3]
        if end != name:
            raise ViewError(f"{path}: PIN {name} ends as {end}")
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise ViewError(f"{path}: PIN {name} has a RECT line that is not read: {line.strip()}")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words and words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"):
                raise ViewError(f"{path}: PIN {name} has a line that is not read: {line.strip()}")
        if name in pins:
            raise ViewError(f"{path}: PIN {name} appears twice")
        pins[name] = (direction[1] if direction else "", use[1] if use else "SIGNAL", shapes)
    return (float(size[1]), float(size[2])), pins


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    high, low = int(msb), int(lsb)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise ViewError(f"{path}: no module {top}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w\\\[\].$]+)\s*;", module[2], re.M):
        for bit in bits(match[4].lstrip("\\"), match[2], match[3]):
            ports[bit] = match[1]
    listed = [name.strip().lstrip("\\") for name in module[1].split(",") if name.strip()]
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    missing = [name for name in listed if name not in declared]
    if missing:
        raise ViewError(f"{path}: ports without a direction: {' '.join(missing[:8])}")
    return ports


def read_liberty(path, top):
    text = Path(path).read_text()
    widths = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        fields = dict(re.findall(r"(\w+)\s*:\s*([\w.]+)\s*;", match[2]))
        if "bit_from" not in fields or "bit_to" not in fields:
            raise ViewError(f"{path}: type {match[1]} has no bit_from or bit_to")
        widths[match[1]] = (fields["bit_from"], fields["bit_to"])
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(top)}"?\s*\)\s*\{{', text)
    if not cell:
        raise ViewError(f"{path}: no cell {top}")
    pins = {}
    supplies = set()
    # walk the cell's groups by brace depth, reading pin, bus and pg_pin groups and their directions
    depth = 0
    stack = []
    position = cell.end()
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
    while True:
        match = pattern.search(text, position)
        if not match:
            raise ViewError(f"{path}: cell {top} is not closed")
        position = match.end()
        if match[0] == "}":
            if not stack:
                break
            kind, name, fields = stack.pop()
            if kind == "pin" and len(stack) in (0, 1):
                pins[name] = fields.get("direction", "")
                if stack:
                    stack[-1][2].setdefault("members", set()).add(name)
            elif kind == "bus" and not stack:
                bus_type = fields.get("bus_type")
                if bus_type not in widths:
                    raise ViewError(f"{path}: bus {name} has no known bus_type")
                declared = bits(name, *widths[bus_type])
                members = fields.get("members", set())
                if members and members != set(declared):
                    raise ViewError(f"{path}: bus {name} declares {len(declared)} bits and holds {len(members)} pins")
                for bit in declared:
                    pins.setdefault(bit, fields.get("direction", ""))
            elif kind == "pg_pin" and not stack:
                supplies.add(name)
        elif match[1]:
            stack.append((match[1], match[2], {}))
        elif stack and match[3] != "members":
            stack[-1][2][match[3]] = match[4].strip()
    return pins, supplies


LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def compare(name, found, wanted, problems, limit=8):
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    if missing:
        problems.append(f"{name}: {len(missing)} missing: {' '.join(missing[:limit])}")
    if extra:
        problems.append(f"{name}: {len(extra)} not in the reference: {' '.join(extra[:limit])}")
    wrong = sorted(pin for pin in set(found) & set(wanted) if found[pin] != wanted[pin])
    if wrong:
        problems.append(f"{name}: {len(wrong)} with another direction: "
                        + " ".join(f"{pin} ({found[pin]}, not {wanted[pin]})" for pin in wrong[:limit]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="gorgonea_sgl")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    args = parser.parse_args()

    problems = []
    try:
        layout = read_def(args.def_file)
        (width, height), lef_pins = read_lef(args.lef, args.top)
        netlist = read_netlist(args.netlist, args.top)
        libraries = {path: read_liberty(path, args.top) for path in args.lib}
    except (DefError, ViewError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    # LEF against the final DEF: outline, names, directions, layers and shapes
    die = tuple(layout.um(value) for value in layout.die)
    if abs(die[2] - die[0] - width) > 0.0005 or abs(die[3] - die[1] - height) > 0.0005:
        problems.append(f"LEF size {width} x {height} um, DEF die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    signal = {name: pin for name, pin in layout.pins.items() if not pin.supply}
    supply = {name for name, pin in layout.pins.items() if pin.supply}
    lef_signal = {name: pin for name, pin in lef_pins.items() if pin[1] == "SIGNAL"}
    lef_supply = {name for name, pin in lef_pins.items() if pin[1] in ("POWER", "GROUND")}
    compare("LEF signal pins against the DEF",
            {name: LEF_DIRECTIONS.get(pin[0], pin[0]) for name, pin in lef_signal.items()},
            {name: LEF_DIRECTIONS.get(pin.direction, pin.direction) for name, pin in signal.items()}, problems)
    if lef_supply != supply:
        problems.append(f"LEF supply pins {sorted(lef_supply)}, DEF {sorted(supply)}")
    moved = []
    for name in sorted(set(lef_signal) & set(signal)):
        wanted = sorted((layer, tuple(round(layout.um(value), 3) for value in rect)) for layer, rect in signal[name].shapes)
        found = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in lef_signal[name][2])
        if wanted != found:
            moved.append(f"{name} (LEF {found}, DEF {wanted})")
    if moved:
        problems.append(f"LEF pin shapes differ from the DEF on {len(moved)} pins: {'; '.join(moved[:4])}")

    # LEF and Liberty against the final netlist
    compare("LEF signal pins against the netlist",
            {name: LEF_DIRECTIONS.get(pin[0], pin[0]) for name, pin in lef_signal.items()}, netlist, problems)
    for path, (pins, supplies) in libraries.items():
        compare(f"Liberty {Path(path).name} pins against the netlist", pins, netlist, problems)
        if supplies != lef_supply:
            problems.append(f"Liberty {Path(path).name} supply pins {sorted(supplies)}, LEF {sorted(lef_supply)}")

    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"views {args.top}: {len(lef_signal)} LEF signal pins, {len(netlist)} netlist ports, "
          f"{len(libraries)} Liberty files, {len(signal)} DEF signal pins, outline {width} x {height} um: "
          + ("FAIL" if problems else "pass"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
