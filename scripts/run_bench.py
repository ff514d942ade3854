#!/usr/bin/env python3
"""Runs every testbench run of a design description in the simulator at one lane count.

The runs are the description's bench plusargs and the lines of tests/cases/NAME.runs, one run's
plusargs a line, where NAME is the level (gorgonea_sgl for design.json, else the file's stem).
A failed run is a listed miss where signoff/pending has a row bench_run/LEVEL/lanes=N/RUN for
it. LEVEL may hold * and N may be *, and design.json's runs stand for both gorgonea_sgl and
gorgonea_sgl_b.
"""

import argparse
import concurrent.futures
import fnmatch
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path


def pending_runs(path):
    rows = []
    if path.exists():
        for line in path.read_text().splitlines():
            match = re.match(r"\s*bench_run/(\S+)\s+(.*)", line)
            if not match:
                continue
            key = re.match(r"([\w*-]+)/lanes=([\d*]+)/(\S+)$", match[1])
            # A row that names no level and lane count would cover every one of them.
            if not key:
                sys.exit(f"{path}: bench_run/{match[1]} names no level and lane count, "
                         f"as in bench_run/LEVEL/lanes=N/test=NAME")
            rows.append((key[1], key[2], key[3], match[2]))
    return rows


def listed(rows, levels, lanes, name):
    for level, count, run, reason in rows:
        if run == name and fnmatch.fnmatchcase(str(lanes), count) and \
                any(fnmatch.fnmatchcase(own, level) for own in levels):
            return reason
    return None


def extra_runs(path):
    if not path.exists():
        return []
    lines = (line.split("#")[0].strip() for line in path.read_text().splitlines())
    return [line for line in lines if line]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the bench")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design description")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--period-ns", default="0.6779")
    parser.add_argument("--seeds", type=int, nargs="+", help="bench +seed values, each added to every run")
    parser.add_argument("--tests", nargs="+", help="only the runs whose +test= is one of these")
    parser.add_argument("--jobs", type=int, default=1, help="runs at once; results print in run order")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    levels = ["gorgonea_sgl", "gorgonea_sgl_b"] if args.design.name == "design.json" else [args.design.stem]
    pending = pending_runs(Path("signoff/pending"))
    defines = [f"+define+{define}" for define in design.get("defines") or []
               if define.split("=")[0] != "SGL_NUM_LANES"]
    args.out.mkdir(parents=True, exist_ok=True)
    files = args.out / "files.f"
    models = sorted(str(path) for path in Path("tb/models").glob("*.sv"))
    files.write_text("\n".join(models + design["files"] + design["bench"]["files"]) + "\n")

    runs = []
    for plusargs in design["bench"]["plusargs"] + extra_runs(Path("tests/cases") / f"{levels[0]}.runs"):
        test = re.search(r"\+test=(\S+)", plusargs)
        if args.tests and not (test and test[1] in args.tests):
            continue
        if args.seeds and "+seed=" not in plusargs:
            runs.extend(f"{plusargs} +seed={seed}" for seed in args.seeds)
        else:
            runs.append(plusargs)
    if not runs:
        sys.exit(f"no run of {args.design} matches --tests")

    def simulate(plusargs):
        command = [*shlex.split(args.simulator), "-f", str(files), "--top", design["bench"]["top"],
                   f"+define+SGL_NUM_LANES={args.lanes}", *defines, *plusargs.split(), f"+period_ns={args.period_ns}"]
        return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs))
    results = [pool.submit(simulate, plusargs) for plusargs in runs]

    passed, failed, open_runs = 0, 0, 0
    for plusargs, result in zip(runs, results):
        name = run_name(plusargs)
        full_name = f"{levels[0]}/lanes={args.lanes}/{name}"
        reason = listed(pending, levels, args.lanes, name)
        log = args.out / (re.sub(r"[^\w=,.+-]", "_", name) + ".log")
        done = result.result()
        log.write_text(done.stdout)
        lines = [line for line in done.stdout.splitlines() if line.strip()]
        good = done.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in done.stdout
        figures = " ".join(f"{m[1]}={m[2]}" for m in re.finditer(r"^FIGURE (\S+) (\S+)", done.stdout, re.M))
        if good:
            passed += 1
            print(f"PASS  {full_name}  {figures}".rstrip())
            if reason is not None:
                print(f"      note: signoff/pending lists this run, and it passed")
        elif reason is not None:
            open_runs += 1
            print(f"OPEN  {full_name}  (listed miss: {reason}); see {log}")
        else:
            failed += 1
            first = next((line for line in lines if "BENCH FAIL" in line or "rror" in line), lines[-1] if lines else "no output")
            print(f"FAIL  {full_name}  {first[:200]}; see {log}")

    print(f"{passed} passed, {failed} failed")
    if open_runs:
        print(f"{open_runs} listed misses ran and failed as listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
