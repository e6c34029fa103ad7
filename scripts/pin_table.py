import argparse
import re
import sys

parser = argparse.ArgumentParser(description="the signal pins of a DEF as a table for flow/floorplan.tcl")
parser.add_argument("def_file")
parser.add_argument("--source", required=True, help="what the DEF is, for the table's header")
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
if not units or not pins:
    sys.exit(f"pin_table: {args.def_file} has no UNITS or PINS section")
dbu = int(units.group(1))

rows = []
for entry in re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]:
    name = entry.split()[0]
    if "+ SPECIAL" in entry:
        continue
    if "+ USE SIGNAL" not in entry and "+ USE CLOCK" not in entry:
        sys.exit(f"pin_table: pin {name} is neither a supply nor a signal")
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if len(shapes) != 1 or not place or place.group(3) != "N":
        sys.exit(f"pin_table: pin {name} is not one shape placed upright")
    layer, x0, y0, x1, y1 = shapes[0]
    x, y = int(place.group(1)), int(place.group(2))
    centre_x = x + (int(x0) + int(x1)) / 2
    centre_y = y + (int(y0) + int(y1)) / 2
    rows.append((name.replace("\\", ""), layer, centre_x / dbu, centre_y / dbu,
                 (int(x1) - int(x0)) / dbu, (int(y1) - int(y0)) / dbu))

expected = int(pins.group(1))
print(f"# Written by scripts/pin_table.py from {args.source}:")
print(f"# every signal pin's layer, centre and size in um, {len(rows)} of the DEF's {expected} pins")
print("# (the others are the supplies).")
print("set pin_table {")
for row in rows:
    print("  {%s} %s %.3f %.3f %.3f %.3f" % row)
print("}")
