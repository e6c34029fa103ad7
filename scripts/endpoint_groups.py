#!/usr/bin/env python3
"""Group the failing endpoints of scripts/endpoint_paths.tcl by unit and by cause.

Unit: the endpoint's instance path, cut to the unit of doc/plan.rst (a stage pair, a
correlator, a delay line). Cause, the first that applies:

- port: the path starts or ends at a port;
- macro: it starts or ends at a macro pin;
- wire: its wires take a quarter of its delay or more, or its ends lie 100 um apart or more
  (across the strip);
- multiplier: it ends in a partial-product register of a multiplier (the RTL splits every
  product into ``*_low`` and ``*_high`` halves; ``slope`` in the angle unit and ``part`` in the
  peak search are products too);
- logic depth: the rest (adders, compares and selects in series).

Prints one table a corner with the count, the count beyond DEEP_PS (those that would fail at a
period DEEP_PS longer too) and the worst slack of each group, then the worst paths. Exits 1
on a row it cannot read or on an empty or missing file.
"""
import argparse
import collections
import re
import sys

DEEP_PS = 33.0
WIRE_SHARE = 0.25
ACROSS_UM = 100.0
PRODUCT = re.compile(r"(_low|_high)\[\d+\]|\bslope\[|\bpart\[")
UNIT_RULES = [
    (re.compile(r"^u_fft\.u_pair(\d+)\.(g_twiddle\.)?u_(twiddle|multiply)"), lambda m: f"fft pair {m.group(1)} twiddle multiply"),
    (re.compile(r"^u_fft\.u_pair(\d+)\.u_delay(\d+)"), lambda m: f"fft pair {m.group(1)} delay {m.group(2)}"),
    (re.compile(r"^u_fft\.u_pair(\d+)"), lambda m: f"fft pair {m.group(1)} butterflies"),
    (re.compile(r"^u_stage_one\.g_correlator\[(\d+)\]"), lambda m: f"diff_correlator {m.group(1)}"),
    (re.compile(r"^u_stage_one\.u_(\w+)"), lambda m: m.group(1)),
    (re.compile(r"^u_(\w+)"), lambda m: m.group(1)),
]


def unit_of(pin):
    name = pin.split("/")[0]
    for pattern, label in UNIT_RULES:
        match = pattern.match(name)
        if match:
            return label(match)
    return "top"


def cause_of(row):
    if "port" in (row["start_kind"], row["end_kind"]):
        return "port"
    if "macro" in (row["start_kind"], row["end_kind"]):
        return "macro"
    delay = row["cell_ps"] + row["wire_ps"]
    if (delay > 0 and row["wire_ps"] >= WIRE_SHARE * delay) or max(row["dx_um"], row["dy_um"]) >= ACROSS_UM:
        return "wire"
    if PRODUCT.search(row["end"]):
        return "multiplier"
    return "logic depth"


def read(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:10] != ["slack", "start", "start_kind", "end", "end_kind", "cells", "cell_ps", "wire_ps", "dx_um", "dy_um"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            for key in ("slack", "cell_ps", "wire_ps", "dx_um", "dy_um"):
                row[key] = float(row[key])
            row["cells"] = int(row["cells"])
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="TSV files of scripts/endpoint_paths.tcl, one a corner")
    parser.add_argument("--worst", type=int, default=12, help="worst paths listed for each corner")
    args = parser.parse_args()
    for path in args.tables:
        try:
            rows = read(path)
        except (OSError, ValueError) as error:
            print(f"endpoint_groups: FAIL {error}")
            return 1
        print(f"== {path}: {len(rows)} failing endpoints, {sum(r['slack'] < -DEEP_PS for r in rows)} beyond -{DEEP_PS:g} ps")
        if not rows:
            continue
        groups = collections.defaultdict(list)
        for row in rows:
            groups[(unit_of(row["end"]), cause_of(row))].append(row)
        print(f"{'unit':36} {'cause':12} {'count':>6} {'< -33':>6} {'worst ps':>9} {'cells':>6}")
        for (unit, cause), members in sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1])):
            worst = min(members, key=lambda r: r["slack"])
            print(f"{unit:36} {cause:12} {len(members):6d} {sum(r['slack'] < -DEEP_PS for r in members):6d} "
                  f"{worst['slack']:9.1f} {worst['cells']:6d}")
        by_cause = collections.Counter(cause_of(r) for r in rows)
        print("by cause: " + ", ".join(f"{cause} {count}" for cause, count in by_cause.most_common()))
        print(f"worst {args.worst}:")
        for row in sorted(rows, key=lambda r: r["slack"])[: args.worst]:
            print(f"  {row['slack']:7.1f} {row['start']} -> {row['end']} ({row['cells']} cells, "
                  f"{row['cell_ps']:.0f} ps in cells, {row['wire_ps']:.0f} in wires, {row['dx_um']:.0f} um apart)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
