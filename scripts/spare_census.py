#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import traceback

import netlist

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SPARE_NAME = re.compile(r"spare_([1-9]\d*)_([a-z0-9]+)_([1-9]\d*)")
TIE_KINDS = {"tiehi": "high", "tielo": "low"}
FLOP_PINS = ("CLK", "D", "SE", "SI", "QN")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
COMPONENT = re.compile(
    r"- (\S+) (\S+)(?: \+ SOURCE (?:DIST|NETLIST|TIMING|USER))?"
    r"(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)| \+ UNPLACED)?(?: \+ WEIGHT \d+)? ;")
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "ORIGINAL",
                "PATTERN", "ESTCAP", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY", "PROPERTY"}
CHAIN_PASS = ("BUF", "HB", "INV")


class CensusError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# SETTINGS
def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")
    block = re.search(r"^set spare_mix \{\n(.*?)^\}", text, re.S | re.M)
    if not block:
        raise CensusError(f"no spare_mix block in {path}")
    mix = {}
    for number, line in enumerate(block.group(1).splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*([a-z][a-z0-9]*)\s+(\S+)\s+([1-9]\d*)\s*", line)
        if not match or match.group(1) in mix or match.group(1) in TIE_KINDS:
            raise CensusError(f"cannot read line {number} of spare_mix in {path}: {line.strip()!r}")
        mix[match.group(1)] = (match.group(2), int(match.group(3)))
    if not mix:
        raise CensusError(f"spare_mix in {path} is empty")

    def value(name, pattern):
        match = re.search(rf"^set {name} ({pattern})(?:\s*;#.*)?\s*$", text, re.M)
        if not match:
            raise CensusError(f"no {name} in {path}")
        return match.group(1)

    ties = {"high": value("spare_tie_high", r"\S+"), "low": value("spare_tie_low", r"\S+")}
    reach = float(value("spare_reach", r"\d+(?:\.\d*)?"))
    spread = float(value("spare_spread", r"\d+(?:\.\d*)?"))
    tied_high = value("spare_tied_high", r"\{[a-z0-9 ]*\}").strip("{}").split()
    if any(kind not in mix for kind in tied_high):
        raise CensusError(f"spare_tied_high in {path} names a kind that spare_mix lacks")
    block = re.search(r"^set spare_change \{\n(.*?)^\}", text, re.S | re.M)
    if not block:
        raise CensusError(f"no spare_change block in {path}")
    words = block.group(1).split()
    if not words or len(words) % 2 or any(not count.isdigit() for count in words[1::2]) \
            or any(kind not in mix for kind in words[0::2]):
        raise CensusError(f"cannot read spare_change in {path}")
    change = {kind: int(count) for kind, count in zip(words[0::2], words[1::2])}
    return mix, ties, reach, spread, set(tied_high), change


# LIBRARY
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}               # name: INPUT, OUTPUT or INOUT
        self.supplies = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CensusError(f"cannot read {path}: {error.strerror}")
        master = None
        pin = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if master is None:
                if line.startswith("MACRO "):
                    master = Master(words[1])
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == master.name:
                if master.kind is None or master.size is None:
                    raise CensusError(f"{path}:{number}: {master.name} has no CLASS or SIZE")
                masters[master.name] = master
                master = None
            elif pin is not None:
                if words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION":
                    master.pins[pin] = words[1]
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    master.supplies.add(pin)
            elif words[0] == "CLASS":
                master.kind = words[1]
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CensusError(f"{path}:{number}: cannot read {line.strip()!r}")
                master.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = None
        if master is not None:
            raise CensusError(f"{path}: {master.name} has no END")
    for master in masters.values():
        for pin in master.supplies:
            master.pins.pop(pin, None)
        if None in master.pins.values():
            raise CensusError(f"{master.name} has a pin without a direction")
    return masters


# LAYOUT
class Connections:
    """Cells, each cell's pins and nets, each net's pins and ports."""

    def __init__(self):
        self.cells = {}              # instance: master
        self.pins = {}               # instance: {pin: net}
        self.members = {}            # net: [(instance, pin)]
        self.ports = {}              # net: [port]

    def others(self, instance, pin):
        """The pins and ports on the net of one pin, besides itself."""
        net = self.pins.get(instance, {}).get(pin)
        if net is None:
            return None, [], []
        places = [place for place in self.members.get(net, []) if place != (instance, pin)]
        return net, places, self.ports.get(net, [])


class Layout(Connections):
    def __init__(self):
        super().__init__()
        self.units = None
        self.places = {}             # instance: (x, y, orientation) in database units


def read_def(path, with_nets=True):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")
    counts = {}
    with handle:
        lines = iter(enumerate(handle, 1))
        for number, line in lines:
            if line.startswith("UNITS DISTANCE MICRONS "):
                layout.units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                counts["components"] = int(line.split()[1])
                _read_components(layout, lines, path)
                if not with_nets:
                    break
            elif line.startswith("NETS ") and with_nets:
                counts["nets"] = int(line.split()[1])
                _read_nets(layout, lines, path)
                break
    if layout.units is None:
        raise CensusError(f"{path} has no UNITS DISTANCE MICRONS")
    if "components" not in counts:
        raise CensusError(f"{path} has no COMPONENTS")
    if len(layout.cells) != counts["components"]:
        raise CensusError(f"{path} declares {counts['components']} components and holds {len(layout.cells)}")
    if with_nets:
        if "nets" not in counts:
            raise CensusError(f"{path} has no NETS")
        if len(layout.members) != counts["nets"]:
            raise CensusError(f"{path} declares {counts['nets']} nets and holds {len(layout.members)}")
        for net, places in layout.members.items():
            for instance, pin in places:
                if instance not in layout.cells:
                    raise CensusError(f"{path}: net {net} names {instance}, which is not a component")
                layout.pins.setdefault(instance, {})[pin] = net
    return layout


