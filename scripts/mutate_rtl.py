#!/usr/bin/env python3
"""Writes a copy of the RTL with one of the sign-off's surviving mutants applied."""

import argparse
import json
import sys
from pathlib import Path

# Each mutant is a list of edits (file, text, replacement), and each text must occur exactly
# once. A parameter carries the change to the one instance that the sign-off draw names, so
# the other instances of the module stay as written.
MUTANTS = {
    # g_lane[1].u_lane.u_key_check: bit 1 of spacing stuck at 0 in 'spacing - 2'd1'
    4: [
        ("rtl/sgl_key_check.sv",
         "module sgl_key_check (",
         "module sgl_key_check #(\n  parameter bit MUTANT = 0\n) ("),
        ("rtl/sgl_key_check.sv",
         "spacing <= spacing - 2'd1;",
         "spacing <= (MUTANT ? {1'b0, spacing[0]} : spacing) - 2'd1;"),
        ("rtl/sgl_lane.sv",
         "sgl_key_check u_key_check (",
         "sgl_key_check #(.MUTANT(LANE == 1)) u_key_check ("),
    ],
    # g_group[3].u_context.u_macro: write clock inverted at pin wclk, behind its clock gate
    19: [
        ("rtl/sgl_mem_ctx.sv",
         "module sgl_mem_ctx (",
         "module sgl_mem_ctx #(\n  parameter bit MUTANT = 0\n) ("),
        ("rtl/sgl_mem_ctx.sv",
         ".wclk      (write_clock),",
         ".wclk      (MUTANT ? ~write_clock : write_clock),"),
        ("rtl/gorgonea_sgl.sv",
         "sgl_mem_ctx u_context (",
         "sgl_mem_ctx #(.MUTANT(g == 3)) u_context ("),
    ],
    # g_lane[0].u_lane.u_segmenter: allowance_ok_next stuck at 0 in '!allowance_ok_next' of packet_aged
    29: [
        ("rtl/sgl_segmenter.sv",
         "  parameter bit AGE_REGISTER   = 0\n) (",
         "  parameter bit AGE_REGISTER   = 0,\n  parameter bit MUTANT         = 0\n) ("),
        ("rtl/sgl_segmenter.sv",
         "!allowance_ok_next) && complete_packets",
         "!(MUTANT ? 1'b0 : allowance_ok_next)) && complete_packets"),
        ("rtl/sgl_lane.sv",
         "    .AGE_REGISTER   (AGE_REGISTER)\n  ) u_segmenter (",
         "    .AGE_REGISTER   (AGE_REGISTER),\n    .MUTANT         (LANE == 0)\n  ) u_segmenter ("),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--out", type=Path, required=True, help="folder for the mutated copy")
    args = parser.parse_args()

    files = json.loads(Path("design.json").read_text())["files"]
    texts = {name: Path(name).read_text() for name in files}

    for name, text, replacement in MUTANTS[args.mutant]:
        count = texts[name].count(text)
        if count != 1:
            sys.exit(f"mutant {args.mutant}: '{text}' occurs {count} times in {name}, expected once")
        texts[name] = texts[name].replace(text, replacement)

    args.out.mkdir(parents=True, exist_ok=True)
    for name in files:
        path = args.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(texts[name])
    (args.out / "files.txt").write_text("\n".join(str(args.out / name) for name in files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
