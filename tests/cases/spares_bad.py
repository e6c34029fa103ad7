#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"spares_bad: {message}")


def component_name(line):
    words = line.split()
    return words[1] if len(words) > 1 and words[0] == "-" else ""


def island_numbers(def_path):
    numbers = set()
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- spare_(\d+)_", line)
            if match:
                numbers.add(int(match.group(1)))
    return numbers


# DEF EDITS
def write_def(source, target, drop_component, edit_net_line):
    """Copies a DEF, leaving out some components and passing each line of NETS through an edit."""
    dropped = sum(1 for line in _components(source) if drop_component(component_name(line)))
    section = None
    with open(source) as lines, open(target, "w") as output:
        for line in lines:
            if line.startswith("COMPONENTS "):
                section = "components"
                line = f"COMPONENTS {int(line.split()[1]) - dropped} ;\n"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and drop_component(component_name(line)):
                if not line.rstrip().endswith(";"):
                    fail(f"component spread over lines in {source}: {line.strip()}")
                continue
            elif section == "nets":
                line = edit_net_line(line)
                if line is None:
                    continue
            output.write(line)
    return dropped


def _components(path):
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            yield line


# NETLIST EDITS
def write_netlist(source, target, edit_instance):
    """Copies a netlist, passing each instance's text through an edit that may drop it."""
    text = open(source).read()
    pattern = re.compile(r"^ *(\S+) +(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) *\((.*?)\);\n", re.M | re.S)
    pieces = []
    position = 0
    for match in pattern.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pieces.append(text[position:match.start()])
        pieces.append(edit_instance(name, match.group(0)))
        position = match.end()
    pieces.append(text[position:])
    with open(target, "w") as output:
        output.write("".join(pieces))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--island", type=int, help="the island taken out of the first copy (default: the last)")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the settings that the third copy thins")
    parser.add_argument("--thin", default="xnor2", help="the kind cut to one an island in the third copy")
    parser.add_argument("--open", default="spare_1_nor2_1/A", help="the spare input left open in the second copy")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # ISLAND TAKEN OUT
    # The last island by default, since its absence leaves no gap in the numbering and only the
    # reach can show it.
    islands = island_numbers(args.def_file)
    if not islands:
        fail(f"{args.def_file} has no islands")
    if args.island is None:
        args.island = max(islands)
    if args.island not in islands:
        fail(f"island {args.island} is not among the islands of {args.def_file} (1 to {max(islands)})")
    prefix = f"spare_{args.island}_"
    pin_of_island = re.compile(rf"\( {prefix}\S+ \S+ \) ?")

    def drop_pins(line):
        edited = pin_of_island.sub("", line)
        return None if edited != line and not edited.strip() else edited

    removed = write_def(args.def_file, args.out / "missing_island.def", lambda name: name.startswith(prefix), drop_pins)
    removed_instances = []

    def drop_instance(name, text):
        if name.startswith(prefix):
            removed_instances.append(name)
            return ""
        return text

    write_netlist(args.netlist, args.out / "missing_island.v", drop_instance)
    if removed != len(removed_instances):
        fail(f"island {args.island} has {removed} components in the DEF "
             f"and {len(removed_instances)} instances in the netlist")
    print(f"spares_bad: {args.out / 'missing_island.def'} and .v without island {args.island} ({removed} cells)")

    # INPUT LEFT OPEN
    instance, _, pin = args.open.partition("/")
    if not pin:
        fail(f"--open takes INSTANCE/PIN, not {args.open}")
    connection = f"( {instance} {pin} )"
    found = []

    def drop_connection(line):
        if connection in line:
            found.append(line)
            line = line.replace(f"{connection} ", "").replace(connection, "")
        return line

    write_def(args.def_file, args.out / "open_input.def", lambda name: False, drop_connection)
    edited = []

    def open_pin(name, text):
        if name != instance:
            return text
        text, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}()", text)
        edited.append(count)
        return text

    write_netlist(args.netlist, args.out / "open_input.v", open_pin)
    if len(found) != 1 or edited != [1]:
        fail(f"{instance} pin {pin} is on {len(found)} nets of the DEF and {sum(edited)} connections of the netlist")
    print(f"spares_bad: {args.out / 'open_input.def'} and .v with {instance} pin {pin} open")

    # ISLANDS THINNED
    # Every island keeps one spare of the thinned kind, and a copy of the settings says so, so
    # that the islands still match their mix and only the reference change can fail.
    settings = open(args.settings).read()
    line = re.search(rf"^(\s*{args.thin}\s+\S+\s+)(\d+)\s*$", settings, re.M)
    if not line or int(line.group(2)) < 2:
        fail(f"{args.settings} has no kind {args.thin} with two or more spares an island")
    settings = settings[:line.start(2)] + "1" + settings[line.end(2):]
    (args.out / "thin_settings.tcl").write_text(settings)
    thinned = re.compile(rf"spare_\d+_{args.thin}_([2-9]|\d\d+)$")
    pin_of_thinned = re.compile(rf"\( spare_\d+_{args.thin}_(?:[2-9]|\d\d+) \S+ \) ?")

    def drop_thinned_pins(line):
        edited = pin_of_thinned.sub("", line)
        return None if edited != line and not edited.strip() else edited

    removed = write_def(args.def_file, args.out / "thin.def", lambda name: bool(thinned.match(name)), drop_thinned_pins)
    write_netlist(args.netlist, args.out / "thin.v", lambda name, text: "" if thinned.match(name) else text)
    print(f"spares_bad: {args.out / 'thin.def'} and .v with one {args.thin} an island ({removed} cells taken out)")


if __name__ == "__main__":
    main()
