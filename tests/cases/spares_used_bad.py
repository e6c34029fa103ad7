#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from spares_bad import write_netlist

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL", "TIE", "ICG", "SDF", "DFF", "fakeram", "fakeregfile")


def fail(message):
    sys.exit(f"spares_used_bad: {message}")


# DEF READING
def read_layout(path):
    """Component masters and places, and the pins of every net, from the head of each net statement."""
    cells = {}
    places = {}
    nets = {}
    section = None
    name = None
    for line in open(path):
        if line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                cells[match.group(1)] = match.group(2)
                places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
        elif section == "nets":
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = []
                text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
            elif name is None or not text.startswith("("):
                name = None
                continue
            head, plus, _ = text.partition("+")
            nets[name] += re.findall(r"\( (\S+) (\S+) \)", head)
            if plus or text.endswith(";"):
                name = None
    if not cells or not nets:
        fail(f"{path} has no components or no nets")
    return cells, places, nets


# DEF WRITING
def write_def(source, target, remove, add, new_nets):
    """Copies a DEF, taking pins off nets (remove) and putting pins on nets (add), and adding whole nets."""
    done = set()
    section = None
    with open(source) as lines, open(target, "w") as output:
        for line in lines:
            if line.startswith("NETS "):
                section = "nets"
                line = f"NETS {int(line.split()[1]) + len(new_nets)} ;\n"
            elif line.startswith("END NETS"):
                section = None
                for net, pins in new_nets.items():
                    output.write(f"    - {net} {' '.join(f'( {instance} {pin} )' for instance, pin in pins)}"
                                 " + USE SIGNAL ;\n")
            elif section == "nets":
                for instance, pin in remove:
                    place = f"( {instance} {pin} )"
                    if place in line:
                        line = line.replace(f"{place} ", "").replace(place, "")
                        done.add(("remove", instance, pin))
                words = line.split()
                if len(words) > 1 and words[0] == "-" and words[1] in add:
                    pins = " ".join(f"( {instance} {pin} )" for instance, pin in add[words[1]])
                    line = re.sub(r"^(\s*- \S+)", lambda match: f"{match.group(1)} {pins}", line, count=1)
                    done.add(("add", words[1]))
            output.write(line)
    missing = [f"{instance} {pin}" for instance, pin in remove if ("remove", instance, pin) not in done]
    missing += [net for net in add if ("add", net) not in done]
    if missing:
        fail(f"{source} lacks {', '.join(missing)}")


