#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

M1 = (19, 0)
BOUNDARY = (100, 0)
BOX_UM = (0.018, 0.036)
VIA12 = "VIA_VIA12"
CORNER = re.compile(r"\( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path, spares):
    units = None
    bottom = None
    rows = set()
    placed = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                bottom = min((int(y) for _, y in CORNER.findall(line)), default=None)
            elif words[:1] == ["ROW"]:
                rows.add(int(words[4]))
            elif words[:1] == ["COMPONENTS"]:
                if not spares:
                    break
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif words[:1] == ["-"] and len(words) > 2 and words[1].startswith("spare_"):
                found = PLACEMENT.search(line)
                if found:
                    placed.append((words[1], words[2], int(found.group(1)), int(found.group(2))))
    rows = sorted(rows)
    steps = [upper - lower for lower, upper in zip(rows, rows[1:])]
    if units is None or bottom is None or not steps:
        sys.exit(f"base_m1_bad: {path} lacks its units, die area or rows, so the bands are unknown")
    return units, bottom, min(steps), placed


def band(y, bottom, pitch, scale):
    index = (y - bottom) // pitch
    low = bottom + index * pitch
    return f"band {index} (y {low * scale:.3f} to {(low + pitch) * scale:.3f} um)"


def covered(top, layer, box, skip_vias):
    cover = db.Region()
    shapes = top.begin_shapes_rec_touching(layer, box)
    while not shapes.at_end():
        if not (skip_vias and shapes.cell().name.startswith("VIA_")):
            cover.insert(shapes.shape().polygon.transformed(shapes.trans()))
        shapes.next()
    return cover


def add_box(layout, top, layer):
    center = top.bbox().center()
    fillers = [(instance.bbox().center(), instance) for instance in top.each_inst()
               if instance.cell.name.startswith("FILLER") and not instance.is_regular_array()]
    fillers.sort(key=lambda item: (item[0].distance(center), item[0].x, item[0].y))
    width, height = (round(size / layout.dbu) for size in BOX_UM)
    for middle, filler in fillers:
        box = db.Box(middle.x - width // 2, middle.y - height // 2, middle.x + width // 2, middle.y + height // 2)
        if covered(top, layer, box, False).is_empty():
            top.shapes(layer).insert(box)
            return filler, box
    sys.exit("base_m1_bad: no filler cell has room for an M1 box clear of M1")


def remove_via(layout, top, layer, placed, scale):
    boundary = layout.find_layer(*BOUNDARY)
    for name, cell, x, y in sorted(placed):
        master = layout.cell_by_name(cell)
        if master is None or boundary is None:
            continue
        outline = layout.cell(master).bbox_per_layer(boundary)
        area = db.Box(round(x * scale), round(y * scale), round(x * scale) + outline.width(),
                      round(y * scale) + outline.height())
        vias = [instance for instance in top.each_overlapping_inst(area)
                if instance.cell.name == VIA12 and not instance.is_regular_array()]
        for via in sorted(vias, key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y)):
            landing = via.cell.bbox_per_layer(layer).transformed(via.trans)
            if area.contains(landing.p1) and area.contains(landing.p2) \
                    and (db.Region(landing) - covered(top, layer, landing, True)).is_empty():
                return name, cell, via
    sys.exit(f"base_m1_bad: no {VIA12} instance lands inside the M1 of a spare cell")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--remove-via12", action="store_true",
                        help="remove one via on a spare cell's pin instead, a change that leaves the M1 mask as it is")
    args = parser.parse_args()

    units, bottom, pitch, placed = read_def(args.def_file, args.remove_via12)
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    layer = layout.find_layer(*M1)
    if layer is None:
        sys.exit(f"base_m1_bad: {args.source} has no M1 ({M1[0]}/{M1[1]})")
    scale = 1 / units / layout.dbu

    if args.remove_via12:
        name, cell, via = remove_via(layout, top, layer, placed, scale)
        where = via.dtrans.disp
        via.delete()
        layout.write(args.copy)
        print(f"base_m1_bad: removed the {VIA12} instance at ({where.x:.3f}, {where.y:.3f}) um on {name} ({cell}), "
              f"whose M1 covers its landing, in {args.copy}", file=sys.stderr)
        print("V1 M2")
        return

    filler, box = add_box(layout, top, layer)
    layout.write(args.copy)
    region = band(box.bottom, round(bottom * scale), round(pitch * scale), layout.dbu)
    print(f"base_m1_bad: added the M1 box {box.to_dtype(layout.dbu)} um to the top cell, inside a "
          f"{filler.cell.name} instance, in {args.copy}, in {region}", file=sys.stderr)
    print(region)


if __name__ == "__main__":
    main()
