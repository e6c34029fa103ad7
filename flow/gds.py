#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH ITS LEF
    # The LEF files are given with full paths, since the reader looks for others from the DEF's
    # folder and only warns when it finds none.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    # Placement blockages are no mask data.
    config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in args.gds:
        layout.read(os.path.abspath(gds), merge)

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = {layout.cell(index).name for index in top.each_child_cell()}
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        if name not in missing:
            print(f"gds: {name} has no layout and stays a black box")
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {', '.join(missing[:10])}")

    # OUTPUT
    # Only the design and what it uses are written, not the rest of the cell libraries.
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.delete_cell_rec(index)
    layout.write(args.out)
    print(f"gds: wrote {args.out} with {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
