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
# A table of a layout with a metal change has a seventh column, used, with yes, no or - (tie cell).
COLUMNS = ["island", "instance", "cell", "x_um", "y_um", "orient"]
columns = None
rows = []
flags = {}
for number, line in enumerate(open(args.table), 1):
    if line.startswith("#"):
        if line[1:].split()[:1] == ["island"]:
            columns = line[1:].split()
            if columns not in (COLUMNS, COLUMNS + ["used"]):
                fail(f"line {number} of {args.table} names the columns {' '.join(columns)}")
        continue
    if not line.strip():
        continue
    words = line.split()
    if columns is None:
        fail(f"{args.table} has no column header before line {number}")
    if len(words) != len(columns) or not words[0].isdigit():
        fail(f"line {number} of {args.table} cannot be read: {line.strip()}")
    island, instance, cell, x, y, orientation = words[:6]
    rows.append((int(island), instance, cell, float(x), float(y), orientation))
    tie = re.fullmatch(r"spare_\d+_tie(hi|lo)_\d+", instance) is not None
    flag = words[6] if len(words) == 7 else "-" if tie else "no"
    if flag not in (("-",) if tie else ("yes", "no")):
        fail(f"line {number} of {args.table} marks {instance} used {flag}")
    flags[instance] = flag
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

# A spare is used when a flip-flop's D, or any pin of a gate, is on a net that no tie cell drives.
connections = {name: dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins))
               for name, pins in re.findall(r"^\s*\S+\s+(spare_\S+)\s*\((.*?)\);", text, re.M | re.S)}
ties = {net for name, pins in connections.items() if flags.get(name) == "-" for net in pins.values()}
for name in sorted(listed, key=lambda name: (listed[name][0], name)):
    if flags[name] == "-":
        continue
    pins = connections.get(name, {})
    pins = {"D": pins.get("D", "")} if "SI" in pins else pins
    logic = sorted((pin, net) for pin, net in pins.items() if net and net not in ties)
    if flags[name] == "yes" and not logic:
        fail(f"{name} is marked used in the table and is tied in {args.netlist}")
    if flags[name] == "no" and logic:
        column = "marked unused in the table" if columns[-1] == "used" else "in a table without the used column"
        fail(f"{name} is {column} and has pin {logic[0][0]} on {logic[0][1]} in {args.netlist}")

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
used = sorted(name for name, flag in flags.items() if flag == "yes")
marked = f", {len(used)} marked used and connected there" if columns[-1] == "used" else ""
print(f"views: spare table {len(rows)} cells in {len(islands)} islands "
      f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
      f"each in {args.netlist} with its cell{marked} and inside the outline: ok")
