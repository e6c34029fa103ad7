#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy as np

CELL = (150, 150, 160)
FILL = (215, 215, 220)
MACRO = (150, 200, 120)
SPARE = (220, 30, 30)
FRAME = (20, 20, 20)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def components(path):
    units = 1000
    die = None
    cells = []
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+)(.*?)\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    entry = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            entry += line
            if line.rstrip().endswith(";"):
                match = pattern.match(entry.replace("\n", " "))
                if match:
                    cells.append((match.group(1), match.group(2), int(match.group(4)) / units,
                                  int(match.group(5)) / units, match.group(6)))
                entry = ""
    if die is None or not cells:
        sys.exit(f"spare_picture: FAIL, {path} has no die area or no placed component")
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def draw(cells, sizes, area, scale, marker, outlines):
    x0, y0, x1, y1 = area
    width = int(round((x1 - x0) * scale))
    height = int(round((y1 - y0) * scale))
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def box(x, y, w, h, colour, grow=0, border=False):
        left = int((x - x0) * scale) - grow
        right = int((x + w - x0) * scale) + grow
        top = height - int((y + h - y0) * scale) - grow
        bottom = height - int((y - y0) * scale) + grow
        left, right = max(left, 0), min(max(right, left + 1), width)
        top, bottom = max(top, 0), min(max(bottom, top + 1), height)
        if left >= width or top >= height or right <= 0 or bottom <= 0:
            return
        image[top:bottom, left:right] = colour
        if border and right - left > 2 and bottom - top > 2:
            image[top, left:right] = FRAME
            image[bottom - 1, left:right] = FRAME
            image[top:bottom, left] = FRAME
            image[top:bottom, right - 1] = FRAME

    for layer in ("macro", "cell", "spare"):
        for name, master, x, y, orient in cells:
            w, h = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            is_spare = name.startswith("spare_")
            is_macro = h > 1.0
            if layer == "macro" and is_macro:
                box(x, y, w, h, MACRO, border=True)
            elif layer == "cell" and not is_macro and not is_spare:
                box(x, y, w, h, FILL if master.startswith(("FILLER", "TAPCELL")) else CELL, border=outlines)
            elif layer == "spare" and is_spare:
                box(x, y, w, h, SPARE, grow=marker, border=outlines)
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("whole")
    parser.add_argument("zoom")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--island", type=int, default=12, help="the island that the zoom shows")
    parser.add_argument("--margin", type=float, default=6.0, help="um around the island in the zoom")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = components(args.def_file)
    spares = [cell for cell in cells if cell[0].startswith("spare_")]
    island = [cell for cell in spares if cell[0].startswith(f"spare_{args.island}_")]
    if not island:
        sys.exit(f"spare_picture: FAIL, no island {args.island} in {args.def_file}")
    missing = sorted({cell[1] for cell in cells} - set(sizes))
    if missing:
        sys.exit(f"spare_picture: FAIL, no size for {', '.join(missing[:5])}")

    write_png(args.whole, draw(cells, sizes, die, 6.0, 3, False))
    xs = [cell[2] for cell in island] + [cell[2] + sizes[cell[1]][0] for cell in island]
    ys = [cell[3] for cell in island] + [cell[3] + sizes[cell[1]][1] for cell in island]
    area = (min(xs) - args.margin, min(ys) - args.margin, max(xs) + args.margin, max(ys) + args.margin)
    write_png(args.zoom, draw(cells, sizes, area, 60.0, 0, True))
    print(f"spare_picture: {len(spares)} spare cells of {len(cells)} components; island {args.island} within "
          f"{min(xs):.1f} to {max(xs):.1f} um by {min(ys):.1f} to {max(ys):.1f} um")


if __name__ == "__main__":
    main()
