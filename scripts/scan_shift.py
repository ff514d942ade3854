#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

CELL = re.compile(r"\b(\w+)_ASAP7_75t_(L|R|SL)\b")
MACRO_CLOCKS = {
    "fakeregfile_128x64": ("rclk", "wclk"),
    "fakeregfile_32x46": ("rclk", "wclk"),
    "fakeram7_64x28": ("clk",),
    "fakeram_256x64": ("clk",),
}
MACRO = re.compile(r"^\s*(%s)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);" % "|".join(MACRO_CLOCKS), re.S | re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
TOP = "gorgonea_sgl"
WATCHED = re.compile(r"^scan_shift: (\d+) macro clock pins watched, (\d+) edges, (\d+) unknown$", re.M)
SHIFTED = re.compile(r"^scan_shift: \d+ chains, (\d+) bits checked, (\d+) wrong$", re.M)


def kit_modules(folder):
    modules = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v"))):
        if "_SEQ_" in path:
            continue
        text = open(path).read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    return modules


def scan_flop(name):
    # The kit's flop model has no delay once specify blocks are off, so a flop
    # on a deeper branch of the clock tree would take its neighbour's new value.
    # The output changes one step after the edge instead.
    return (
        f"module {name} (output QN, input D, input SE, input SI, input CLK);\n"
        "  reg state;\n"
        "  always @(posedge CLK) state <= #1 SE ? SI : D;\n"
        "  assign QN = ~state;\n"
        "endmodule\n"
    )


def clock_gate(name):
    return (
        f"module {name} (output GCLK, input ENA, input SE, input CLK);\n"
        "  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
        "endmodule\n"
    )


def cell_models(netlist, kit):
    used = sorted(set(match.group(0) for match in CELL.finditer(open(netlist).read())))
    text = []
    for name in used:
        base, flavor = CELL.match(name).groups()
        if base.startswith("SDFH"):
            text.append(scan_flop(name))
        elif base.startswith("ICG"):
            if name != "ICGx1_ASAP7_75t_R":
                text.append(clock_gate(name))
        elif base in kit:
            text.append(kit[base].replace(f"{base}_ASAP7_75t_R", name))
        else:
            sys.exit(f"scan_shift: no model for {name}")
    return "\n".join(text)


def macro_clock_pins(netlist, top):
    text = open(netlist).read()
    modules = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    pins = []
    faults = []
    for match in MACRO.finditer(text):
        model, instance, body = match.groups()
        module = next((name for start, name in reversed(modules) if start < match.start()), None)
        if module != top:
            faults.append(f"{instance.lstrip(chr(92))} ({model}) is in module {module}, and only {top} is searched")
            continue
        for pin in MACRO_CLOCKS[model]:
            connection = re.search(r"\.%s\s*\(([^()]*)\)" % pin, body)
            if connection is None or not connection.group(1).strip():
                faults.append(f"{pin_label(instance, pin)} ({model}) is not connected")
                continue
            pins.append((instance, pin))
    return pins, faults


def pin_path(instance, pin):
    # an escaped name ends at white space
    return f"dut.{instance} .{pin}" if instance.startswith("\\") else f"dut.{instance}.{pin}"


def pin_label(instance, pin):
    return instance.lstrip("\\") + "/" + pin


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0] == "chain":
            continue
        chains.append({"index": int(words[0]), "domain": words[1], "length": int(words[2])})
    return sorted(chains, key=lambda chain: chain["index"])


def macro_watch(pins):
    if not pins:
        return [], ['    $display("scan_shift: 0 macro clock pins watched, 0 edges, 0 unknown");']
    declarations = [
        "  bit watching = 0;",
        f"  int macro_edges [{len(pins)}];",
        "  int edges = 0;",
        "  int unknown = 0;",
        "  initial #1 watching = 1;",
    ]
    declarations += [f"  always @({pin_path(*pin)}) if (watching) macro_edges[{index}]++;" for index, pin in enumerate(pins)]
    report = ["    #1 watching = 0;"]
    for index, pin in enumerate(pins):
        label = pin_label(*pin)
        report += [
            f"    edges += macro_edges[{index}];",
            f"    if (macro_edges[{index}] != 0) $display(\"macro clock {label}: %0d edges\", macro_edges[{index}]);",
            f"    if ($isunknown({pin_path(*pin)})) begin unknown++; $display(\"macro clock {label}: unknown\"); end",
        ]
    report.append(f'    $display("scan_shift: {len(pins)} macro clock pins watched, %0d edges, %0d unknown", edges, unknown);')
    return declarations, report


