import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: merge_gds.py LYT DEF OUT.gds LEF... -- GDS...")
    technology_file, def_file, out_file = sys.argv[1:4]
    rest = sys.argv[4:]
    split = rest.index("--") if "--" in rest else len(rest)
    lef_files = [os.path.abspath(path) for path in rest[:split]]
    gds_files = [os.path.abspath(path) for path in rest[split + 1:]]

    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths in the technology file count from the DEF's folder, so the
    # list is given in full here, or the vias drop out with only a warning.
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_layout_files = gds_files
    # cells come from the kit's GDS and keep their own layout; a macro
    # without one (the SRAM stand-ins) stays an empty cell
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    for name in empty:
        print(f"merge_gds: no layout for {name}")

    layout.write(out_file)
    print(f"merge_gds: {top.name} with {layout.cells()} cells written to {out_file}")


main()
