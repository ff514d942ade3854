#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser(description="design description whose bench files come from another folder")
parser.add_argument("--design", required=True, help="description that gives the RTL and the defines")
parser.add_argument("--bench", required=True, help="folder that holds the bench's tb/")
parser.add_argument("--rtl", help="folder that holds the RTL's rtl/, if not the project's")
parser.add_argument("--run", action="append", default=[], help="plusargs of a run to add")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
design["bench"]["files"] = [f"{args.bench}/{path}" for path in design["bench"]["files"]]
if args.rtl:
    design["files"] = [f"{args.rtl}/{path}" for path in design["files"]]
design["bench"]["plusargs"] += [run for run in args.run if run not in design["bench"]["plusargs"]]
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
