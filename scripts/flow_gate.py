#!/usr/bin/env python3
"""End-of-flow gate: router violations, unrouted nets and negative slack."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def pending_items(path):
    items = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            items.append(line.split()[0])
    return items


def listed(items, item):
    return any(entry == item or entry.endswith(":" + item) for entry in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True, help="the flow's build folder")
    parser.add_argument("--drc", default="eco_shift_drc.rpt", help="the last router's violation report")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    items = pending_items(args.pending) if args.pending.exists() else []
    failures = []
    rows = []

    drc = args.build / args.drc
    if not drc.exists():
        failures.append(f"no router report {drc}")
    else:
        violations = sum(1 for line in drc.read_text().splitlines() if line.lower().startswith("violation type"))
        rows.append(("router violations", str(violations)))
        if violations and not listed(items, "drc"):
            failures.append(f"{violations} router violations in {drc}")

    unrouted = None
    for mode in MODES:
        for corner in CORNERS:
            path = args.build / f"gate_{mode}_{corner}.txt"
            if not path.exists():
                failures.append(f"no timing record {path}")
                continue
            seen = set()
            for line in path.read_text().splitlines():
                match = re.fullmatch(r"(setup|hold) (\w+) (\w+) (-?[0-9.]+|nan|inf|-inf)", line.strip())
                count = re.fullmatch(r"unrouted (\d+)", line.strip())
                if match and match[2] == mode and match[3] == corner:
                    kind, slack = match[1], float(match[4])
                    seen.add(kind)
                    item = f"{kind}/{mode}/{corner}"
                    rows.append((item, f"{slack:.2f} ps"))
                    if not slack >= 0.0 and not listed(items, item):
                        failures.append(f"{item} slack {slack:.2f} ps")
                elif count:
                    unrouted = max(unrouted or 0, int(count[1]))
                else:
                    failures.append(f"unparsed line in {path}: {line!r}")
            for kind in ("setup", "hold"):
                if kind not in seen:
                    failures.append(f"no {kind} slack in {path}")
    if unrouted is None:
        failures.append("no count of unrouted nets")
    else:
        rows.append(("unrouted nets", str(unrouted)))
        if unrouted:
            failures.append(f"{unrouted} unrouted nets")

    for name, value in rows:
        print(f"{name:20} {value}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("flow gate: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
