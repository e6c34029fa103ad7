#!/usr/bin/env python3
import argparse
import re
import shutil
import sys

SITE_UM = 0.054
STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL|SRAM)")
SKIPPED = ("FILLER", "DECAP", "TAPCELL")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
CORNER = re.compile(r"\( (-?\d+) (-?\d+) \)")


def band(y, bottom, rows, units):
    steps = [upper - lower for lower, upper in zip(rows, rows[1:])]
    if bottom is None or not steps:
        sys.exit("base_bad: the DEF has no die area or fewer than two rows before its components, so no band")
    pitch = min(steps)
    index = (y - bottom) // pitch
    low = bottom + index * pitch
    return f"band {index} (y {low / units:.3f} to {(low + pitch) / units:.3f} um)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("cell", nargs="?", help="component to move; by default the first standard cell that is not "
                                                "fill or tap")
    args = parser.parse_args()

    units = None
    bottom = None
    rows = set()
    moved = None
    inside = False
    current = None
    with open(args.source) as source, open(args.copy, "w") as copy:
        for line in source:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                corners = CORNER.findall(line)
                if len(corners) < 2:
                    sys.exit(f"base_bad: cannot read the die area of {args.source} from '{line.strip()}'")
                bottom = min(int(y) for _, y in corners)
            elif words[:1] == ["ROW"]:
                rows.add(int(words[4]))
            elif words[:1] == ["COMPONENTS"]:
                if units is None:
                    sys.exit(f"base_bad: {args.source} has no UNITS statement before its COMPONENTS")
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                copy.write(line)
                break
            elif inside and words[:1] == ["-"] and len(words) > 2:
                chosen = words[1] == args.cell if args.cell else \
                    STANDARD_CELL.fullmatch(words[2]) and not words[2].startswith(SKIPPED)
                current = words if chosen and not moved else None
            if current and not moved:
                found = PLACEMENT.search(line)
                if found:
                    x = int(found.group(2))
                    shifted = x + round(SITE_UM * units)
                    line = line[:found.start(2)] + str(shifted) + line[found.end(2):]
                    moved = (current[1], current[2], x, shifted, found.group(3))
            copy.write(line)
        else:
            sys.exit(f"base_bad: {args.source} has no END COMPONENTS")
        shutil.copyfileobj(source, copy)

    if not moved:
        sys.exit(f"base_bad: {args.source} has no placed component {args.cell or 'of a standard logic cell'}")
    name, cell, x, shifted, y = moved
    region = band(int(y), bottom, sorted(rows), units)
    print(f"base_bad: moved {name} ({cell}) from ( {x} {y} ) to ( {shifted} {y} ) in {args.copy}, "
          f"in {region}", file=sys.stderr)
    print(region)


if __name__ == "__main__":
    main()
