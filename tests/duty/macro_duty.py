#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import textwrap
from pathlib import Path

PROBE = ["tests/duty/sgl_duty_gate_counter.sv", "tests/duty/sgl_duty_pin_counter.sv", "tests/duty/sgl_macro_duty_tb.sv"]
TOP = "sgl_macro_duty_tb"
SCOPE = f"{TOP}.bench.dut."

GROUPS = ("element banks", "context memories", "region caches", "page caches", "request-info banks")
ESTIMATES = {"element banks": 0.02, "context memories": 0.10, "region caches": 0.09, "page caches": 0.09}


class Fault(Exception):
    pass


def defines(design):
    values = {}
    for define in design.get("defines") or []:
        name, _, value = define.partition("=")
        values[name] = value
    return values


def two_port(group, wrapper):
    return [(group, f"{wrapper}.u_macro", "rclk", f"{wrapper}.u_read_gate"),
            (group, f"{wrapper}.u_macro", "wclk", f"{wrapper}.u_write_gate")]


def expected_ports(lanes, info_banks):
    ports = []
    for group in range(4):
        for bank in range(4):
            ports += two_port("element banks", f"g_group[{group}].g_bank[{bank}].u_bank")
        ports += two_port("context memories", f"g_group[{group}].u_context")
    for lane in range(lanes):
        path = f"g_lane[{lane}].u_lane"
        for region in range(4):
            memory = f"{path}.u_key_check.g_region[{region}].u_mem"
            ports.append(("region caches", f"{memory}.u_ram", "clk", f"{memory}.u_gate"))
        ports.append(("page caches", f"{path}.u_xlate.u_mem.u_ram", "clk", f"{path}.u_xlate.u_mem.u_gate"))
        for bank in range(info_banks):
            ports += two_port("request-info banks", f"{path}.u_req_info.g_sram.g_bank[{bank}].u_bank")
    return ports


def simulate(args, design, values, level_out):
    files = level_out / "files.f"
    models = sorted(str(path) for path in Path("tb/models").glob("*.sv"))
    files.write_text("\n".join(models + design["files"] + design["bench"]["files"] + PROBE) + "\n")
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    command = [*shlex.split(args.simulator), "-f", str(files), "--top", TOP,
               *(f"+define+{name}={value}" if value else f"+define+{name}" for name, value in values.items()),
               "+test=workload", f"+seed={args.seed}", f"+period_ns={period}"]
    (level_out / "command.txt").write_text(shlex.join(command) + "\n")
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Fault(f"the simulation ran past {args.timeout} s")
    log = level_out / "run.log"
    log.write_text(done.stdout)
    if done.returncode != 0:
        first = next((line for line in done.stdout.splitlines() if "error" in line.lower()), "no error line")
        raise Fault(f"the simulator exited with {done.returncode} ({first[:200]}); see {log}")
    return log