def _read_components(layout, lines, path):
    statement = ""
    for number, line in lines:
        text = line.strip()
        if text == "END COMPONENTS":
            if statement:
                raise CensusError(f"{path}:{number}: unfinished component {statement[:60]!r}")
            return
        statement = f"{statement} {text}" if statement else text
        if not statement.endswith(";"):
            continue
        match = COMPONENT.fullmatch(statement)
        if not match or (match.group(6) is not None and match.group(6) not in ORIENTATIONS):
            raise CensusError(f"{path}:{number}: cannot read component {statement[:80]!r}")
        name = unescape(match.group(1))
        if name in layout.cells:
            raise CensusError(f"{path}:{number}: component {name} twice")
        layout.cells[name] = match.group(2)
        if match.group(3):
            layout.places[name] = (int(match.group(4)), int(match.group(5)), match.group(6))
        statement = ""
    raise CensusError(f"{path}: no END COMPONENTS")


def _read_nets(layout, lines, path):
    name = None
    places = None
    head = False
    for number, line in lines:
        text = line.strip()
        if name is None:
            if text == "END NETS":
                return
            words = text.split()
            if len(words) < 2 or words[0] != "-":
                raise CensusError(f"{path}:{number}: cannot read net {text[:80]!r}")
            name = unescape(words[1])
            if name in layout.members:
                raise CensusError(f"{path}:{number}: net {name} twice")
            places = []
            ports = []
            head = True
            words = words[2:]
        elif head:
            words = text.split()
        else:
            # routing of the net, read only for its end
            if not (text.startswith("NEW ") or text == ";"):
                if not text.startswith("+ ") or text.split()[1] not in NET_KEYWORDS:
                    raise CensusError(f"{path}:{number}: cannot read the routing of net {name}: {text[:60]!r}")
            if text.endswith(";"):
                layout.members[name] = places
                if ports:
                    layout.ports[name] = ports
                name = None
            continue

        index = 0
        finished = False
        while index < len(words):
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise CensusError(f"{path}:{number}: cannot read a pin of net {name}")
                instance, pin = words[index + 1], words[index + 2]
                if instance == "PIN":
                    ports.append(unescape(pin))
                elif instance == "*":
                    raise CensusError(f"{path}:{number}: net {name} has a pin on every component")
                else:
                    places.append((unescape(instance), unescape(pin)))
                index += 4
            elif word == ";":
                finished = True
                break
            elif word == "+":
                if index + 1 >= len(words) or words[index + 1] not in NET_KEYWORDS:
                    raise CensusError(f"{path}:{number}: cannot read net {name} at {' '.join(words[index:index + 3])!r}")
                head = False
                finished = text.endswith(";")
                break
            else:
                raise CensusError(f"{path}:{number}: cannot read net {name} at {word!r}")
        if finished:
            layout.members[name] = places
            if ports:
                layout.ports[name] = ports
            name = None
    raise CensusError(f"{path}: no END NETS")


def read_netlist(path):
    try:
        design = netlist.Netlist(path)
    except (OSError, netlist.NetlistError, ValueError) as error:
        raise CensusError(f"cannot read {path}: {error}")
    connections = Connections()
    connections.cells = dict(design.instances)
    for instance, pins in design.pins.items():
        connections.pins[instance] = {pin: design.net_of(bit) for pin, bit in pins.items()}
    connections.members = design.loads
    for port in design.ports:
        connections.ports.setdefault(design.net_of(port), []).append(port)
    return connections


# SPARES
Spare = collections.namedtuple("Spare", "name island kind number cell")


def find_spares(connections, problems):
    spares = {}
    for name, cell in connections.cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            problems.append(f"{name} is not named spare_ISLAND_KIND_NUMBER")
            continue
        spares[name] = Spare(name, int(match.group(1)), match.group(2), int(match.group(3)), cell)
    return spares


def pin_state(connections, spares, name, pin):
    """Whether one pin of a spare is open, on a tie net or connected otherwise."""
    net, places, ports = connections.others(name, pin)
    if net is None or (not places and not ports):
        return "open"
    for instance, other_pin in places:
        spare = spares.get(instance)
        if spare is not None and spare.kind in TIE_KINDS:
            return f"on the tie-{TIE_KINDS[spare.kind]} net of island {spare.island}"
    return "connected"


def signature(connections, spares, masters, used=frozenset()):
    table = {}
    for name, spare in spares.items():
        master = masters.get(spare.cell)
        pins = sorted(master.pins) if master else []
        states = []
        for pin in pins:
            state = pin_state(connections, spares, name, pin)
            # The pins that a used spare reaches are compared one by one, since its connections are the change.
            if name in used and state == "connected":
                _, places, ports = connections.others(name, pin)
                state = (state, frozenset(places) | {("port", port) for port in ports})
            states.append((pin, state))
        table[name] = (spare.cell, tuple(states))
    return table


