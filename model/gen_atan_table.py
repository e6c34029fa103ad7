#!/usr/bin/env python3
"""Writes the arctangent table of rtl/angle_unit.sv between its generated-table markers.

ATAN[i] = round(2^24 * atan(i / 64) / (2 pi)) for i = 0 to 64, rounded half away from zero,
and the slope DELTA[i] = ATAN[i + 1] - ATAN[i] (0 for i = 64).
With --check the file is left alone and the exit status is 1 if its table is stale.
"""

import math
import sys
from pathlib import Path

BEGIN = "// BEGIN GENERATED ATAN TABLE"
END = "// END GENERATED ATAN TABLE"
ENTRIES = 65


def atan_table():
    values = []
    for i in range(ENTRIES):
        exact = 2**24 * math.atan(i / 64) / (2 * math.pi)
        # Every entry lies well away from a half, so double precision decides the rounding.
        if abs(exact - math.floor(exact) - 0.5) < 1e-6:
            raise SystemExit(f"entry {i} is too close to a half to round safely")
        values.append(math.floor(exact + 0.5))
    return values


def table_text(indent="      "):
    values = atan_table()
    lines = []
    for i, value in enumerate(values):
        delta = values[i + 1] - value if i + 1 < ENTRIES else 0
        lines.append(f"{indent}7'd{i}:{' ' * (3 - len(str(i)))}table_entry = {{22'd{value}, 16'd{delta}}};")
    return lines


def main():
    check = "--check" in sys.argv[1:]
    paths = [arg for arg in sys.argv[1:] if arg != "--check"]
    path = Path(paths[0]) if paths else Path(__file__).resolve().parent.parent / "rtl" / "angle_unit.sv"
    lines = path.read_text().splitlines()
    try:
        first = next(n for n, line in enumerate(lines) if line.strip().startswith(BEGIN))
        last = next(n for n, line in enumerate(lines) if line.strip().startswith(END))
    except StopIteration:
        raise SystemExit(f"{path}: generated-table markers not found")
    updated = lines[:first + 1] + table_text() + lines[last:]
    if check:
        if updated != lines:
            print(f"{path}: ATAN table differs from model/gen_atan_table.py")
            return 1
        return 0
    path.write_text("\n".join(updated) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
