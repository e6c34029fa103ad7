#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np

from spare_picture import CELL, FILL, FRAME, MACRO, components, lef_sizes, write_png

SPARE = (230, 160, 160)
USED = (200, 0, 0)
NET_CELL = (100, 100, 110)
LIGHT_CELL = (200, 200, 206)
EDGE = (170, 170, 178)
LAYERS = {
    "M2": (30, 90, 235),
    "M3": (0, 175, 195),
    "M4": (150, 50, 215),
    "M5": (20, 150, 40),
    "M6": (245, 145, 0),
    "M7": (120, 60, 20),
}


def read_names(path):
    names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not names:
        sys.exit(f"eco2_picture: FAIL, {path} names no cell")
    return names


def net_texts(path, names):
    texts = {}
    inside = False
    current = None
    lines = []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        words = line.split()
        if words and words[0] == "-":
            current = words[1] if words[1] in names else None
            lines = []
        if current:
            lines.append(line)
            if line.rstrip().endswith(";"):
                texts[current] = " ".join(lines)
                current = None
    missing = [name for name in names if name not in texts]
    if missing:
        sys.exit(f"eco2_picture: FAIL, no net {', '.join(missing)} in {path}")
    return texts


def net_pins(text):
    head = re.split(r"\+ (?:USE|ROUTED|FIXED|COVER|NOSHIELD)", text, maxsplit=1)[0]
    return [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]


# DEF routing statements
# Each NEW statement is a layer followed by points, where "*" repeats the previous coordinate, a
# RECT patch relative to the last point, or a via placed at the last point, which is not drawn.
def wires(text, units):
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*)", text, re.S)
    if not match:
        return [], []
    segments, patches = [], []
    for statement in re.split(r"\bNEW\b", match.group(1)):
        statement = re.split(r" \+ |;", statement)[0]
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        index = 1
        rect = False
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                index = end + 1
                if rect:
                    dx1, dy1, dx2, dy2 = (int(value) / units for value in values)
                    patches.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                    rect = False
                    continue
                x = point[0] if values[0] == "*" else int(values[0]) / units
                y = point[1] if values[1] == "*" else int(values[1]) / units
                if point is not None:
                    if x != point[0] and y != point[1]:
                        sys.exit(f"eco2_picture: FAIL, diagonal wire on {layer} at {x:.3f} {y:.3f} um")
                    segments.append((layer, point[0], point[1], x, y))
                point = (x, y)
            elif token == "RECT":
                rect = True
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            else:
                if point is None:
                    sys.exit(f"eco2_picture: FAIL, unparsed routing statement: {statement.strip()}")
                index += 1
    return segments, patches