def read_used(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")
    used = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 1:
            raise CensusError(f"{path}:{number}: cannot read {line.strip()!r}, one spare a line")
        if words[0] in used:
            raise CensusError(f"{path}:{number}: {words[0]} is listed twice")
        used[words[0]] = number
    return used


def check_used_list(path, used, spares, def_file):
    for name, number in used.items():
        spare = spares.get(name)
        if spare is None:
            raise CensusError(f"{path}:{number}: {name} is not a spare of {def_file}")
        if spare.kind in TIE_KINDS:
            raise CensusError(f"{path}:{number}: {name} is a tie cell, not a spare")


# CHECKS
def check_islands(spares, mix, ties, masters):
    problems = []
    islands = {}
    for spare in spares.values():
        islands.setdefault(spare.island, []).append(spare)
    if not islands:
        raise CensusError("no spare cells")
    count = max(islands)
    missing = [island for island in range(1, count + 1) if island not in islands]
    if len(missing) == 1:
        problems.append(f"island {missing[0]} is missing")
    elif missing:
        problems.append(f"islands {' '.join(map(str, missing))} are missing")
    expected = dict(mix)
    expected["tiehi"] = (ties["high"], 1)
    expected["tielo"] = (ties["low"], 1)
    for island in sorted(islands):
        found = {}
        for spare in islands[island]:
            if spare.kind not in expected:
                problems.append(f"{spare.name} is of no kind in the mix")
                continue
            cell, _ = expected[spare.kind]
            if spare.cell != cell:
                problems.append(f"{spare.name} is {spare.cell} instead of {cell}")
            found.setdefault(spare.kind, []).append(spare.number)
        for kind, (cell, count) in expected.items():
            numbers = sorted(found.get(kind, []))
            if not numbers:
                problems.append(f"island {island} has no {kind}")
            elif numbers != list(range(1, count + 1)):
                problems.append(f"island {island} has {kind} {' '.join(map(str, numbers))} instead of 1 to {count}")
    for cell, _ in expected.values():
        if cell not in masters:
            problems.append(f"{cell} is in no LEF")
    return problems, sorted(islands)


def flop_kinds(mix, masters):
    kinds = set()
    for kind, (cell, _) in mix.items():
        master = masters.get(cell)
        if master and all(pin in master.pins for pin in FLOP_PINS):
            kinds.add(kind)
    return kinds


def check_ties(layout, spares, masters, flops, tied_high, used=None, used_path=None):
    """Spare inputs on their island's tie nets, gate outputs open, tie nets within their island."""
    problems = []
    tie_nets = {}
    for spare in spares.values():
        if spare.kind in TIE_KINDS:
            master = masters.get(spare.cell)
            outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"] if master else []
            if len(outputs) != 1:
                problems.append(f"{spare.name} ({spare.cell}) has no single output")
                continue
            net = layout.pins.get(spare.name, {}).get(outputs[0])
            if net is None:
                problems.append(f"{spare.name} pin {outputs[0]} is open")
                continue
            tie_nets[(spare.island, TIE_KINDS[spare.kind])] = net
            for instance, pin in layout.members[net]:
                if instance == spare.name:
                    continue
                other = spares.get(instance)
                if other is None or other.island != spare.island or other.kind in TIE_KINDS:
                    problems.append(f"{spare.name} drives {instance} pin {pin}, which is no spare of island {spare.island}")
            for port in layout.ports.get(net, []):
                problems.append(f"{spare.name} drives the port {port}")

    tied = opened = 0
    every_tie = set(tie_nets.values())
    for spare in sorted(spares.values(), key=lambda spare: (spare.island, spare.name)):
        master = masters.get(spare.cell)
        if spare.kind in TIE_KINDS or master is None:
            continue
        if used is not None:
            if spare.name in used:
                continue
            sign = sign_of_use(layout, masters, spare, master, flops, every_tie)
            if sign:
                problems.append(f"{spare.name} is used ({sign}) and missing from {used_path}")
                continue
        level = "high" if spare.kind in tied_high else "low"
        for pin, direction in sorted(master.pins.items()):
            if spare.kind in flops and pin != "D":
                continue
            net = layout.pins.get(spare.name, {}).get(pin)
            if direction == "INPUT":
                tie = tie_nets.get((spare.island, level))
                if net is None:
                    problems.append(f"{spare.name} pin {pin} is open")
                elif tie is None:
                    problems.append(f"{spare.name} pin {pin} has no tie-{level} cell in its island")
                elif net != tie:
                    problems.append(f"{spare.name} pin {pin} is on {net} instead of the island's tie-{level} net")
                else:
                    tied += 1
            elif direction == "OUTPUT":
                _, places, ports = layout.others(spare.name, pin)
                if places or ports:
                    reached = [f"{instance} {other_pin}" for instance, other_pin in places]
                    reached += [f"port {port}" for port in ports]
                    problems.append(f"{spare.name} pin {pin} drives {reached[0]}")
                else:
                    opened += 1
            else:
                problems.append(f"{spare.name} pin {pin} is {direction}")
    return problems, tied, opened, tie_nets


def driven(layout, masters, net):
    return bool(drivers_of(layout, masters, net) or layout.ports.get(net))


def data_inputs(master, spare, flops):
    if spare.kind in flops:
        return ["D"]
    return sorted(pin for pin, direction in master.pins.items() if direction == "INPUT")


def loads_of(layout, masters, spare, master, flops):
    """The loads of a spare's outputs, looking through the buffers and inverters of a flip-flop's scan path."""
    found = []
    scan = spare.kind in flops
    for pin, direction in sorted(master.pins.items()):
        if direction != "OUTPUT":
            continue
        start = layout.pins.get(spare.name, {}).get(pin)
        seen = set()
        queue = [start] if start is not None else []
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            found += [(pin, f"port {port}") for port in layout.ports.get(net, [])
                      if not (scan and port.startswith("scan_out"))]
            for instance, other_pin in layout.members.get(net, []):
                cell = layout.cells[instance]
                if instance == spare.name or masters[cell].pins.get(other_pin) == "OUTPUT":
                    continue
                if scan and other_pin == "SI":
                    continue
                if scan and other_pin == "A" and cell.startswith(CHAIN_PASS):
                    output = layout.pins.get(instance, {}).get("Y")
                    if output is not None:
                        queue.append(output)
                    continue
                found.append((pin, f"{instance} {other_pin}"))
    return found


def sign_of_use(layout, masters, spare, master, flops, tie_nets):
    """The first connection of a spare to logic: an input on a driven net that no tie cell drives, or a load."""
    for pin in data_inputs(master, spare, flops):
        net = layout.pins.get(spare.name, {}).get(pin)
        if net is not None and net not in tie_nets and driven(layout, masters, net):
            return f"pin {pin} on {net}"
    loads = loads_of(layout, masters, spare, master, flops)
    if loads:
        return f"pin {loads[0][0]} drives {loads[0][1]}"
    return None


def check_used(layout, masters, spares, used, used_path, flops, tie_nets):
    """Every listed spare drives a load and has an input on logic, with no input open."""
    problems = []
    islands_ties = {}
    for (island, _), net in tie_nets.items():
        islands_ties.setdefault(island, set()).add(net)
    every_tie = set(tie_nets.values())
    inputs = tied = 0
    for name in sorted(used, key=lambda name: (spares[name].island, name)):
        spare = spares[name]
        master = masters[spare.cell]
        pins = layout.pins.get(name, {})
        own_ties = islands_ties.get(spare.island, set())
        logic_inputs = 0
        for pin in data_inputs(master, spare, flops):
            net = pins.get(pin)
            if net is None:
                problems.append(f"{name} pin {pin} is open")
            elif net in own_ties:
                tied += 1
            elif net in every_tie:
                problems.append(f"{name} pin {pin} is on {net}, a tie net of another island")
            elif not driven(layout, masters, net):
                problems.append(f"{name} pin {pin} is on {net}, which nothing drives")
            else:
                logic_inputs += 1
        inputs += logic_inputs

        outputs = [pin for pin, direction in sorted(master.pins.items()) if direction == "OUTPUT"]
        for pin in outputs:
            net = pins.get(pin)
            if net in every_tie:
                problems.append(f"{name} pin {pin} is on the tie net {net}")
            elif net is not None:
                others = [driver for driver in drivers_of(layout, masters, net) if driver[0] != name]
                if others:
                    problems.append(f"{name} pin {pin} shares {net} with {others[0][0]} pin {others[0][1]}")
        loads = loads_of(layout, masters, spare, master, flops)
        unconnected = []
        if not loads:
            unconnected.append(f"output {' '.join(outputs)} drives no logic" if spare.kind in flops
                               else f"output {' '.join(outputs)} open")
        if not logic_inputs:
            unconnected.append("every input tied" if spare.kind not in flops else "input D tied")
        if unconnected:
            problems.append(f"{name} is listed as used in {used_path} but unconnected ({', '.join(unconnected)})")
    return problems, inputs, tied


def forward_nets(layout, masters, start, clock_gates):
    """The nets that carry a port's signal unchanged, through buffers, inverter pairs and, on the clock, clock gates."""
    seen = set()
    queue = [(start, False)]
    while queue:
        net, inverted = queue.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for instance, pin in layout.members.get(net, []):
            cell = layout.cells[instance]
            if instance.startswith("spare_"):
                continue
            if cell.startswith(("BUF", "HB")) and pin == "A":
                after = inverted
            elif cell.startswith("INV") and pin == "A":
                after = not inverted
            elif cell.startswith("ICG") and pin == "CLK" and clock_gates:
                after = inverted
            else:
                continue
            for output, direction in masters[cell].pins.items():
                if direction == "OUTPUT" and output in layout.pins.get(instance, {}):
                    queue.append((layout.pins[instance][output], after))
    return {net for net, inverted in seen if not inverted}


def drivers_of(layout, masters, net):
    found = []
    for instance, pin in layout.members.get(net, []):
        master = masters.get(layout.cells[instance])
        if master and master.pins.get(pin) == "OUTPUT":
            found.append((instance, pin))
    return found


def chain_source(layout, masters, flop):
    """What drives a flip-flop's SI, through buffers and inverters: another flip-flop or scan_in."""
    net = layout.pins.get(flop, {}).get("SI")
    for _ in range(100):
        if net is None:
            return "open"
        if any(port.startswith("scan_in") for port in layout.ports.get(net, [])):
            return "scan_in"
        drivers = drivers_of(layout, masters, net)
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net}"
        instance, pin = drivers[0]
        cell = layout.cells[instance]
        if pin in ("Q", "QN") and "SI" in masters[cell].pins:
            return "itself" if instance == flop else "flip-flop"
        if not cell.startswith(CHAIN_PASS):
            return f"{instance} ({cell})"
        net = layout.pins.get(instance, {}).get("A")
    return "a loop of buffers"


