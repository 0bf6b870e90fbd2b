"""Stream a routed DEF to GDS with the cell layouts of the kit's GDS files.

Run with a Python that has KLayout's module:
    python scripts/merge_gds.py --def D.def --tech T.lyt --lef L.lef ... --cells C.gds ... --out O.gds
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cell layouts")
    parser.add_argument("--black-box", nargs="*", default=[],
                        help="macros with no layout, written as empty cells of their own names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Cells come from their GDS layouts, never from the LEF outlines.
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    # every placed cell needs a layout of its own
    empty = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in args.black_box:
            cell.ghost_cell = False
            print(f"merge_gds: {cell.name} is a black box, written as an empty cell")
            continue
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            empty.add(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    layout.write(args.out)
    print(f"merge_gds: {top.name} with {len(list(top.called_cells()))} cells written to {args.out}")


if __name__ == "__main__":
    main()
