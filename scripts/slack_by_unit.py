import argparse
import collections
import sys

parser = argparse.ArgumentParser(description="worst setup slack by unit in two sign-off timing tables")
parser.add_argument("before", help="sta.tsv of the earlier layout")
parser.add_argument("after", help="sta.tsv of the later layout")
parser.add_argument("--check", default="setup")
parser.add_argument("--worst", type=int, default=10, help="endpoints listed from each table")
args = parser.parse_args()


def unit_of(pin):
    name = pin.rsplit("/", 1)[0]
    return name.split(".", 1)[0] if "." in name else "top"


def read(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[2] != args.check:
            continue
        if len(fields) != 7:
            sys.exit(f"slack_by_unit: cannot read {path}: {line.strip()}")
        slacks[fields[5]] = (float(fields[4]) * 1000, fields[6])
    if not slacks:
        sys.exit(f"slack_by_unit: {path} has no {args.check} slack")
    return slacks


before = read(args.before)
after = read(args.after)
units = collections.defaultdict(lambda: [None, None, 0])
for index, table in enumerate((before, after)):
    for endpoint, (slack, _) in table.items():
        entry = units[unit_of(endpoint)]
        entry[index] = slack if entry[index] is None else min(entry[index], slack)
        if index == 1:
            entry[2] += slack < 50

print(f"{'unit':<20} {'before':>9} {'after':>9} {'change':>8} {'under 50 ps':>12}")
for unit, (first, second, tight) in sorted(units.items(), key=lambda item: item[1][1] if item[1][1] is not None else 1e9):
    text = lambda value: "-" if value is None else f"{value:+.1f}"
    change = "-" if first is None or second is None else f"{second - first:+.1f}"
    print(f"{unit:<20} {text(first):>9} {text(second):>9} {change:>8} {tight:>12}")

for label, table in (("before", before), ("after", after)):
    print(f"worst {args.worst} {args.check} endpoints {label}:")
    for endpoint, (slack, start) in sorted(table.items(), key=lambda item: item[1][0])[:args.worst]:
        print(f"  {slack:+7.1f} ps  {endpoint}  from {start}")
