#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeregfile_", "fakeram")


def count_cells(path):
    counts = {"L": 0, "R": 0, "SL": 0}
    in_components = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            in_components = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            break
        if not in_components or words[0] != "-" or len(words) < 3:
            continue
        master = words[2]
        if master.startswith(PHYSICAL) or master.startswith(MACROS):
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            sys.exit(f"check_slvt: no threshold voltage in {master}")
        counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic instances in a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = count_cells(args.def_file)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL: no logic cells in {args.def_file}")
    share = 100.0 * counts["SL"] / total
    print(f"cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    if share > args.limit:
        print(f"FAIL: SLVT share {share:.1f}% is over {args.limit:.0f}%")
        return 1
    print(f"pass: SLVT share {share:.1f}%, limit {args.limit:.0f}%")
    return 0


sys.exit(main())
