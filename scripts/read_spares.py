import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="the spare table read back against the hand-off netlist and abstract")
parser.add_argument("table")
parser.add_argument("netlist")
parser.add_argument("lef")
args = parser.parse_args()


def fail(message):
    print(f"views: spare table FAIL, {message}")
    sys.exit(1)


# TABLE
rows = []
for number, line in enumerate(open(args.table), 1):
    if line.startswith("#") or not line.strip():
        continue
    words = line.split()
    if len(words) != 6 or not words[0].isdigit():
        fail(f"line {number} of {args.table} cannot be read: {line.strip()}")
    island, instance, cell, x, y, orientation = words
    rows.append((int(island), instance, cell, float(x), float(y), orientation))
if not rows:
    fail(f"{args.table} lists no spares")

# NETLIST
text = open(args.netlist).read()
cells = dict((name, cell) for cell, name in re.findall(r"^\s*(\S+)\s+(spare_\S+)\s*\(", text, re.M))
listed = {row[1]: row for row in rows}
for name in sorted(set(cells) - set(listed)):
    fail(f"{name} is in {args.netlist} but not in the table")
for name, row in listed.items():
    if cells.get(name) != row[2]:
        fail(f"{name} is {row[2]} in the table and {cells.get(name, 'missing')} in {args.netlist}")

# ABSTRACT
# Every spare lies inside the macro's outline.
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(args.lef).read(), re.M)
if not size:
    fail(f"no SIZE in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))
for row in rows:
    if not (0 <= row[3] <= width and 0 <= row[4] <= height):
        fail(f"{row[1]} at ({row[3]}, {row[4]}) lies outside the {width} x {height} um outline")

islands = collections.Counter(row[0] for row in rows)
kinds = collections.Counter(re.sub(r"^spare_\d+_|_\d+$", "", row[1]) for row in rows)
print(f"views: spare table {len(rows)} cells in {len(islands)} islands "
      f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
      f"each in {args.netlist} with its cell and inside the outline: ok")
