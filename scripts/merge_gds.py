#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import klayout.db as db


def def_options(technology, lefs):
    options = db.Technology.technology_from_xml(open(technology).read()).load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Every master stays an empty cell of its own name, so that the GDS files read later fill it.
    config.macro_resolution_mode = 2
    return options


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' and blocks' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and blocks, read in this order")
    parser.add_argument("--black-box", action="append", default=[], help="masters that may stay empty (glob)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, def_options(args.technology, args.lef))
    design = layout.top_cell()
    masters = {layout.cell(index).name for index in design.each_child_cell()}

    # CELL AND BLOCK LAYOUTS
    # A cell that a later file draws again takes that drawing, so a block's own copy of a standard cell
    # replaces the library's with the same shapes.
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, reading)

    # UNUSED LIBRARY CELLS
    for cell in list(layout.top_cells()):
        if cell.cell_index() != design.cell_index():
            cell.prune_cell()

    empty = sorted(name for name in masters if layout.cell(name).bbox().empty())
    missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box)]
    for name in empty:
        print(f"{name}: no layout, left as a black box")
    if missing:
        sys.exit(f"no layout for {', '.join(missing)}")

    layout.write(args.out)
    print(f"{args.out}: {design.name}, {len(masters)} masters")


if __name__ == "__main__":
    main()
