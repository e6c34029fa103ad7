#!/usr/bin/env python3
import argparse
import json
import re
import sys

import netlist

CLOCKED = re.compile(r"^u_peak\.(peak|peak_bin)\[\d+\]")


def enable_gates(design):
    """Clock gates whose output clocks u_peak.peak or u_peak.peak_bin."""
    gates = set()
    drivers = {}
    for name, pins in design.pins.items():
        for pin, bit in pins.items():
            if pin in ("GCLK", "Y"):
                drivers[design.net_of(bit)] = name
    for name, pins in design.pins.items():
        if not CLOCKED.match(name) or "CLK" not in pins:
            continue
        source = drivers.get(design.net_of(pins["CLK"]))
        while source and not design.instances[source].startswith("ICG"):
            source = drivers.get(design.net_of(design.pins[source].get("A", "")))
        if not source:
            sys.exit(f"eco1_seen: FAIL, no clock gate found for {name}")
        gates.add(source)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the register-by-register job")
    parser.add_argument("netlist", help="release 1.1.0's synthesized netlist")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit(f"eco1_seen: FAIL, {args.report} cannot be read: {error}")
    verdict = report.get("verdict")
    points = [entry["golden"] for entry in report.get("comparison", {}).get("differences", [])]
    if verdict != "NOT-EQUIVALENT" or not points:
        sys.exit(f"eco1_seen: FAIL, the job ended {verdict} with {len(points)} differing points, "
                 "where the peak search's enable or bin register must differ")
    gates = enable_gates(netlist.load(args.netlist))
    expected = [point for point in points
                if point.split(":")[0] in gates or CLOCKED.match(point) and "peak_bin" in point]
    others = [point for point in points if point not in expected]
    if others:
        sys.exit(f"eco1_seen: FAIL, {len(others)} differing points outside the peak search's enable and bin "
                 f"register: {', '.join(others[:5])}")
    print(f"eco1_seen: pass, NOT EQUIVALENT at {len(points)} points, all at the clock gates of peak and "
          f"peak_bin ({len(gates)} gates): {', '.join(points)}")


if __name__ == "__main__":
    main()
