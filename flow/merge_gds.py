import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths in the technology file count from the DEF's folder, so the
    # list is given in full here, or the vias drop out with only a warning.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    # Mode 2 takes every cell from the GDS files. Mode 1 would draw each cell
    # from its LEF, which lvs rejects as a layout unlike the library's.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # only the SRAM stand-ins may stay empty
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    missing = [name for name in empty if name not in args.black_box]
    for name in empty:
        print(f"merge_gds: no layout for {name}")
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout in the GDS files: {' '.join(missing)}")

    layout.write(args.out)
    print(f"merge_gds: {top.name} with {layout.cells()} cells written to {args.out}")


main()
