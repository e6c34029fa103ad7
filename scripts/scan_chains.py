#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

CHAINS = 8
OUTPUT_PINS = re.compile(r"^(Y|QN?|GCLK|H|L|CON|SN|rd_out\[\d+\]|rdata_out\[\d+\])$")


def drivers_of(design):
    drivers = {}
    for net, places in design.loads.items():
        for name, pin in places:
            if OUTPUT_PINS.match(pin):
                drivers.setdefault(net, []).append((name, pin))
    return drivers


def trace(design, drivers, chain):
    """Flip-flops from scan_out[chain] back to scan_in[chain], and the inversions on the way."""
    start = design.net_of(f"scan_out[{chain}]")
    net = start
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), inversions
        if net in design.ports and net != start:
            raise ValueError(f"reaches the port {net} instead of scan_in[{chain}]")
        if net.startswith("1'b"):
            raise ValueError(f"ends at the constant {net}")
        places = drivers.get(net, [])
        if len(places) != 1:
            raise ValueError(f"net {net} has {len(places)} drivers")
        name, pin = places[0]
        master = design.instances[name]
        if name in seen:
            raise ValueError(f"loops at {name} ({master})")
        seen.add(name)
        if master.startswith("SDF"):
            flops.append(name)
            inversions += pin == "QN"
            net = design.net_of(design.pins[name].get("SI", ""))
        elif master.startswith(("BUF", "HB")):
            net = design.net_of(design.pins[name].get("A", ""))
        elif master.startswith("INV"):
            inversions += 1
            net = design.net_of(design.pins[name].get("A", ""))
        else:
            raise ValueError(f"ends at {name} ({master})")


def write_description(path, source, chains):
    """Each chain's ports, length and inversions, then its flip-flops from scan_in to scan_out."""
    with open(path, "w") as output:
        output.write(f"# scan chains of {source}, written by scripts/scan_chains.py\n")
        output.write("# shift with scan_en = 1; position 0 is the flip-flop next to scan_in\n")
        output.write("# chain  scan_in  scan_out  length  inversions\n")
        for chain, (members, inversions) in enumerate(chains):
            output.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {len(members)} {inversions}\n")
        for chain, (members, inversions) in enumerate(chains):
            output.write(f"\n# chain {chain}: position  flip-flop\n")
            for position, name in enumerate(members):
                output.write(f"{chain} {position} {name}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plusargs", help="file for the testbench's chain lengths and inversions")
    parser.add_argument("--description", help="file for the chains' ports, lengths and order")
    args = parser.parse_args()

    design = netlist.load(args.netlist)
    drivers = drivers_of(design)
    flops = {name for name, master in design.instances.items() if re.match(r"^(SDF|DFF|DHL|DLL)", master)}

    chains = []
    problems = []
    for chain in range(CHAINS):
        try:
            chains.append(trace(design, drivers, chain))
        except ValueError as error:
            chains.append(None)
            problems.append(f"scan_out[{chain}] {error}")

    if all(found is None for found in chains):
        print(f"scan_chains: FAIL, no chain stitched in {args.netlist} ({problems[0]})")
        sys.exit(1)

    print(f"{'chain':6} {'flops':>6} {'inversions':>11}  first and last flip-flop")
    chained = []
    for chain, found in enumerate(chains):
        if found is None:
            continue
        members, inversions = found
        chained.extend(members)
        ends = f"{members[0]} .. {members[-1]}" if members else "none"
        print(f"{chain:<6} {len(members):6d} {inversions:11d}  {ends}")
        if not members:
            problems.append(f"scan_out[{chain}] is joined to scan_in[{chain}] with no flip-flop between")

    twice = len(chained) - len(set(chained))
    outside = sorted(flops - set(chained))
    if twice:
        problems.append(f"{twice} flip-flops are in more than one chain")
    if outside:
        problems.append(f"{len(outside)} of {len(flops)} flip-flops are in no chain, such as {', '.join(outside[:3])}")

    lengths = [len(found[0]) for found in chains if found is not None]
    for problem in problems:
        print(f"scan_chains: {problem}")
    if problems:
        print(f"scan_chains: FAIL, {len(lengths)} of {CHAINS} chains traced, {len(set(chained))} of {len(flops)} flip-flops")
        sys.exit(1)

    with open(args.plusargs, "w") as output:
        for chain, (members, inversions) in enumerate(chains):
            output.write(f"+chain_length{chain}={len(members)} +chain_invert{chain}={inversions % 2}\n")
    if args.description:
        write_description(args.description, args.netlist, chains)
    print(f"scan_chains: pass, {CHAINS} chains of {min(lengths)} to {max(lengths)} flip-flops, "
          f"{len(chained)} of {len(flops)} flip-flops chained")


if __name__ == "__main__":
    main()
