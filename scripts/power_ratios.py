#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

IDLE_LIMIT = 0.15             # idle over full-rate standard-cell power
QUARTER_LIMIT = 0.40          # quarter-rate over full-rate standard-cell power
MIN_ANNOTATED = 0.999         # pins with an activity from the simulation
PERIOD_TOLERANCE = 0.01


def read_run(folder, name, activity):
    report = json.loads((folder / f"{name}.json").read_text())
    annotation = (folder / f"{name}.annotation.txt").read_text()
    counts = dict(re.findall(r"^\s*(\w+)\s+(\d+)\s*$", annotation, re.M))
    if "unannotated" not in counts:
        raise ValueError(f"{folder / name}.annotation.txt has no count of unannotated pins")
    annotated = sum(int(value) for key, value in counts.items() if key != "unannotated")
    summary = json.loads(pathlib.Path(activity + ".json").read_text())
    return {
        "total": report["Total"]["total"],
        "macro": report["Macro"]["total"],
        "clock": report["Clock"]["total"],
        "leakage": report["Total"]["leakage"] - report["Macro"]["leakage"],
        "annotated": annotated,
        "unannotated": int(counts["unannotated"]),
        "activity": summary,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir", type=pathlib.Path, help="NAME.json and NAME.annotation.txt for each run")
    parser.add_argument("period", help="the clock period that the runs must use (ps), as the configuration gives it")
    parser.add_argument("runs", nargs=3, metavar="NAME=SAIF", help="full, idle and quarter, in that order")
    args = parser.parse_args()

    failures = []
    try:
        period = float(args.period)
        if period <= 0:
            raise ValueError(f"period {args.period} ps")
        runs = {}
        for run in args.runs:
            name, activity = run.split("=", 1)
            runs[name] = read_run(args.report_dir, name, activity)
        parasitics = (args.report_dir / "parasitics.txt").read_text().strip()
    except (OSError, ValueError, KeyError) as error:
        print(f"power: FAIL, cannot read the power runs: {error}")
        sys.exit(1)
    full, idle, quarter = (runs[run.split("=", 1)[0]] for run in args.runs)
    names = [run.split("=", 1)[0] for run in args.runs]

    # RUNS
    print(f"power: slow corner, parasitics {parasitics}")
    print(f"{'run':10} {'cycles':>7} {'window us':>10} {'cells mW':>9} {'leakage':>8} {'clock':>8} {'macros':>8} {'period ps':>10} "
          f"{'annotated':>10} {'flops clocked':>14} {'edges':>6} {'gates open':>11}")
    for name in names:
        run = runs[name]
        activity = run["activity"]
        cells = run["total"] - run["macro"]
        scale = {"1 ps": 1.0, "1 ns": 1000.0, "10 ps": 10.0, "100 ps": 100.0}.get(activity["timescale"])
        if scale is None or activity["clock_toggles"] == 0:
            failures.append(f"{name}: no clock activity or an unknown time unit {activity['timescale']}")
            run_period = 0.0
        else:
            run_period = 2.0 * activity["duration"] * scale / activity["clock_toggles"]
        if abs(run_period - period) > PERIOD_TOLERANCE * period:
            failures.append(f"{name}: clock period {run_period:.1f} ps in the simulation, {period:g} ps in the configuration")
        pins = run["annotated"] + run["unannotated"]
        share = run["annotated"] / pins if pins else 0.0
        if share < MIN_ANNOTATED or activity["pins_missing"]:
            failures.append(f"{name}: {run['unannotated']} of {pins} pins without activity, "
                            f"{activity['pins_missing']} netlist pins on nets the simulation did not record")
        window_us = activity["duration"] * (scale or 0.0) / 1e6
        print(f"{name:10} {activity['clock_toggles'] // 2:7d} {window_us:10.3f} {1000 * cells:9.3f} {1000 * run['leakage']:8.3f} {1000 * run['clock']:8.3f} "
              f"{1000 * run['macro']:8.3f} {run_period:10.1f} {100 * share:9.2f}% "
              f"{activity['flops_clocked']:6d}/{activity['flops']:<7d} {100 * activity['flop_clock_activity']:5.1f}% "
              f"{activity['gates_passing']:5d}/{activity['gates']:<5d}")

    # RATIOS
    full_cells = full["total"] - full["macro"]
    if full_cells <= 0.0:
        print("power: FAIL, no standard-cell power in the full-rate run")
        sys.exit(1)
    idle_ratio = (idle["total"] - idle["macro"]) / full_cells
    quarter_ratio = (quarter["total"] - quarter["macro"]) / full_cells
    if idle_ratio > IDLE_LIMIT:
        failures.append(f"idle is {100 * idle_ratio:.1f}% of full rate, above {100 * IDLE_LIMIT:.0f}%")
    if quarter_ratio > QUARTER_LIMIT:
        failures.append(f"quarter rate is {100 * quarter_ratio:.1f}% of full rate, above {100 * QUARTER_LIMIT:.0f}%")
    if idle["activity"]["flop_clock_activity"] >= full["activity"]["flop_clock_activity"]:
        failures.append(f"the {names[1]} run clocks its flip-flops as often as the {names[0]} run")

    for failure in failures:
        print(f"power: {failure}")
    verdict = "FAIL" if failures else "pass"
    print(f"power: {verdict}, standard-cell power idle/full {100 * idle_ratio:.1f}% (limit {100 * IDLE_LIMIT:.0f}%), "
          f"quarter/full {100 * quarter_ratio:.1f}% (limit {100 * QUARTER_LIMIT:.0f}%), "
          f"full {1000 * full_cells:.3f} mW of cells and {1000 * full['macro']:.3f} mW of macros")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