def read_log(log):
    text = log.read_text()
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        raise Fault(f"{log}: the workload run did not end with BENCH PASS")
    run = None
    gates = {}
    pins = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("DUTY"):
            continue
        if match := re.fullmatch(r"DUTY RUN (\d+) (\d+) ([\d.]+)", line):
            run = (int(match[1]), int(match[2]), float(match[3]))
        elif match := re.fullmatch(rf"DUTY GATE {re.escape(SCOPE)}(\S+)\.u_duty (\d+) (\d+) (\d+)", line):
            if match[1] in gates:
                raise Fault(f"{log}:{number}: gate {match[1]} counted twice")
            gates[match[1]] = tuple(int(match[i]) for i in (2, 3, 4))
        elif match := re.fullmatch(rf"DUTY PIN {re.escape(SCOPE)}(\S+)\.u_duty_(\w+) (\w+) (\d+)", line):
            if match[2] != match[3] or (match[1], match[2]) in pins:
                raise Fault(f"{log}:{number}: pin line of {match[1]} {match[3]} out of place")
            pins[(match[1], match[2])] = int(match[4])
        else:
            raise Fault(f"{log}:{number}: unparsed line: {line[:160]}")
    if run is None or run[0] == 0:
        raise Fault(f"{log}: no DUTY RUN line, or a run of no cycle")
    return run, gates, pins


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", help="command that compiles and runs the bench")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--out", type=Path, required=True, help="folder for the file list, log and table")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    parser.add_argument("--log", type=Path, help="read this run's log instead of simulating")
    args = parser.parse_args()

    level = "gorgonea_sgl" if args.design.name == "design.json" else args.design.stem
    level_out = args.out / level
    level_out.mkdir(parents=True, exist_ok=True)
    faults = []
    try:
        design = json.loads(args.design.read_text())
        values = defines(design)
        lanes = int(values.get("SGL_NUM_LANES", 2))
        in_sram = values.get("SGL_INFO_IN_SRAM", "0") not in ("0", "")
        info_banks = int(values.get("SGL_READ_WINDOW", 32)) // 128 if in_sram else 0
        if args.log:
            log = args.log
        elif args.simulator:
            log = simulate(args, design, values, level_out)
        else:
            raise Fault("give --simulator or --log")
        (cycles, reads, run_ns), gates, pins = read_log(log)
    except (Fault, OSError, json.JSONDecodeError, KeyError, ValueError) as fault:
        sys.exit(f"macro_duty {level}: FAIL: {fault}")

    # every expected port against the counters
    ports = expected_ports(lanes, info_banks)
    measured = []
    for group, macro, pin, gate in ports:
        if gate not in gates:
            faults.append(f"{macro} {pin}: gate {gate} not found")
            continue
        if (macro, pin) not in pins:
            faults.append(f"{macro} {pin}: clock pin not found")
            continue
        gate_cycles, enabled, pulses = gates[gate]
        edges = pins[(macro, pin)]
        if gate_cycles == 0:
            faults.append(f"{gate}: never counted a clock cycle")
        elif gate_cycles != cycles:
            faults.append(f"{gate}: {gate_cycles} clock cycles against the run's {cycles}")
        if not enabled == pulses == edges:
            faults.append(f"{macro} {pin}: enable high in {enabled} cycles, {pulses} gated pulses, {edges} pin edges")
        measured.append((group, macro, pin, edges))
    expected_gates = {gate for *_, gate in ports}
    expected_pins = {(macro, pin) for _, macro, pin, _ in ports}
    faults += [f"gate {gate} is outside the macro list" for gate in sorted(set(gates) - expected_gates)]
    faults += [f"macro {macro} {pin} is outside the macro list" for macro, pin in sorted(set(pins) - expected_pins)]

    # tables
    estimates = dict(ESTIMATES)
    if info_banks:
        estimates["request-info banks"] = reads / cycles / (lanes * info_banks)
    summary = []
    for group in GROUPS:
        duties = [edges / cycles for name, _, _, edges in measured if name == group]
        if not duties:
            continue
        macros = len({macro for name, macro, _, _ in measured if name == group})
        mean = sum(duties) / len(duties)
        summary.append([group, macros, len(duties), f"{100 * mean:.2f}", f"{100 * min(duties):.2f}",
                        f"{100 * max(duties):.2f}", f"{100 * estimates[group]:.1f}",
                        f"{mean / estimates[group]:.2f}" if estimates[group] else "none"])
    per_port = [[group, macro, pin, edges, f"{100 * edges / cycles:.2f}" if edges else "0, idle"]
                for group, macro, pin, edges in measured]
    idle = [f"{macro} {pin}" for _, macro, pin, edges in measured if edges == 0]

    intro = (f"Macro clock gate duty of {level}, workload run at seed {args.seed}: {cycles:,} core clock cycles "
             f"({run_ns:,.1f} ns), {reads} read requests. The duty is the share of the run's cycles in which the "
             f"port's gate enable was high, which is also its clock pin's share of gated pulses.")
    if info_banks:
        intro += f" The request-info estimate is one access per read, spread over each lane's {info_banks} banks."
    if idle:
        intro += " A port marked idle was counted at its gate in every cycle of the run and never enabled."
    text = [textwrap.fill(intro, 100),
            table(["group", "macros", "ports", "mean %", "lowest %", "highest %", "estimate %", "mean / estimate"],
                  summary),
            table(["group", "macro", "pin", "pulses", "duty %"], per_port)]
    report = "\n\n".join(text) + "\n"
    (level_out / "macro_duty.rst").write_text(report)
    print(report, end="")
    if faults:
        for fault in faults:
            print(f"macro_duty {level}: FAIL: {fault}")
        print(f"macro_duty {level}: FAIL: {len(faults)} faults over {len(ports)} macro ports")
        return 1
    print(f"macro_duty {level}: PASS: {len(ports)} macro ports of {len({macro for _, macro, _, _ in ports})} "
          f"macros counted, {len(idle)} of them idle through the run, table in {level_out / 'macro_duty.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