def bench(chains, pattern_length, seed, pins):
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + pattern_length
    random.seed(seed)
    watch, report = macro_watch(pins)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clk = 0;",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  int length [{count}] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        f"  bit pattern [{count}][{cycles}];",
        "  int errors = 0;",
        "  int checked = 0;",
        "",
        f"  {TOP} dut (",
        "    .clk(clk), .apb_clk(clk), .rst_n(1'b0), .apb_rst_n(1'b0),",
        "    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)",
        "  );",
        "",
        "  always #5 clk = ~clk;",
        "",
        *watch,
        "",
        "  initial begin",
        "    for (int chain = 0; chain < " + str(count) + "; chain++)",
        f"      for (int cycle = 0; cycle < {cycles}; cycle++)",
        "        pattern[chain][cycle] = $urandom;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      for (int chain = 0; chain < " + str(count) + "; chain++)",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      @(posedge clk);",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < " + str(count) + "; chain++) begin",
        "        int entered;",
        "        bit expected;",
        "        entered = cycle + 1 - length[chain];",
        "        if (entered < 0) continue;",
        "        expected = pattern[chain][entered] ^ length[chain][0];",
        "        checked++;",
        "        if (scan_out[chain] !== expected) begin",
        "          errors++;",
        "          if (errors <= 20)",
        '            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);',
        "        end",
        "      end",
        "    end",
        '    $display("scan_shift: %0d chains, %0d bits checked, %0d wrong", ' + str(count) + ", checked, errors);",
        *report,
        "    if (errors != 0 || checked == 0) $error(\"scan shift failed\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    # the first $urandom call takes the seed
    lines.insert(lines.index("  initial begin") + 1, f"    void'($urandom({seed}));")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list by -f and --top")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--pattern", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    pins, faults = macro_clock_pins(args.netlist, TOP)
    cells = os.path.join(args.out, "cells.v")
    with open(cells, "w") as out:
        out.write(cell_models(args.netlist, kit_modules(args.kit)))
    testbench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(testbench, "w") as out:
        out.write(bench(chains, args.pattern, args.seed, pins))
    files = [os.path.join(args.models, "ICGx1_ASAP7_75t_R.sv")]
    files += [os.path.join(args.models, f"{macro}.sv") for macro in MACRO_CLOCKS]
    files += [cells, args.netlist, testbench]
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("-nospecify\n" + "\n".join(os.path.abspath(path) for path in files) + "\n")

    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "scan_shift_tb"]
    print(" ".join(command))
    log = os.path.join(args.out, "scan_shift.log")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output, status = output + f"\nsimulation stopped after {args.timeout} s\n", -1
    open(log, "w").write(output)
    summary = [line for line in output.splitlines() if line.startswith(("scan_shift:", "chain "))]
    print("\n".join(summary[-22:]))

    shifted = SHIFTED.search(output)
    passed = status == 0 and shifted is not None and int(shifted.group(1)) > 0 and int(shifted.group(2)) == 0
    print(("pass" if passed else "FAIL") + f": scan shift through {len(chains)} chains, log in {log}")

    # macro clock pins during shift
    watched = WATCHED.search(output)
    toggled = [line[len("macro clock "):] for line in output.splitlines() if line.startswith("macro clock ")]
    cycles = max(chain["length"] for chain in chains) + args.pattern
    macros = len({instance for instance, _ in pins})
    if not pins:
        faults.append(f"no macro clock pin found in {args.netlist}")
    elif watched is None or int(watched.group(1)) != len(pins):
        faults.append(f"the simulation did not report the {len(pins)} macro clock pins")
    for line in faults[:20]:
        print("  " + line)
    for line in toggled[:20]:
        print("  " + line)
    if len(toggled) > 20:
        print(f"  and {len(toggled) - 20} more pins")
    edges = int(watched.group(2)) if watched else 0
    unknown = int(watched.group(3)) if watched else 0
    gated = not faults and watched is not None and edges == 0 and unknown == 0
    seen = f"{edges} edges, {unknown} unknown" if watched else "no count reported"
    print(("pass" if gated else "FAIL") + f": {len(pins)} clock pins of {macros} macros watched through {cycles} shift cycles, {seen}")
    return 0 if passed and gated else 1


sys.exit(main())