# NETLIST WRITING
def write_changed_netlist(source, target, connections, new_nets):
    """Copies a netlist with some pins moved to other nets (connections: instance: {pin: net})."""
    edited = set()

    def reconnect(name, text):
        if name not in connections:
            return text
        for pin, net in connections[name].items():
            text, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text)
            if count == 0:
                text = re.sub(r"\)\);\n$", f"),\n    .{pin}({net}));\n", text)
            edited.add((name, pin))
        return text

    write_netlist(source, target, reconnect)
    missing = [f"{name} {pin}" for name, pins in connections.items() for pin in pins if (name, pin) not in edited]
    if missing:
        fail(f"{source} lacks the instances of {', '.join(missing)}")
    text = target.read_text()
    first = text.find("\n wire ")
    if first < 0:
        fail(f"{source} declares no wires")
    declarations = "".join(f"\n wire {net};" for net in new_nets)
    target.write_text(text[:first] + declarations + text[first:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--list", help="the spares that the layout already uses (default: none)")
    parser.add_argument("--spare", default="spare_3_nand2_1", help="the spare that the copies use")
    parser.add_argument("--tied", default="spare_3_xnor2_1", help="the tied spare listed as used in the second list")
    parser.add_argument("--open", default="spare_3_nor2_1/A", help="the unused spare input left open in the last copy")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    listed = []
    if args.list:
        listed = open(args.list).read().splitlines()
    names = {line.split("#", 1)[0].strip() for line in listed} - {""}
    open_instance, _, open_pin = args.open.partition("/")
    for name in (args.spare, args.tied, open_instance):
        if name in names:
            fail(f"{name} is already in {args.list}, so choose another spare")
    if not open_pin:
        fail(f"--open takes INSTANCE/PIN, not {args.open}")

    cells, places, nets = read_layout(args.def_file)
    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {})[pin] = net
    for name in (args.spare, args.tied, open_instance):
        if name not in cells:
            fail(f"{name} is not in {args.def_file}")

    # SPARE INPUTS AND OUTPUT
    # The spare must still be tied, with every pin on its island's tie nets and no output net.
    island = re.fullmatch(r"spare_(\d+)_.*", args.spare).group(1)
    tie_nets = {pins_of.get(f"spare_{island}_{kind}_1", {}).get(pin) for kind, pin in (("tiehi", "H"), ("tielo", "L"))}
    tied = pins_of.get(args.spare, {})
    if "Y" in tied or len(tied) < 2 or not set(tied.values()) <= tie_nets:
        fail(f"{args.spare} is not a tied gate of two or more inputs with output Y in {args.def_file}")
    inputs = sorted(tied)[:2]
    members = [name for name in cells if name.startswith(f"spare_{island}_")]
    centre = (sum(places[name][0] for name in members) / len(members),
              sum(places[name][1] for name in members) / len(members))

    def distance(name):
        return abs(places[name][0] - centre[0]) + abs(places[name][1] - centre[1])

    def logic_net(net):
        return net is not None and SIMPLE.fullmatch(net) and all(
            instance != "PIN" and pin != "CLK" for instance, pin in nets[net])

    # The nearest gates to the island: two drive the spare's inputs and a third takes its output.
    gates = sorted((name for name, cell in cells.items()
                    if SIMPLE.fullmatch(name) and not name.startswith(("spare_", "clkbuf", "clockgate"))
                    and not cell.startswith(NOT_LOGIC) and "Y" in pins_of.get(name, {})), key=distance)
    drivers = []
    for name in gates:
        net = pins_of[name]["Y"]
        if logic_net(net) and len(nets[net]) >= 2 and net not in drivers:
            drivers.append(net)
        if len(drivers) == 2:
            break
    load = None
    for name in gates:
        net = pins_of[name].get("A")
        if (logic_net(net) and len(nets[net]) >= 3 and net not in drivers and pins_of[name]["Y"] not in drivers
                and all(instance != name for net_name in drivers for instance, _ in nets[net_name])):
            load = (name, net)
            break
    if len(drivers) < 2 or load is None:
        fail(f"no two logic nets and no logic load near island {island} in {args.def_file}")

    output = f"{args.spare}_y"
    if output in nets:
        fail(f"{args.def_file} has a net {output} already")
    remove = [(args.spare, pin) for pin in inputs] + [(load[0], "A")]
    add = {net: [(args.spare, pin)] for pin, net in zip(inputs, drivers)}
    new_nets = {output: [(args.spare, "Y"), (load[0], "A")]}
    write_def(args.def_file, args.out / "used.def", remove, add, new_nets)
    connections = {args.spare: dict(zip(inputs, drivers)) | {"Y": output}, load[0]: {"A": output}}
    write_changed_netlist(args.netlist, args.out / "used.v", connections, new_nets)
    print(f"spares_used_bad: {args.out / 'used.def'} and .v with {args.spare} pins {' and '.join(inputs)} on "
          f"{' and '.join(drivers)} and pin Y driving {load[0]} pin A in place of {load[1]}")

    # LISTS
    base = "".join(line + "\n" for line in listed)
    (args.out / "used.txt").write_text(base + f"{args.spare}\n")
    (args.out / "used_unlisted.txt").write_text(base + f"# {args.spare} left out\n")
    (args.out / "used_tied.txt").write_text(base + f"{args.spare}\n{args.tied}\n")
    print(f"spares_used_bad: {args.out / 'used.txt'} with {args.spare}, used_unlisted.txt without it, "
          f"used_tied.txt with {args.tied} too")

    # UNUSED INPUT LEFT OPEN
    write_def(args.out / "used.def", args.out / "used_open.def", [(open_instance, open_pin)], {}, {})
    opened = []

    def open_input(name, text):
        if name != open_instance:
            return text
        text, count = re.subn(rf"\.{open_pin}\([^()]*\)", f".{open_pin}()", text)
        opened.append(count)
        return text

    write_netlist(args.out / "used.v", args.out / "used_open.v", open_input)
    if opened != [1]:
        fail(f"{open_instance} has no pin {open_pin} in {args.out / 'used.v'}")
    print(f"spares_used_bad: {args.out / 'used_open.def'} and .v with {open_instance} pin {open_pin} open as well")


if __name__ == "__main__":
    main()
