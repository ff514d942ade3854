#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage")
GROUPS = ("clock", "sequential", "combinational", "macro")
TOLERANCE_MW = 0.01

UNITS = (
    (r"u_intake\.", "sgl_wqe_intake"),
    (r"u_prefetch\.", "sgl_prefetch"),
    (r"g_group\[\d+\]\.g_bank\[\d+\]\.", "element prefetch buffer"),
    (r"g_group\[\d+\]\.u_context\.", "WQE context"),
    (r"g_lane\[(\d+)\]\.u_lane\.", "sgl_lane {}"),
    (r"u_req_arb\.", "sgl_req_arb"),
    (r"u_cpl_route\.", "sgl_cpl_route"),
    (r"u_pl_arb\.", "sgl_pl_arb"),
    (r"u_miss_port\.", "sgl_miss_port"),
    (r"u_status\.", "sgl_status"),
    (r"u_regs\.", "sgl_regs"),
)
OTHER = "top level/other"

LANE_BLOCKS = {
    "u_key_check": "key check, region caches",
    "u_xlate": "translation, page cache",
    "u_segmenter": "segmenter",
    "u_req_info": "request-info FIFO",
    "u_landing_fifo": "landing FIFO",
    "u_align": "alignment crossbar, status FIFO",
    "u_elem_queue": "element queue",
}
LANE_OWN = "lane registers and logic"

KINDS = (
    (r"clkbuf_", "clock tree buffers"),
    (r"(hold|reset_hold)\d+$", "hold buffers"),
    (r"port_buffer\d+$", "port buffers"),
    (r"(rebuffer|load_slew|wire|remap)\d+$", "repair buffers and remapped gates"),
    (r"_\d+_$", "synthesized logic without a path"),
    (r"u_(core|apb)_reset\.", "reset synchronizers"),
    (r"(FILLER|TAP|PHY_EDGE)", "fill, tap and row-end cells"),
)
OTHER_KIND = "other"

MACRO_GROUPS = (
    (r"g_group\[\d+\]\.g_bank\[\d+\]\.", "element banks"),
    (r"g_group\[\d+\]\.u_context\.", "context memories"),
    (r"g_lane\[\d+\]\.u_lane\.u_key_check\.", "region caches"),
    (r"g_lane\[\d+\]\.u_lane\.u_xlate\.", "page caches"),
    (r"g_lane\[\d+\]\.u_lane\.u_req_info\.", "request-info banks"),
)
OTHER_MACRO = "other macros"
MACRO_GATE = r"(.*)\.u_(read_|write_)?gate\.u_cell"