def chain_sink(layout, masters, flop):
    """Whether a flip-flop's QN reaches the SI of another flip-flop or scan_out, through buffers and inverters."""
    start = layout.pins.get(flop, {}).get("QN")
    if start is None:
        return "open"
    seen = set()
    queue = [start]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if any(port.startswith("scan_out") for port in layout.ports.get(net, [])):
            return "scan_out"
        for instance, pin in layout.members.get(net, []):
            cell = layout.cells[instance]
            if pin == "SI" and instance != flop:
                return "flip-flop"
            if pin == "A" and cell.startswith(CHAIN_PASS):
                output = layout.pins.get(instance, {}).get("Y")
                if output is not None:
                    queue.append(output)
    return "no scan input"


def check_flops(layout, spares, masters, flops, tie_nets):
    problems = []
    clock = [net for net, ports in layout.ports.items() if "clk" in ports]
    enable = [net for net, ports in layout.ports.items() if "scan_en" in ports]
    if len(clock) != 1 or len(enable) != 1:
        return ["the ports clk and scan_en are not each on one net"], 0
    clock_nets = forward_nets(layout, masters, clock[0], clock_gates=True)
    enable_nets = forward_nets(layout, masters, enable[0], clock_gates=False)
    count = 0
    for spare in sorted(spares.values(), key=lambda spare: (spare.island, spare.name)):
        if spare.kind not in flops:
            continue
        count += 1
        pins = layout.pins.get(spare.name, {})
        for pin in ("CLK", "SE", "SI", "QN"):
            if pins.get(pin) in tie_nets:
                problems.append(f"{spare.name} pin {pin} is tied")
        for pin, nets, network in (("CLK", clock_nets, "the clock"), ("SE", enable_nets, "scan_en")):
            if pins.get(pin) not in nets:
                where = f"on {pins[pin]}" if pin in pins else "open"
                problems.append(f"{spare.name} pin {pin} is {where}, not on {network}")
        source = chain_source(layout, masters, spare.name)
        if source not in ("scan_in", "flip-flop"):
            problems.append(f"{spare.name} pin SI is driven by {source}, not by a scan chain")
        sink = chain_sink(layout, masters, spare.name)
        if sink not in ("scan_out", "flip-flop"):
            problems.append(f"{spare.name} pin QN reaches {sink}, not a scan chain")
    return problems, count


