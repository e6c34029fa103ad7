#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

SLVT_LIMIT = 0.32             # SLVT cells over all standard cells
GATED_LIMIT = 0.92            # flip-flops behind a clock gate
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
CLOCK_PASS = re.compile(r"^(BUF|HB|INV)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACRO_CLOCKS = ("clk", "wclk", "rclk")
OUTPUT_PINS = re.compile(r"^(Y|QN?|GCLK|H|L|CON|SN)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    design = netlist.load(args.netlist)
    drivers = {}
    for net, places in design.loads.items():
        for name, pin in places:
            if OUTPUT_PINS.match(pin):
                drivers.setdefault(net, []).append((name, pin))

    cells = {name: master for name, master in design.instances.items()
             if KIT_CELL.search(master) and not PHYSICAL.match(master)}
    unknown = sorted({master for master in design.instances.values() if not KIT_CELL.search(master)}
                     - {"fakeram7_2048x39", "fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"})
    if unknown:
        print(f"shares: FAIL, masters that are neither kit cells nor macros: {', '.join(unknown[:5])}")
        sys.exit(1)
    if not cells:
        print(f"shares: FAIL, no standard cells in {args.netlist}")
        sys.exit(1)

    # CLOCK TRACE
    # From a clock pin back through buffers and inverters to a clock gate, a port or anything else.
    clock_buffers = set()

    def clock_source(name, pin):
        net = design.net_of(design.pins[name].get(pin, ""))
        path = []
        while True:
            places = drivers.get(net, [])
            if net in design.ports or not places:
                clock_buffers.update(path)
                return ("port " + net) if net in design.ports else ("undriven " + net)
            if len(places) != 1:
                return f"{len(places)} drivers on {net}"
            driver, driver_pin = places[0]
            master = design.instances[driver]
            if GATE.match(master):
                clock_buffers.update(path)
                return "gate"
            if not CLOCK_PASS.match(master) or driver in path:
                return f"{driver} ({master})"
            path.append(driver)
            net = design.net_of(design.pins[driver].get("A", ""))

    flops = [name for name, master in cells.items() if FLOP.match(master)]
    gates = [name for name, master in cells.items() if GATE.match(master)]
    if not flops:
        print(f"shares: FAIL, no flip-flops in {args.netlist}")
        sys.exit(1)
    sources = {name: clock_source(name, "CLK") for name in flops}
    for name in gates:
        clock_source(name, "CLK")
    for name, master in design.instances.items():
        if not KIT_CELL.search(master):
            for pin in MACRO_CLOCKS:
                if pin in design.pins[name]:
                    clock_source(name, pin)

    # FIGURES
    slvt = [name for name, master in cells.items() if master.endswith("_SL")]
    slvt_share = len(slvt) / len(cells)
    gated = [name for name in flops if sources[name] == "gate"]
    gated_share = len(gated) / len(flops)
    ungated = {}
    for name in flops:
        if sources[name] != "gate":
            ungated.setdefault(sources[name], []).append(name)
    clock_slvt = sorted(name for name in set(flops) | set(gates) | clock_buffers if cells.get(name, "").endswith("_SL"))

    failures = []
    print(f"shares: {len(slvt)} of {len(cells)} standard cells are SLVT, {100 * slvt_share:.1f}% "
          f"(limit {100 * SLVT_LIMIT:.0f}%)")
    if slvt_share > SLVT_LIMIT:
        failures.append("SLVT share")
    print(f"shares: {len(gated)} of {len(flops)} flip-flops are behind a clock gate, {100 * gated_share:.1f}% "
          f"(limit {100 * GATED_LIMIT:.0f}%), {len(gates)} clock gates, {len(clock_buffers)} clock buffers and inverters")
    for source, names in sorted(ungated.items(), key=lambda item: -len(item[1])):
        print(f"shares: {len(names)} flip-flops clocked from {source}, such as {', '.join(sorted(names)[:3])}")
    if gated_share < GATED_LIMIT:
        failures.append("gated share")
    print(f"shares: {len(clock_slvt)} SLVT flip-flops, clock gates or clock buffers"
          + (f": {', '.join(f'{name} ({cells[name]})' for name in clock_slvt[:10])}" if clock_slvt else ""))
    if clock_slvt:
        failures.append("SLVT on the clock")

    print(f"shares: {'FAIL, ' + ', '.join(failures) if failures else 'pass'}, SLVT {100 * slvt_share:.1f}%, "
          f"gated flip-flops {100 * gated_share:.1f}%, {len(clock_slvt)} SLVT clock cells ({args.netlist})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
