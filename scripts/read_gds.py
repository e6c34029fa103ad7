#!/usr/bin/env python3
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"views: GDS top cells {', '.join(tops)}, {layout.cells()} cells, database unit {layout.dbu} um")
    top = layout.cell(args.top)
    if top is None:
        print(f"views: GDS has no cell {args.top}")
        raise SystemExit(1)
    box = top.dbbox()
    print(f"views: GDS {args.top} spans {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um")
    print(f"views: GDS {args.top} places {top.child_instances()} instances")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index).size()
        if shapes:
            print(f"views: GDS layer {info.layer}/{info.datatype}: {shapes} shapes in {args.top}")


if __name__ == "__main__":
    main()