def centre(layout, masters, name):
    x, y, orientation = layout.places[name]
    width, height = masters[layout.cells[name]].size
    if orientation in TURNED:
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def first(problems):
    if not problems:
        return []
    return [problems[0] + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else "")]


def summary(problems, limit=4):
    listed = ", ".join(problems[:limit])
    return listed + (f" and {len(problems) - limit} more" if len(problems) > limit else "")


def compare_sources(layout, design, masters, used=frozenset()):
    """The spares of the DEF, once the netlist has the same logic cells, spares, ties and open pins."""
    def logic_cells(connections):
        return {name: cell for name, cell in connections.cells.items()
                if not cell.startswith(PHYSICAL) and not name.startswith("spare_")}

    layout_logic = logic_cells(layout)
    design_logic = logic_cells(design)
    differ = sorted(name for name in layout_logic.keys() | design_logic.keys()
                    if layout_logic.get(name) != design_logic.get(name))
    if differ:
        name = differ[0]
        raise CensusError(f"the DEF and the netlist differ in {len(differ)} cells, such as {name} "
                          f"({layout_logic.get(name, 'absent')} against {design_logic.get(name, 'absent')})")

    naming = []
    spares = find_spares(layout, naming)
    design_spares = find_spares(design, naming)
    if naming:
        raise CensusError(summary(naming))
    layout_table = signature(layout, spares, masters, used)
    design_table = signature(design, design_spares, masters, used)
    differ = sorted(name for name in layout_table.keys() | design_table.keys()
                    if layout_table.get(name) != design_table.get(name))
    if differ:
        name = differ[0]
        if name not in layout_table or name not in design_table:
            detail = f"is only in the {'DEF' if name in layout_table else 'netlist'}"
        elif layout_table[name][0] != design_table[name][0]:
            detail = f"is {layout_table[name][0]} in the DEF and {design_table[name][0]} in the netlist"
        else:
            pin, here, there = next((pin, here, there) for (pin, here), (_, there)
                                    in zip(layout_table[name][1], design_table[name][1]) if here != there)
            if isinstance(here, tuple) and isinstance(there, tuple):
                only = sorted(here[1] - there[1]) or sorted(there[1] - here[1])
                source = "DEF" if here[1] - there[1] else "netlist"
                detail = f"pin {pin} reaches {' '.join(only[0])} in the {source} alone"
            else:
                here, there = (state[0] if isinstance(state, tuple) else state for state in (here, there))
                detail = f"pin {pin} is {here} in the DEF and {there} in the netlist"
        others = f" ({len(differ) - 1} more spares differ)" if len(differ) > 1 else ""
        raise CensusError(f"between the DEF and the netlist, {name} {detail}{others}")
    print(f"spares: the DEF and the netlist agree on {len(layout_logic)} logic cells and {len(spares)} spare and tie cells")
    return spares, layout_logic