class Fault(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Fault(f"{path}: missing")
    return path


def macro_cells(folder):
    libs = sorted(folder.glob("macro*.lib"))
    if not libs:
        raise Fault(f"{folder}: no macro Liberty (macro*.lib)")
    cells = set()
    for lib in libs:
        cells |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", lib.read_text(), re.M))
    return cells


def macro_allowance(name):
    # sign-off adds power.macro_mw to every copy of a macro, outside instances.tsv
    allowance = {}
    pending = [Path("signoff") / f"{name}.toml"]
    while pending:
        path = need(ROOT / pending.pop())
        try:
            config = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            raise Fault(f"{path}: {error}")
        include = config.get("include", [])
        pending += [include] if isinstance(include, str) else include
        allowance |= config.get("power", {}).get("macro_mw", {})
    return allowance


def read_power_log(path):
    pins = None
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(r"\[WARNING [A-Z]+-\d+\] ", line):
            continue
        if match := re.fullmatch(r"PINS (\d+)", line):
            pins = int(match[1])
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Fault(f"{path}:{number}: unparsed line: {line[:120]}")
    if pins is None or not finished:
        raise Fault(f"{path}: the power script did not finish (no PINS or SCRIPT FINISHED line)")
    return pins


def read_clocks_log(path):
    groups = {}
    clocks = []
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(r"\[WARNING [A-Z]+-\d+\] ", line):
            continue
        if match := re.fullmatch(r"GROUP (clock|sequential) (\S+)", line):
            groups[match[2]] = match[1]
        elif match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
            clocks.append((match[1], float(match[2]) * 1e9))
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Fault(f"{path}:{number}: unparsed line: {line[:120]}")
    if not finished or not groups:
        raise Fault(f"{path}: the clock script did not finish or printed no GROUP line")
    return groups, clocks


def read_instances(path):
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if missing := [column for column in COLUMNS if column not in header]:
            raise Fault(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                instance, cell = fields[index[0]], fields[index[1]]
                internal, switching, leakage, total = (float(fields[column]) for column in index[2:])
                if not instance or not cell or not all(map(math.isfinite, (internal, switching, leakage, total))):
                    raise ValueError
            except ValueError:
                shown = line.rstrip("\n")[:120].replace("\t", " | ")
                raise Fault(f"{path}:{number}: unparsed line: {shown}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Fault(f"{path}:{number}: total_w is not the sum of its parts")
            rows.append((instance, cell, internal, switching, leakage, total))
    if not rows:
        raise Fault(f"{path}: no instance")
    return rows


def classify(instance, table):
    for pattern, label in table:
        if match := re.match(pattern, instance):
            return label.format(*match.groups())
    return None


def read_level(name, folder):
    folder = Path(folder)
    try:
        report = json.loads(need(folder / "report.json").read_text())
    except json.JSONDecodeError as error:
        raise Fault(f"{folder}/report.json: {error}")
    if report.get("name") != name:
        raise Fault(f"{folder}/report.json: level {report.get('name')}, not {name}")
    power = folder / "power"
    pins = read_power_log(need(power / "power.log"))
    groups, clocks = read_clocks_log(need(power / "clocks.log"))
    macros = macro_cells(power)
    rows = read_instances(need(power / "instances.tsv"))
    allowance = macro_allowance(name)

    # sign-off's own figures
    figures = report.get("figures", {})
    wanted = ["power_mw", "pad_power_mw", "workload_ns", "workload_energy_nj"]
    wanted += [f"{part}_power_mw" for part in PARTS + GROUPS]
    if missing := [key for key in wanted if key not in figures]:
        raise Fault(f"{folder}/report.json: no figure {', '.join(missing)}")
    if figures["pad_power_mw"] != 0:
        raise Fault(f"{folder}/report.json: pad power {figures['pad_power_mw']} mW, and pads are not classified here")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    text = next((item["text"] for item in items if item.get("name") == "total"), "")
    run = re.fullmatch(r"\S+ mW on the run (.+), mode (\S+), corner (\S+)", text)
    if not run:
        raise Fault(f"{folder}/report.json: unparsed power total item: {text!r}")

    level = {
        "name": name, "run": run[1], "mode": run[2], "corner": run[3], "clocks": clocks, "pins": pins,
        "workload_ns": figures["workload_ns"], "energy_nj": figures["workload_energy_nj"],
        "parts": dict.fromkeys(PARTS + ("allowance",) + GROUPS, 0.0),
        "units": {}, "lane": {}, "kinds": {}, "macros": {}, "macro_instances": {},
    }
    gates = []
    for instance, cell, internal, switching, leakage, total in rows:
        watts = total * 1e3
        for part, value in zip(PARTS, (internal, switching, leakage)):
            level["parts"][part] += value * 1e3
        if cell in macros:
            added = allowance.get(cell, 0.0)
            watts += added
            level["parts"]["allowance"] += added
            count, summed = level["macros"].get(cell, (0, 0.0))
            level["macros"][cell] = (count + 1, summed + watts)
            level["macro_instances"][instance] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3, added)
            group = "macro"
        else:
            group = groups.get(instance, "combinational")
            if match := re.fullmatch(MACRO_GATE, instance):
                gates.append((match[1], watts))
        level["parts"][group] += watts
        unit = classify(instance, UNITS) or OTHER
        level["units"][unit] = level["units"].get(unit, 0.0) + watts
        if unit.startswith("sgl_lane"):
            block = instance.split(".")[2]
            block = LANE_BLOCKS.get(block, block) if block.startswith(("u_", "g_")) else LANE_OWN
            level["lane"][block] = level["lane"].get(block, 0.0) + watts
        if unit == OTHER:
            kind = classify(instance, KINDS) or OTHER_KIND
            level["kinds"][kind] = level["kinds"].get(kind, 0.0) + watts
    level["parts"]["total"] = sum(level["parts"][part] for part in PARTS + ("allowance",))

    # gates beside a macro, in its memory wrapper
    wrappers = {instance.rpartition(".")[0] for instance in level["macro_instances"]}
    beside = [watts for wrapper, watts in gates if wrapper in wrappers]
    level["macro_gates"] = (len(beside), sum(beside))

    # totals against sign-off's
    for part in ("total",) + PARTS + GROUPS:
        key = "power_mw" if part == "total" else f"{part}_power_mw"
        if abs(level["parts"][part] - figures[key]) > TOLERANCE_MW:
            raise Fault(f"{folder}: {part} power {level['parts'][part]:.4f} mW from instances.tsv, "
                        f"sign-off gives {figures[key]:.4f} mW")
    return level


def signed(value):
    return f"{0.0 if abs(value) < 0.005 else value:+,.2f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def breakdown(levels, pending, labels=None):
    names = (labels or [level["name"] for level in levels]) + pending
    first = dict(levels[0], name=names[0])
    later = names[1:]
    header = ["item"] + names + [f"{name}, change" for name in later]
    empty = ["pending"] * len(pending)

    def row(label, values, change):
        cells = [label] + [f"{value:,.2f}" for value in values] + empty
        for value in values[1:]:
            cells.append(change(value, values[0]))
        return cells + empty

    def of_first(value, base):
        return f"{signed(value - base)} ({(value - base) / base:+.1%})" if base else signed(value - base)

    out = []
    out.append(f"Figures of each level's sign-off power check, on the final netlist with its extracted parasitics. "
               f"Every change is against {first['name']}.")
    runs = [["run"] + [level["run"] for level in levels] + empty,
            ["mode, corner"] + [f"{level['mode']}, {level['corner']}" for level in levels] + empty,
            ["clocks"] + [", ".join(f"{source} {period:.4g} ns" for source, period in level["clocks"]) for level in levels] + empty,
            ["workload"] + [f"{level['workload_ns']:,.1f} ns" for level in levels] + empty,
            ["energy"] + [f"{level['energy_nj']:,.1f} nJ" for level in levels] + empty,
            ["annotated pins"] + [f"{level['pins']:,}" for level in levels] + empty]
    out.append(table(["item"] + names, runs))

    labels = {"total": "total", "internal": "internal", "switching": "switching", "leakage": "leakage",
              "allowance": "macro allowance", "clock": "clock", "sequential": "sequential",
              "combinational": "combinational", "macro": "macro"}
    out.append("Power by component in mW. Internal, switching and leakage are the Liberty power of cells and "
               "SRAM macros, and the macro allowance is what the sign-off limits add to each SRAM macro. The groups "
               "are sign-off's own: registers are sequential, cells that drive a clock are clock, SRAM macros "
               "(with their allowance) are macro, and the rest is combinational:")
    rows = [row(labels[part], [level["parts"][part] for level in levels], of_first)
            for part in ("total",) + PARTS + ("allowance",) + GROUPS]
    out.append(table(header, rows))

    for title, key, order in (
            ("Power by unit in mW, each change with its share of the level's total change:", "units",
             [None if "{}" in label else label for _, label in UNITS]),
            ("Lanes by block in mW, every lane together:", "lane", list(LANE_BLOCKS.values()) + [LANE_OWN]),
            (f"{OTHER.capitalize()} by kind of instance in mW:", "kinds", [label for _, label in KINDS] + [OTHER_KIND])):
        found = set().union(*(level[key] for level in levels))
        keys = []
        for label in order:
            if label is None:
                keys += sorted(unit for unit in found if unit.startswith("sgl_lane "))
            elif label in found:
                keys.append(label)
        if key == "units" and OTHER in found:
            keys.append(OTHER)
        keys += sorted(found - set(keys))
        rows = []
        for label in keys:
            values = [level[key].get(label, 0.0) for level in levels]
            cells = [label] + [f"{value:,.2f}" for value in values] + empty
            for level, value in zip(levels[1:], values[1:]):
                rise = level["parts"]["total"] - first["parts"]["total"]
                change = value - values[0]
                cells.append(f"{signed(change)} ({round(100 * change / rise)}%)" if key == "units" and abs(rise) >= 1 else signed(change))
            rows.append(cells + empty)
        out.append(title)
        out.append(table(header, rows))

    out.append("SRAM macros by cell, as count and mW with the allowance:")
    rows = []
    for cell in sorted(set().union(*(level["macros"] for level in levels))):
        counts = [level["macros"].get(cell, (0, 0.0)) for level in levels]
        cells = [cell] + [f"{count}, {watts:,.2f}" for count, watts in counts] + empty
        for count, watts in counts[1:]:
            cells.append(f"{count - counts[0][0]:+d}, {signed(watts - counts[0][1])}")
        rows.append(cells + empty)
    out.append(table(header, rows))
    return "\n\n".join(part if part.startswith("=") else textwrap.fill(part, 100) for part in out) + "\n"


def macro_liberty(level):
    groups = {}
    for instance, (cell, internal, switching, leakage, allowance) in level["macro_instances"].items():
        group = classify(instance, MACRO_GROUPS) or OTHER_MACRO
        count, summed = groups.get(group, (0, 0.0))
        groups[group] = (count + 1, summed + internal + switching + leakage)
    return groups


def comparison(before, after, labels):
    out = []

    def change(new, old):
        if old and abs(new - old) >= 0.005:
            return f"{signed(new - old)} ({(new - old) / old:+.1%})"
        return signed(new - old)

    out.append("SRAM macros by group, as count and Liberty power in mW without the allowance, and the clock "
               "gates beside the macros in their memory wrappers (u_gate, u_read_gate and u_write_gate):")
    groups = [macro_liberty(before), macro_liberty(after)]
    order = [label for _, label in MACRO_GROUPS] + [OTHER_MACRO]
    rows = []
    for group in [label for label in order if label in groups[0] or label in groups[1]]:
        (count_before, old), (count_after, new) = (side.get(group, (0, 0.0)) for side in groups)
        rows.append([group, f"{count_before}, {old:,.2f}", f"{count_after}, {new:,.2f}",
                     f"{count_after - count_before:+d}, {change(new, old)}"])
    totals = [(sum(count for count, _ in side.values()), sum(watts for _, watts in side.values())) for side in groups]
    rows.append(["every macro", f"{totals[0][0]}, {totals[0][1]:,.2f}", f"{totals[1][0]}, {totals[1][1]:,.2f}",
                 f"{totals[1][0] - totals[0][0]:+d}, {change(totals[1][1], totals[0][1])}"])
    (gates_before, old), (gates_after, new) = before["macro_gates"], after["macro_gates"]
    rows.append(["macro clock gates", f"{gates_before}, {old:,.2f}", f"{gates_after}, {new:,.2f}",
                 f"{gates_after - gates_before:+d}, {change(new, old)}"])
    out.append(table(["group", labels[0], labels[1], "change"], rows))

    out.append("SRAM macros by instance, Liberty power in mW (internal, switching and leakage) without the "
               "allowance. An instance that one run does not hold is marked absent:")
    rows = []
    instances = [before["macro_instances"], after["macro_instances"]]
    for instance in sorted(set(instances[0]) | set(instances[1])):
        cells = {side[instance][0] for side in instances if instance in side}
        watts = [sum(side[instance][1:4]) if instance in side else None for side in instances]
        shown = [f"{value:,.3f}" if value is not None else "absent" for value in watts]
        moved = change(watts[1], watts[0]) if None not in watts else ""
        rows.append([instance, "/".join(sorted(cells))] + shown + [moved])
    out.append(table(["instance", "cell", labels[0], labels[1], "change"], rows))
    return breakdown([before, after], [], labels) + "\n" + "\n\n".join(
        part if part.startswith("=") else textwrap.fill(part, 100) for part in out) + "\n"


def level_spec(option, spec):
    name, equals, folder = spec.partition("=")
    if not equals or not name or not folder:
        raise Fault(f"{option} {spec}: give NAME=FOLDER")
    return read_level(name, folder)


def main():
    parser = argparse.ArgumentParser(description="power of sign-off levels by component and unit, as RST tables")
    parser.add_argument("--level", nargs="+", action="extend", default=[], metavar="NAME=FOLDER",
                        help="a sign-off level and its folder; the first is the base of every change")
    parser.add_argument("--pending", nargs="+", action="extend", default=[], metavar="NAME",
                        help="a level without a run yet, shown as a column marked pending")
    parser.add_argument("--before", metavar="NAME=FOLDER", help="the earlier run of a level, compared with --after")
    parser.add_argument("--after", metavar="NAME=FOLDER", help="the later run, with its change against --before")
    parser.add_argument("--labels", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"),
                        help="column headings of the two runs")
    parser.add_argument("--out", help="write the tables here instead of stdout")
    arguments = parser.parse_args()

    pair = arguments.before or arguments.after
    if pair and (arguments.level or arguments.pending or not (arguments.before and arguments.after)):
        parser.error("--before and --after go together, and without --level or --pending")
    if not pair and not arguments.level:
        parser.error("give --level, or --before and --after")
    if arguments.labels[0] == arguments.labels[1]:
        parser.error("--labels must differ")

    try:
        if pair:
            text = comparison(level_spec("--before", arguments.before), level_spec("--after", arguments.after),
                              arguments.labels)
        else:
            text = breakdown([level_spec("--level", spec) for spec in arguments.level], arguments.pending)
    except Fault as fault:
        sys.exit(f"power_breakdown: FAIL: {fault}")
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
