#!/usr/bin/env python3
"""Writes the sine tables of rtl/nco.sv between its generated-table markers.

SIN[k] = round(32767 sin(pi k / 512)) for k = 0 to 256, rounded half away from zero,
and the slope SLOPE[k] = SIN[k + 1] - SIN[k] for k = 0 to 255.
With --check the file is left alone and the exit status is 1 if its tables are stale.
"""

import math
import sys
from pathlib import Path

BEGIN = "// BEGIN GENERATED SINE TABLE"
END = "// END GENERATED SINE TABLE"
INDENT = "  "


def sin_table():
    values = []
    for k in range(257):
        exact = 32767 * math.sin(math.pi * k / 512)
        # Every entry lies well away from a half, so double precision decides the rounding.
        if abs(exact - math.floor(exact) - 0.5) < 1e-6:
            raise SystemExit(f"entry {k} is too close to a half to round safely")
        values.append(math.floor(exact + 0.5))
    return values


def array_lines(declaration, width, values, per_line):
    lines = [f"{INDENT}{declaration} = '{{"]
    for start in range(0, len(values), per_line):
        chunk = ", ".join(f"{width}'d{value}" for value in values[start:start + per_line])
        comma = "," if start + per_line < len(values) else ""
        lines.append(f"{INDENT}  {chunk}{comma}")
    lines.append(f"{INDENT}}};")
    return lines


def table_text():
    values = sin_table()
    slopes = [values[k + 1] - values[k] for k in range(256)]
    if min(slopes) < 0 or max(slopes) > 255:
        raise SystemExit("slopes do not fit 8 unsigned bits")
    return (array_lines("localparam logic [14:0] SIN_TABLE [257]", 15, values, 10)
            + [""]
            + array_lines("localparam logic [7:0] SLOPE_TABLE [256]", 8, slopes, 16))


def main():
    check = "--check" in sys.argv[1:]
    paths = [arg for arg in sys.argv[1:] if arg != "--check"]
    path = Path(paths[0]) if paths else Path(__file__).resolve().parent.parent / "rtl" / "nco.sv"
    lines = path.read_text().splitlines()
    try:
        first = next(n for n, line in enumerate(lines) if line.strip().startswith(BEGIN))
        last = next(n for n, line in enumerate(lines) if line.strip().startswith(END))
    except StopIteration:
        raise SystemExit(f"{path}: generated-table markers not found")
    updated = lines[:first + 1] + table_text() + lines[last:]
    if check:
        if updated != lines:
            print(f"{path}: sine tables differ from model/gen_sin_table.py")
            return 1
        return 0
    path.write_text("\n".join(updated) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