def island_centres(layout, masters, spares):
    points = {}
    for spare in spares.values():
        points.setdefault(spare.island, []).append(centre(layout, masters, spare.name))
    return {island: (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
            for island, members in sorted(points.items())}


def check_reach(layout, masters, logic, centres, reach):
    """The nearest island of every logic cell, and the islands within reach of each unit."""
    units = {}
    worst = (-1.0, None, None, None)
    outside = 0
    points = list(centres.items())
    reached = {}
    for name in logic:
        x, y = centre(layout, masters, name)
        unit = units.setdefault(unit_of(name), {"cells": 0, "islands": set()})
        unit["cells"] += 1
        nearest = None
        within = []
        for island, (island_x, island_y) in points:
            distance = abs(x - island_x) + abs(y - island_y)
            if distance <= reach:
                unit["islands"].add(island)
                within.append(island)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, island)
        reached.setdefault(tuple(within), []).append(name)
        if nearest[0] > reach:
            outside += 1
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, (x, y), nearest[1])
    distance, name, (x, y), island = worst
    print(f"spares: {len(logic)} logic cells within {reach:.1f} um of an island centre, the worst {name} at "
          f"({x:.2f}, {y:.2f}) um, {distance:.2f} um from island {island}: "
          + ("ok" if not outside else f"FAIL, {outside} cells out of reach"))
    problems = []
    if outside:
        problems.append(f"{outside} logic cells out of reach (the worst {name} {distance:.2f} um from island {island})")
    return problems, distance, units, reached


def check_change(reached, counts, change, reach):
    """The spares within reach of every logic cell, by kind, against the reference change."""
    needed = " ".join(f"{count} {kind}" for kind, count in change.items())
    problems = []
    least = {kind: None for kind in change}
    single = 0
    failing = 0
    for islands, names in sorted(reached.items(), key=lambda item: (len(item[0]), item[0])):
        if len(islands) == 1:
            single += len(names)
        pool = {kind: sum(counts[island].get(kind, 0) for island in islands) for kind in change}
        for kind, count in pool.items():
            least[kind] = count if least[kind] is None else min(least[kind], count)
        short = [f"{change[kind] - count} {kind}" for kind, count in pool.items() if count < change[kind]]
        if short:
            failing += len(names)
            islands_text = ", ".join(map(str, islands)) if islands else "none"
            problems.append(f"{len(names)} logic cells (such as {names[0]}) reach islands {islands_text}, "
                            f"which lack {' '.join(short)} for the reference change")
    total = sum(len(names) for names in reached.values())
    least_text = " ".join(f"{count} {kind}" for kind, count in least.items())
    print(f"spares: the reference change ({needed}) within {reach:.1f} um of every logic cell: "
          + ("ok" if not problems else f"FAIL, {summary(problems)}"))
    print(f"spares:   {single} of {total} logic cells reach one island alone; the fewest spares in reach: {least_text}")
    if problems:
        return [f"{failing} logic cells cannot take the reference change ({problems[0]})"]
    return []


def check_spread(layout, masters, spares, centres, spread):
    """Every spare within spread (Manhattan) of its island's centre."""
    problems = []
    worst = 0.0
    for spare in sorted(spares.values(), key=lambda spare: (spare.island, spare.name)):
        x, y = centre(layout, masters, spare.name)
        centre_x, centre_y = centres[spare.island]
        distance = abs(x - centre_x) + abs(y - centre_y)
        worst = max(worst, distance)
        if distance > spread:
            problems.append(f"{spare.name} lies {distance:.2f} um from the centre of island {spare.island}")
    print(f"spares: every spare within {spread:.1f} um of its island's centre, the farthest {worst:.2f} um: "
          + ("ok" if not problems else f"FAIL, {summary(problems)}"))
    return problems


def check_capacity(units, gates, flops, reach, least_gates, least_flops):
    print(f"spares: islands, gates and flip-flops within {reach:.1f} um of each unit "
          f"(at least {least_gates} gates and {least_flops} flip-flops)")
    print(f"spares:   {'unit':<20} {'cells':>7} {'islands':>8} {'gates':>6} {'flip-flops':>11}")
    problems = []
    for name in sorted(units, key=lambda name: (name == "top", name)):
        unit = units[name]
        unit_gates = sum(gates[island] for island in unit["islands"])
        unit_flops = sum(flops[island] for island in unit["islands"])
        short = unit_gates < least_gates or unit_flops < least_flops
        print(f"spares:   {name:<20} {unit['cells']:>7} {len(unit['islands']):>8} {unit_gates:>6} {unit_flops:>11}"
              + ("  FAIL" if short else ""))
        if short:
            problems.append(f"{name} reaches {unit_gates} gates and {unit_flops} flip-flops")
    return problems


