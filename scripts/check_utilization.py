#!/usr/bin/env python3
import argparse
import os
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_lef_sizes(folder):
    sizes = {}
    for name in os.listdir(folder):
        if not name.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(folder, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set (\w+) ([-0-9.]+)$", line.strip())
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


def read_def(path, sizes):
    units = 1000
    die = None
    cell_area = 0.0
    macro_area = 0.0
    in_components = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            die = (max(numbers[0::2]) - min(numbers[0::2])) / units, (max(numbers[1::2]) - min(numbers[1::2])) / units
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            in_components = False
        elif in_components and words[0] == "-" and len(words) > 2:
            master = words[2]
            if master.startswith(PHYSICAL):
                continue
            if master not in sizes:
                sys.exit(f"check_utilization: no LEF size for {master}")
            width, height = sizes[master]
            if master.startswith("fake"):
                macro_area += width * height
            else:
                cell_area += width * height
    return die, cell_area, macro_area


def main():
    parser = argparse.ArgumentParser(description="cell area of a layout over the free area of revision B")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True, help="outline record of the floorplan stage")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--revision", choices=("A", "B", "DEEP"), default="A")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    target = 100.0 * settings["utilization"]
    ceiling = 100.0 * settings["max_placed_utilization"]
    outline = {}
    for line in open(args.outline):
        name, value = line.split()
        outline[name] = float(value)
    die, cell_area, macro_area = read_def(args.def_file, read_lef_sizes(args.lef_dir))

    failures = 0
    # the derivative's outline has no strip, so its two heights are one
    height = outline["height_a"] if args.revision in ("A", "DEEP") else outline["height_b"]
    if abs(die[0] - outline["width"]) > 0.01 or abs(die[1] - height) > 0.01:
        print(f"FAIL: die {die[0]:.3f} x {die[1]:.3f} um is not revision {args.revision}'s outline {outline['width']:.3f} x {height:.3f} um")
        failures += 1
    free_b = outline["width"] * outline["height_b"] - macro_area
    frozen = 100.0 * outline["scan_cell_area"] / free_b
    final = 100.0 * cell_area / free_b
    free_a = outline["width"] * outline["height_a"] - macro_area
    free_name = "the free area" if args.revision == "DEEP" else "B's free area"
    if args.revision == "DEEP":
        print(f"revision DEEP: free area {free_b:.1f} um2, macros {macro_area:.1f} um2")
    else:
        print(f"revision {args.revision}: B free area {free_b:.1f} um2, macros {macro_area:.1f} um2, "
              f"final cells {100.0 * cell_area / free_a:.1f}% of A's free area")

    # The outline was fixed at RTL freeze. The scan-inserted netlist is the synthesized one
    # with its scan flops, as revision A counts it at its floorplan.
    if abs(frozen - target) > 0.5:
        print(f"FAIL: scan-inserted cells {outline['scan_cell_area']:.1f} um2 are {frozen:.1f}% of {free_name}, target {target:.0f}%")
        failures += 1
    else:
        print(f"pass: scan-inserted cells {outline['scan_cell_area']:.1f} um2 are {frozen:.1f}% of {free_name}, target {target:.0f}%")

    # Revision B must hold the final cells as well.
    if final > ceiling:
        print(f"FAIL: final cells {cell_area:.1f} um2 are {final:.1f}% of {free_name}, ceiling {ceiling:.0f}%")
        failures += 1
    else:
        print(f"pass: final cells {cell_area:.1f} um2 are {final:.1f}% of {free_name}, ceiling {ceiling:.0f}%")
    return 1 if failures else 0


sys.exit(main())
