#!/usr/bin/env python3
import argparse
import json
import re
import sys

# The registers that the bad-field term reaches in one cycle: field_bad itself, the configuration
# that a refused packet leaves as it was, and the echo's status.
CONE = re.compile(r"^u_stream_in\.(field_bad|cfg\[\d+\]|echo_data\[\d+\])")
REQUIRED = "u_stream_in.field_bad"


def read(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"eco2_seen: FAIL, {path} cannot be read: {error}")


def outside(points, what):
    others = [point for point in points if not CONE.match(point)]
    if others:
        sys.exit(f"eco2_seen: FAIL, {len(others)} {what} outside the bad-field cone: {', '.join(others[:5])}")
    if not any(point.startswith(REQUIRED) for point in points):
        sys.exit(f"eco2_seen: FAIL, {REQUIRED} is not among the {len(points)} {what}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the register-by-register job")
    parser.add_argument("--points", help="report.json of the same job's sweep of every compare point")
    args = parser.parse_args()

    # The proof's verdict and the differences it shows, which it may cut short.
    report = read(args.report)
    verdict = report.get("verdict")
    points = [entry["golden"] for entry in report.get("comparison", {}).get("differences", [])]
    if verdict != "NOT-EQUIVALENT" or not points:
        sys.exit(f"eco2_seen: FAIL, the job ended {verdict} with {len(points)} differing points, "
                 "where the bad-field cone must differ")
    outside(points, "differing points")

    # The sweep decides every compare point, so the others are shown equal.
    if not args.points:
        sys.exit("eco2_seen: FAIL, no sweep of the compare points, so the registers outside the cone are not shown equal")
    sweep = read(args.points)
    left = [reason for reason in sweep.get("reasons", []) if reason.get("code") == "points-left"]
    counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", left[0].get("detail", "")) if left else None
    if not counts:
        sys.exit(f"eco2_seen: FAIL, {args.points} gives no count of the points left")
    differ, undecided = int(counts.group(1)), int(counts.group(2))
    objects = left[0].get("objects", [])
    failing = [entry.split(" ", 1)[1] for entry in objects if entry.startswith("differs ")]
    compared = sweep.get("designs", [{}])[0].get("compare_points", {}).get("collected")
    if undecided or not differ or len(failing) != differ or len(objects) != differ or not compared:
        sys.exit(f"eco2_seen: FAIL, the sweep left {undecided} points undecided and listed {len(failing)} of its "
                 f"{differ} differing points")
    outside(failing, "points of the sweep")
    print(f"eco2_seen: pass, NOT EQUIVALENT, and the sweep of {compared} compare points finds {len(failing)} "
          f"differing, all in the bad-field cone, and none undecided: {', '.join(sorted(failing))}")


if __name__ == "__main__":
    main()
