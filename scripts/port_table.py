"""Port slack of the hand-off views beside the sign-off's, by mode, corner and port interface.

Reads the read-back logs that scripts/read_ports.tcl and scripts/read_model.tcl write ("ports:"
lines) and the sign-off's table of endpoint slacks (timing/MODE/CORNER/sta.tsv) in DIR. Fails
when a row is missing or unparsed, when the hand-off SDC and the layout's constraints, read in
the same two-corner session, differ anywhere, when DIR holds no sign-off report, or when a table
in it is missing. ``--signoff none`` leaves the sign-off column out on purpose, and says so.

    python3 scripts/port_table.py LOG... --signoff DIR|none [--out FILE]
"""

import argparse
import fnmatch
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
INTERFACES = {
    "west": (["s_axis_tdata[*]", "s_axis_tvalid", "s_axis_tlast"], ["s_axis_tready"]),
    "east": (["m_axis_tready"], ["m_axis_tdata[*]", "m_axis_tvalid", "m_axis_tlast"]),
    "test": (["rst_n", "scan_en", "scan_in[*]"], ["scan_out[*]"]),
}
SOURCES = ("handoff-both", "layout-both", "layout-alone", "model", "signoff")
LINE = re.compile(r"^ports: (\S+) (\S+) (\S+) (west|east|test) (in|out) setup (\S+) hold (\S+)$")
SAME = 0.05  # ps: the hand-off SDC must give the layout constraints' slack in the same session


def number(text):
    return None if text == "none" else float(text)


def matches(name, patterns):
    for pattern in patterns:
        if pattern.endswith("[*]"):
            if name.startswith(pattern[:-3] + "["):
                return True
        elif fnmatch.fnmatchcase(name, pattern):
            return True
    return False


def read_logs(paths, table, faults):
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if not line.startswith("ports: "):
                    continue
                if " reference " in line:
                    continue
                found = LINE.match(line.strip())
                if not found:
                    faults.append(f"{path}: unparsed line: {line.strip()}")
                    continue
                mode, corner, source, interface, direction, setup, hold = found.groups()
                if source not in SOURCES:
                    faults.append(f"{path}: unknown source {source}")
                    continue
                table[(mode, corner, interface, direction, source)] = (number(setup), number(hold))


def read_signoff(folder, table, faults):
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
            if not os.path.exists(path):
                faults.append(f"{path}: missing")
                continue
            worst = {}
            with open(path) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack":
                        continue
                    side, kind, slack, end, start = fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]
                    for interface, (inputs, outputs) in INTERFACES.items():
                        if kind in ("setup", "hold") and matches(start, inputs):
                            key = (interface, "in", side)
                        elif kind in ("output setup", "output hold") and matches(end, outputs):
                            key = (interface, "out", side)
                        else:
                            continue
                        worst[key] = min(worst.get(key, slack), slack)
            for interface in INTERFACES:
                for direction in ("in", "out"):
                    table[(mode, corner, interface, direction, "signoff")] = (
                        worst.get((interface, direction, "max")), worst.get((interface, direction, "min")))


def text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out")
    options = parser.parse_args()

    table, faults, lines = {}, [], []
    read_logs(options.logs, table, faults)
    if options.signoff == "none":
        lines.append("ports: sign-off column left out (--signoff none)")
    elif os.path.exists(os.path.join(options.signoff, "report.json")):
        read_signoff(options.signoff, table, faults)
        lines.append(f"ports: sign-off column from {options.signoff} (worst endpoint of its table whose path starts at "
                     "the interface's inputs, or the interface's output ports)")
    else:
        faults.append(f"no sign-off report in {options.signoff}")
    lines.append("ports: mode corner interface check | " + " | ".join(SOURCES) + " | model minus sign-off")

    for mode in MODES:
        for corner in CORNERS:
            for interface in INTERFACES:
                for direction in ("in", "out"):
                    for index, check in enumerate(("setup", "hold")):
                        values = {}
                        for source in SOURCES:
                            key = (mode, corner, interface, direction, source)
                            if key in table:
                                values[source] = table[key][index]
                            elif source != "signoff":
                                faults.append(f"no {source} figure for {mode} {corner} {interface} {direction}")
                        both = (values.get("handoff-both"), values.get("layout-both"))
                        if (both[0] is None) != (both[1] is None) or (
                                None not in both and abs(both[0] - both[1]) > SAME):
                            faults.append(f"{mode} {corner} {interface} {direction} {check}: the hand-off SDC gives "
                                          f"{text(both[0])} ps, the layout's constraints {text(both[1])} ps")
                        model, signoff = values.get("model"), values.get("signoff")
                        gap = text(model - signoff) if None not in (model, signoff) else "-"
                        lines.append(f"ports: {mode} {corner} {interface} {direction} {check} | "
                                     + " | ".join(text(values.get(source)) for source in SOURCES) + f" | {gap}")
    for fault in faults:
        lines.append(f"ports: FAIL {fault}")
    lines.append(f"ports: {'FAIL' if faults else 'pass'}: {len(faults)} faults")
    output = "\n".join(lines) + "\n"
    sys.stdout.write(output)
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(output)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