def draw(cells, sizes, area, scale, used, net_cells, segments, patches, pen, frame=None):
    x0, y0, x1, y1 = area
    width = int(round((x1 - x0) * scale))
    height = int(round((y1 - y0) * scale))
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    outlines = scale >= 20

    def column(x):
        return int((x - x0) * scale)

    def row(y):
        return height - int((y - y0) * scale)

    def fill(left, top, right, bottom, colour):
        left, right = max(left, 0), min(max(right, left + 1), width)
        top, bottom = max(top, 0), min(max(bottom, top + 1), height)
        if left < width and top < height and right > 0 and bottom > 0:
            image[top:bottom, left:right] = colour

    def outline(left, top, right, bottom, colour, thickness=1):
        for step in range(thickness):
            fill(left - step, top - step, right + step, top - step + 1, colour)
            fill(left - step, bottom + step - 1, right + step, bottom + step, colour)
            fill(left - step, top - step, left - step + 1, bottom + step, colour)
            fill(right + step - 1, top - step, right + step, bottom + step, colour)

    def box(x, y, w, h, colour, grow=0, border=None):
        left, right = column(x) - grow, column(x + w) + grow
        top, bottom = row(y + h) - grow, row(y) + grow
        fill(left, top, right, bottom, colour)
        if border and right - left > 2 and bottom - top > 2:
            outline(left, top, right, bottom, border)

    # CELLS
    # In the zoom the other cells are drawn light, so that the wires and the cells on the nets stand
    # out against the dense rows. A ring marks each used spare there, because the tie wires of the
    # island cross it.
    plain = LIGHT_CELL if outlines else CELL
    edge = EDGE if outlines else None
    for layer in ("macro", "cell", "spare", "used"):
        for name, master, x, y, orient in cells:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            is_spare = name.startswith("spare_")
            is_macro = h > 1.0
            if layer == "macro" and is_macro:
                box(x, y, w, h, MACRO, border=FRAME)
            elif layer == "cell" and not is_macro and not is_spare:
                if name in net_cells:
                    box(x, y, w, h, NET_CELL, border=FRAME)
                elif master.startswith(("FILLER", "TAPCELL")):
                    box(x, y, w, h, FILL, border=edge)
                else:
                    box(x, y, w, h, plain, border=edge)
            elif layer == "spare" and is_spare and name not in used:
                box(x, y, w, h, SPARE, grow=0 if outlines else 2, border=edge)
            elif layer == "used" and name in used:
                box(x, y, w, h, USED, grow=4, border=FRAME)
                if outlines:
                    ring = int(0.4 * scale)
                    outline(column(x) - ring, row(y + h) - ring, column(x + w) + ring, row(y) + ring, USED,
                            thickness=3)

    # WIRES
    # Lower layers go first so that the upper ones stay visible where they cross.
    half = pen // 2
    for name in LAYERS:
        colour = LAYERS[name]
        for layer, left, bottom, right, top in patches:
            if layer == name:
                fill(column(left), row(top), column(right) + 1, row(bottom) + 1, colour)
        for layer, xa, ya, xb, yb in segments:
            if layer == name:
                left, right = sorted((column(xa), column(xb)))
                top, bottom = sorted((row(ya), row(yb)))
                fill(left - half, top - half, right - half + pen, bottom - half + pen, colour)

    if frame:
        outline(column(frame[0]), row(frame[3]), column(frame[2]), row(frame[1]), FRAME, thickness=2)
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("whole")
    parser.add_argument("zoom")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", required=True, help="file of the spare cells that the change connects")
    parser.add_argument("--nets", nargs="+", required=True, help="the nets that the change rewires")
    parser.add_argument("--margin", type=float, default=3.0, help="um around the change in the zoom")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = components(args.def_file)
    missing = sorted({cell[1] for cell in cells} - set(sizes))
    if missing:
        sys.exit(f"eco2_picture: FAIL, no size for {', '.join(missing[:5])}")
    used = set(read_names(args.used))
    placed = {cell[0] for cell in cells}
    if used - placed:
        sys.exit(f"eco2_picture: FAIL, no cell {', '.join(sorted(used - placed))} in {args.def_file}")

    # NETS
    units = 1000
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            break
    texts = net_texts(args.def_file, set(args.nets))
    segments, patches = [], []
    net_cells = set()
    for name in args.nets:
        found = wires(texts[name], units)
        if not found[0] and not found[1]:
            sys.exit(f"eco2_picture: FAIL, net {name} has no routed wire")
        segments += found[0]
        patches += found[1]
        net_cells |= {inst for inst, pin in net_pins(texts[name])}
    layers = {item[0] for item in segments + patches} - set(LAYERS)
    if layers:
        sys.exit(f"eco2_picture: FAIL, wires on {', '.join(sorted(layers))}, which the picture has no colour for")
    if used - net_cells:
        sys.exit(f"eco2_picture: FAIL, {', '.join(sorted(used - net_cells))} on none of the nets")

    shapes = segments + patches
    xs = [value for item in shapes for value in (item[1], item[3])]
    ys = [value for item in shapes for value in (item[2], item[4])]
    change = (min(xs), min(ys), max(xs), max(ys))
    area = (max(change[0] - args.margin, die[0]), max(change[1] - args.margin, die[1]),
            min(change[2] + args.margin, die[2]), min(change[3] + args.margin, die[3]))

    write_png(args.whole, draw(cells, sizes, die, 6.0, used, set(), segments, patches, 1, frame=area))
    write_png(args.zoom, draw(cells, sizes, area, 50.0, used, net_cells, segments, patches, 4))
    print(f"eco2_picture: {len(args.nets)} nets, {len(segments)} wire segments, {len(patches)} patches, "
          f"{len(net_cells)} cells on them; change within {change[0]:.1f} to "
          f"{change[2]:.1f} um by {change[1]:.1f} to {change[3]:.1f} um")


if __name__ == "__main__":
    main()
