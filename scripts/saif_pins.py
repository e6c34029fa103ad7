#!/usr/bin/env python3
import argparse
import json
import re
import sys

import netlist

ATOM = re.compile(r'\s*(?:(\()|(\))|("[^"]*")|((?:\\.|[^\s()\\])+))', re.S)


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


# The timer's SAIF reader takes other characters as they are, and would not find a name with \$ or \. in it.
def escape(text):
    if re.search(r"[\s()\\/\"]", text):
        raise ValueError(f"the name {text!r} cannot be written to SAIF")
    return re.sub(r"([\[\]])", r"\\\1", text)


def parse(path):
    """The SAIF file as nested lists."""
    text = open(path).read()
    stack = [[]]
    position = 0
    while True:
        match = ATOM.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"{path}: cannot read {text[position:position + 40]!r}")
            break
        position = match.end()
        if match.group(1):
            stack.append([])
        elif match.group(2):
            if len(stack) < 2:
                raise ValueError(f"{path}: unbalanced parenthesis")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(match.group(3) or unescape(match.group(4)))
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError(f"{path}: unbalanced parentheses")
    return stack[0][0]


def nets_of(instance):
    nets = {}
    for entry in instance:
        if isinstance(entry, list) and entry and entry[0] == "NET":
            for net in entry[1:]:
                values = {item[0]: int(item[1]) for item in net[1:]}
                nets[net[0]] = values
    return nets


def children(instance):
    return {entry[1]: entry for entry in instance if isinstance(entry, list) and entry[:1] == ["INSTANCE"]}


def write_pins(args, design, header, nets, duration):
    """The pin-level SAIF: every cell pin takes the activity of its net."""
    constant = {"1'b0": {"T0": duration, "T1": 0, "TX": 0, "TC": 0},
                "1'b1": {"T0": 0, "T1": duration, "TX": 0, "TC": 0}}
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             '(PROGRAM_NAME "saif_pins.py")', "(DIVIDER / )",
             "(TIMESCALE " + " ".join(header["TIMESCALE"]) + ")", f"(DURATION {duration})"]
    for name in args.scope.split("/"):
        lines.append(f"(INSTANCE {escape(name)}")

    def entry(name, values):
        return f"({escape(name)} (T0 {values['T0']}) (T1 {values['T1']}) (TX {values.get('TX', 0)}) (TC {values['TC']}))"

    lines.append("(NET")
    for port in sorted(design.ports):
        if port in nets:
            lines.append(entry(port, nets[port]))
    lines.append(")")

    pins = 0
    missing = {}
    for name in sorted(design.instances):
        known = []
        for pin, bit in sorted(design.pins[name].items()):
            net = design.net_of(bit)
            values = constant.get(net) or nets.get(net) or nets.get(bit)
            if values is None:
                missing.setdefault(net, []).append(f"{name}/{pin}")
                continue
            known.append(entry(pin, values))
        pins += len(known)
        if known:
            lines.append(f"(INSTANCE {escape(name)}")
            lines.append("(NET")
            lines.extend(known)
            lines.append(")")
            lines.append(")")
    lines.extend([")"] * (len(args.scope.split("/")) + 1))
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return pins, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("saif", help="activity of the netlist's nets, as the simulator writes it")
    parser.add_argument("scope", help="instance path of the design in the SAIF, such as prach_tb/dut")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        tree = parse(args.saif)
    except (OSError, ValueError) as error:
        sys.exit(f"saif_pins: {error}")
    header = {entry[0]: entry[1:] for entry in tree[1:] if isinstance(entry, list) and entry[0] != "INSTANCE"}
    if "DURATION" not in header or "TIMESCALE" not in header:
        sys.exit(f"saif_pins: {args.saif} has no DURATION or TIMESCALE")
    duration = int(header["DURATION"][0])

    scope = tree
    for name in args.scope.split("/"):
        found = children(scope).get(name)
        if found is None:
            sys.exit(f"saif_pins: no instance {name} of the scope {args.scope} in {args.saif}")
        scope = found
    nets = nets_of(scope)
    if not nets:
        sys.exit(f"saif_pins: the scope {args.scope} has no nets in {args.saif}")

    design = netlist.load(args.netlist)
    try:
        pins, missing = write_pins(args, design, header, nets, duration)
    except (OSError, ValueError) as error:
        sys.exit(f"saif_pins: {error}")

    # CLOCKING
    # How often the flip-flops and clock gates see a clock edge, against the clock port.
    clock = nets.get("clk", {}).get("TC", 0)
    flops = [name for name, master in design.instances.items() if master.startswith(("SDF", "DFF"))]
    gates = [name for name, master in design.instances.items() if master.startswith("ICG")]

    def toggles(name, pin):
        net = design.net_of(design.pins[name].get(pin, ""))
        return nets.get(net, {}).get("TC", 0)

    flop_edges = sum(toggles(name, "CLK") for name in flops)
    summary = {
        "duration": duration,
        "timescale": " ".join(header["TIMESCALE"]),
        "clock_toggles": clock,
        "pins": pins,
        "pins_missing": sum(len(places) for places in missing.values()),
        "flops": len(flops),
        "flops_clocked": sum(1 for name in flops if toggles(name, "CLK") > 0),
        "flop_clock_activity": flop_edges / (clock * len(flops)) if clock and flops else 0.0,
        "gates": len(gates),
        "gates_passing": sum(1 for name in gates if toggles(name, "GCLK") > 0),
    }
    with open(args.output + ".json", "w") as output:
        json.dump(summary, output, indent=2)

    total = pins + summary["pins_missing"]
    print(f"saif_pins: {pins} of {total} cell pins given the activity of their net, "
          f"{len(missing)} nets not in {args.saif}, duration {duration} {' '.join(header['TIMESCALE'])}")
    for net, places in sorted(missing.items())[:10]:
        print(f"saif_pins: net {net} has no activity ({', '.join(places[:3])})")
    print(f"saif_pins: {summary['flops_clocked']} of {len(flops)} flip-flops clocked at least once, "
          f"{100 * summary['flop_clock_activity']:.1f}% of clock edges reach a flip-flop, "
          f"{summary['gates_passing']} of {len(gates)} clock gates opened")


if __name__ == "__main__":
    main()