def units_by_place(layout, masters, logic):
    """The unit of every logic cell, a cell outside any unit taking the unit of the nearest flip-flop."""
    bin_size = 5.0
    units = {}
    bins = {}
    anonymous = []
    for name in logic:
        pins = masters[layout.cells[name]].pins
        flop = "CLK" in pins and "D" in pins
        if "." in name or flop:
            units[name] = unit_of(name)
        else:
            anonymous.append(name)
        if flop:
            x, y = centre(layout, masters, name)
            bins.setdefault((int(x // bin_size), int(y // bin_size)), []).append((x, y, name))
    if not bins:
        units.update((name, "top") for name in anonymous)
        return units
    columns = [column for column, _ in bins]
    rows = [row for _, row in bins]
    for name in anonymous:
        x, y = centre(layout, masters, name)
        column, row = int(x // bin_size), int(y // bin_size)
        limit = max(abs(column - min(columns)), abs(column - max(columns)), abs(row - min(rows)), abs(row - max(rows)))
        best = None
        for ring in range(limit + 1):
            for near_column in range(column - ring, column + ring + 1):
                step = 1 if abs(near_column - column) == ring else 2 * ring
                for near_row in range(row - ring, row + ring + 1, max(step, 1)):
                    for flop_x, flop_y, flop in bins.get((near_column, near_row), ()):
                        distance = abs(flop_x - x) + abs(flop_y - y)
                        if best is None or (distance, flop) < best:
                            best = (distance, flop)
            if best is not None and best[0] <= ring * bin_size:
                break
        units[name] = unit_of(best[1])
    return units


def report_remaining(layout, masters, logic, reached, counts, change, reach, used):
    """The logic cells that the unused spares within reach still give the reference change, by unit and island."""
    remaining = {island: dict(kinds) for island, kinds in counts.items()}
    for spare in used:
        remaining[spare.island][spare.kind] -= 1
    units = units_by_place(layout, masters, logic)
    table = {}
    groups = []
    for islands, names in sorted(reached.items(), key=lambda item: (len(item[0]), item[0])):
        pool = {kind: sum(remaining[island].get(kind, 0) for island in islands) for kind in change}
        short = {kind: change[kind] - count for kind, count in pool.items() if count < change[kind]}
        members = collections.Counter(units[name] for name in names)
        for unit, count in members.items():
            row = table.setdefault(unit, {"cells": 0, "able": 0, "short": set()})
            row["cells"] += count
            if short:
                row["short"].update(short)
            else:
                row["able"] += count
        if short:
            groups.append((islands, names, short, members))

    by_kind = collections.Counter(spare.kind for spare in used)
    able = sum(row["able"] for row in table.values())
    print(f"spares: after the change ({' '.join(f'{count} {kind}' for kind, count in by_kind.items()) or 'no spares'} "
          f"used), {able} of {len(logic)} logic cells can still take the reference change within {reach:.1f} um")
    print("spares:   by unit, a cell outside every unit counted with the unit of the nearest flip-flop")
    print(f"spares:   {'unit':<20} {'cells':>7} {'able':>7} {'short':>7}  kinds short")
    for name in sorted(table, key=lambda name: (name == "top", name)):
        row = table[name]
        kinds = " ".join(kind for kind in change if kind in row["short"])
        print(f"spares:   {name:<20} {row['cells']:>7} {row['able']:>7} {row['cells'] - row['able']:>7}  {kinds}".rstrip())
    for islands, names, short, members in groups:
        place = f"island {islands[0]} alone" if len(islands) == 1 else \
            f"islands {', '.join(map(str, islands))}" if islands else "no island"
        busiest = ", ".join(f"{unit} {count}" for unit, count in members.most_common(3))
        more = f" and {len(members) - 3} more units" if len(members) > 3 else ""
        print(f"spares:   short: {len(names)} logic cells (such as {names[0]}) reach {place}, which lacks "
              f"{' '.join(f'{count} {kind}' for kind, count in short.items())} ({busiest}{more})")
    return able


def check_reference(path, layout, spares, def_file):
    reference = read_def(path, with_nets=False)
    if reference.units != layout.units:
        raise CensusError(f"{path} has {reference.units} units to the micron and {def_file} {layout.units}")
    other = {name for name in reference.cells if name.startswith("spare_")}
    problems = [f"{name} is only in {path}" for name in sorted(other - spares.keys())]
    problems += [f"{name} is only in {def_file}" for name in sorted(spares.keys() - other)]
    for name in sorted(spares.keys() & other):
        here = (layout.cells[name],) + layout.places[name]
        there = (reference.cells[name],) + reference.places.get(name, ())
        if here != there:
            problems.append(f"{name} is {' '.join(map(str, there))} in {path} and {' '.join(map(str, here))} here")
    print(f"spares: {len(spares)} cells, places and orientations against {path}: "
          + ("ok" if not problems else f"FAIL, {summary(problems)}"))
    return problems


# MAIN
def census(args):
    started = time.time()
    mix, ties, reach, spread, tied_high, change = read_settings(args.settings)
    used = read_used(args.used) if args.used else None
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    layout_time = time.time() - started
    design = read_netlist(args.netlist)
    print(f"spares: read {args.def_file} ({len(layout.cells)} components, {len(layout.members)} nets) in "
          f"{layout_time:.1f} s and {args.netlist} ({len(design.cells)} instances) in "
          f"{time.time() - started - layout_time:.1f} s")

    unknown = sorted({cell for cell in layout.cells.values() if cell not in masters})
    if unknown:
        raise CensusError(f"cells in no LEF: {' '.join(unknown[:5])}")
    unplaced = [name for name in layout.cells if name not in layout.places]
    if unplaced:
        raise CensusError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    spares, layout_logic = compare_sources(layout, design, masters, used or frozenset())
    if used is not None:
        check_used_list(args.used, used, spares, args.def_file)
    flops = flop_kinds(mix, masters)
    gate_kinds = set(mix) - flops
    known = {name: spare for name, spare in spares.items() if spare.kind in mix or spare.kind in TIE_KINDS}
    failures = []

    # ISLANDS
    problems, islands = check_islands(spares, mix, ties, masters)
    mix_text = " ".join(f"{count} {kind}" for kind, (_, count) in mix.items())
    print(f"spares: islands 1 to {islands[-1]}, each {mix_text}, one TIEHI and one TIELO: "
          + ("ok" if not problems else f"FAIL, {summary(problems)}"))
    failures += first(problems)

    # TIES
    problems, tied, opened, tie_nets = check_ties(layout, known, masters, flops, tied_high, used, args.used)
    print(f"spares: {tied} inputs tied, {opened} gate outputs open, tie cells within their islands: "
          + ("ok" if not problems else f"FAIL, {summary(problems)}"))
    failures += first(problems)

    # USED SPARES
    if used is not None:
        problems, inputs, kept = check_used(layout, masters, spares, used, args.used, flops, tie_nets)
        print(f"spares: {len(used)} used as {args.used} lists, {inputs} of their inputs on logic and {kept} tied, "
              f"each driving logic: " + ("ok" if not problems else f"FAIL, {summary(problems)}"))
        failures += first(problems)

    # FLIP-FLOPS
    problems, count = check_flops(layout, known, masters, flops, set(tie_nets.values()))
    print(f"spares: {count} flip-flops on the clock, scan_en and the scan chains: "
          + ("ok" if not problems else f"FAIL, {summary(problems)}"))
    failures += first(problems)

    # REACH AND CAPACITY
    centres = island_centres(layout, masters, spares)
    gates = {island: 0 for island in centres}
    flop_counts = {island: 0 for island in centres}
    for spare in spares.values():
        gates[spare.island] += spare.kind in gate_kinds
        flop_counts[spare.island] += spare.kind in flops
    logic = [name for name, cell in layout_logic.items() if masters[cell].kind != "BLOCK"]
    failures += first(check_spread(layout, masters, spares, centres, spread))
    problems, worst, units, reached = check_reach(layout, masters, logic, centres, reach)
    failures += problems
    counts = {island: {} for island in centres}
    for spare in spares.values():
        counts[spare.island][spare.kind] = counts[spare.island].get(spare.kind, 0) + 1
    failures += check_change(reached, counts, change, reach)
    failures += first(check_capacity(units, gates, flop_counts, reach, args.gates, args.flops))
    if used is not None:
        able = report_remaining(layout, masters, logic, reached, counts, change, reach,
                                [spares[name] for name in used])

    # TOTALS
    def area(names):
        return sum(masters[layout.cells[name]].size[0] * masters[layout.cells[name]].size[1] for name in names)

    cells = [name for name, cell in layout.cells.items() if not cell.startswith(PHYSICAL) and masters[cell].kind != "BLOCK"]
    spare_area = area(spares)
    cell_area = area(cells)
    gate_count = sum(gates.values())
    flop_count = sum(flop_counts.values())
    print(f"spares: {len(spares)} spare cells ({gate_count} gates, {flop_count} flip-flops, "
          f"{len(spares) - gate_count - flop_count} tie cells) in {len(islands)} islands, "
          f"{100 * len(spares) / len(cells):.2f}% of {len(cells)} standard cells (fill, decap, tap and macros aside), "
          f"{spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of their {cell_area:.1f} um2")

    if args.reference:
        failures += first(check_reference(args.reference, layout, spares, args.def_file))

    # RESULT
    if failures:
        return failures
    if args.table:
        write_table(args.table, args.def_file, layout, spares, mix, used, args.used)
        print(f"spares: {len(spares)} spare and tie cells written to {args.table}")
    remaining = ""
    if used is not None:
        remaining = f", {len(used)} used, {able} of {len(logic)} logic cells still in reach of the reference change"
    print(f"spares: PASS, {len(islands)} islands, {len(spares)} spare cells, {100 * len(spares) / len(cells):.2f}% of the "
          f"standard cells and {100 * spare_area / cell_area:.2f}% of their area, worst reach {worst:.2f} um{remaining} "
          f"({args.def_file})")
    return []


def write_table(path, def_file, layout, spares, mix, used=None, used_path=None):
    order = {kind: index for index, kind in enumerate(["tiehi", "tielo"] + list(mix))}
    digits = len(str(layout.units)) - 1
    rows = []
    for spare in sorted(spares.values(), key=lambda spare: (spare.island, order[spare.kind], spare.number)):
        x, y, orientation = layout.places[spare.name]
        row = (str(spare.island), spare.name, spare.cell, f"{x / layout.units:.{digits}f}",
               f"{y / layout.units:.{digits}f}", orientation)
        if used is not None:
            row += ("-" if spare.kind in TIE_KINDS else "yes" if spare.name in used else "no",)
        rows.append(row)
    header = ("island", "instance", "cell", "x_um", "y_um", "orient") + (("used",) if used is not None else ())
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    with open(path, "w") as output:
        output.write(f"# Spare cells of the layout {def_file}, written by scripts/spare_census.py\n")
        output.write("# Locations are the lower-left corners of the placed cells, in um from the die origin\n")
        if used is not None:
            output.write(f"# used: yes for a spare that the metal change connects to logic ({len(used)}, listed in "
                         f"{used_path}), no for a spare still tied, - for a tie cell\n")
        output.write("# " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        for row in rows:
            output.write("  " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--gates", type=int, default=20, help="gates that every unit must reach")
    parser.add_argument("--flops", type=int, default=2, help="flip-flops that every unit must reach")
    parser.add_argument("--reference", help="an earlier DEF of the layout, whose spares must be the same")
    parser.add_argument("--table", help="the spare table to write")
    parser.add_argument("--used", help="the spares that a metal change connects to logic, one instance a line")
    args = parser.parse_args()

    try:
        failures = census(args)
    except CensusError as error:
        failures = [str(error)]
    except Exception as error:
        traceback.print_exc()
        failures = [f"the census stopped on {type(error).__name__}: {error}"]
    if failures:
        if args.table and os.path.exists(args.table):
            os.remove(args.table)
        print(f"spares: FAIL, {', '.join(failures)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
