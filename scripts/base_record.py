#!/usr/bin/env python3
"""Canonical forms of the base record. Each digest is the sha256 of UTF-8 lines, each ending in a newline.
Components: one line per DEF component, in code-point order of the name, "NAME CELL STATUS X Y ORIENT" with the
name as the DEF writes it and X, Y in DEF database units, or "NAME CELL UNPLACED - - -". Fill, decap and tap cells
are included. The component table is this text compressed with xz and base64-encoded in lines of 76 characters
(jq -r '.component_table[]' RECORD | base64 -d | xz -d).
GDS shapes: "box (L,B;R,T)", "path (X,Y;...) w=W bx=B ex=E r=ROUND", "polygon (X,Y;...)" or "text ('STRING',TRANS) SIZE"
in KLayout's notation and GDS database units. A rectangular polygon counts as a box.
GDS cell on a layer/datatype: "shape TEXT" for each of the cell's own shapes there, sorted, then for each child
cell with shapes on that layer at any depth, by name, "cell NAME INSTANCES PLACEMENT DIGEST", where PLACEMENT is the
digest of the sorted transformations of the child's instances in this cell and DIGEST the child's own on that layer.
A layer's digest is the top cell's. GDS black boxes: "cell NAME INSTANCES PLACEMENT" for each placed cell without
shapes. Only cell names, transformations and shapes count, not dates, properties or instance names. The entries
under "cells" (instances, placement in every parent, own shapes) only help to explain a difference.
"""
import argparse
import base64
import hashlib
import json
import lzma
import os
import re
import sys
import time

import klayout.db as db

# LAYER MAP
# The ASAP7 layers as the PDK's KLayout layer properties name them
# ($FLOW_HOME/platforms/asap7/KLayout/asap7.lyp), with V0's label (29/0) and the die area (235/0)
# from the LEF/DEF layer map of the technology file beside it (asap7.lyt).
METAL_DATATYPES = {0: "", 2: " label", 3: " net", 4: " blockage", 251: " pin"}
VIA_DATATYPES = {0: "", 4: " blockage", 251: " pin"}
METALS = {16: "LIG", 17: "LISD", 19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8",
          90: "M9"}
VIAS = {18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
LAYERS = {
    (1, 0): "well", (1, 251): "well pin", (2, 0): "fin", (3, 251): "P_SUB pin",
    (7, 0): "Gate", (7, 2): "Gate label", (7, 3): "Gate net", (7, 251): "Gate pin",
    (8, 0): "Dummy", (10, 0): "GCut", (11, 0): "Active", (12, 0): "Nselect", (13, 0): "Pselect",
    (29, 0): "V0 label", (88, 0): "SDT", (88, 4): "SDT blockage", (97, 0): "SLVT", (98, 0): "LVT",
    (99, 0): "SRAMDRC", (100, 0): "BOUNDARY", (101, 0): "TEXT", (110, 0): "SRAMVT",
    (235, 0): "die area", (235, 5): "die area",
}
for number, name in METALS.items():
    LAYERS.update({(number, datatype): name + purpose for datatype, purpose in METAL_DATATYPES.items()})
for number, name in VIAS.items():
    LAYERS.update({(number, datatype): name + purpose for datatype, purpose in VIA_DATATYPES.items()})

# A metal-only change may redo the signal routing from M2 up, with every datatype of those layers.
ROUTING = {20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}

STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL|SRAM)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
OTHER_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT", "GENERATE",
                  "FOREIGN"}
SHOWN = 10


class RecordError(Exception):
    pass


def sha256(text):
    return hashlib.sha256(text.encode()).hexdigest()


def layer_kind(key):
    return "routing" if key[0] in ROUTING else "base"


def cell_kind(name, cell):
    if name.startswith("spare_"):
        return "spare"
    if cell.startswith("FILLER"):
        return "fill"
    if cell.startswith("DECAP"):
        return "decap"
    if cell.startswith("TAPCELL"):
        return "tap"
    if not STANDARD_CELL.fullmatch(cell):
        return "macro"
    return "other"


# DEF
def component_line(words, path):
    if len(words) < 3 or words[0] != "-":
        raise RecordError(f"{path}: cannot read the component statement '{' '.join(words)[:120]}'")
    name, cell = words[1], words[2]
    place = None
    index = 3
    while index < len(words):
        keyword = words[index + 1] if words[index] == "+" and index + 1 < len(words) else None
        if keyword in PLACEMENTS:
            fields = words[index + 2:index + 7]
            if place or len(fields) != 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTS \
                    or not re.fullmatch(r"-?\d+", fields[1]) or not re.fullmatch(r"-?\d+", fields[2]):
                raise RecordError(f"{path}: cannot read the placement of component {name}")
            place = f"{keyword} {fields[1]} {fields[2]} {fields[4]}"
            index += 7
        elif keyword == "UNPLACED" or keyword in OTHER_KEYWORDS:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise RecordError(f"{path}: component {name} has a statement part '{' '.join(words[index:index + 3])}' "
                              f"that cannot be read")
    return name, cell, f"{name} {cell} {place or 'UNPLACED - - -'}\n"


def read_def(path):
    found = {}
    lines = []
    kinds = dict.fromkeys(("fill", "decap", "tap", "spare", "macro", "other"), 0)
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("DESIGN", "UNITS"):
                found[words[0]] = words[-2]
            elif words[0] == "DIEAREA":
                while words[-1] != ";":
                    line = next(stream, None)
                    if line is None:
                        raise RecordError(f"{path} ends inside its DIEAREA statement")
                    words += line.split()
                found["DIEAREA"] = " ".join(words[1:-1])
            elif words[0] == "COMPONENTS":
                expected = int(words[1])
                break
        else:
            raise RecordError(f"{path} has no COMPONENTS section")

        statement = []
        for line in stream:
            words = line.split()
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words and words[-1] == ";" and not statement and ";" not in words[:-1]:
                statements = [words[:-1]]
            else:
                statements = []
                for word in words:
                    if word == ";":
                        statements.append(statement)
                        statement = []
                    else:
                        statement.append(word)
            for words in statements:
                name, cell, text = component_line(words, path)
                kinds[cell_kind(name, cell)] += 1
                lines.append(text)
        else:
            raise RecordError(f"{path} ends inside its COMPONENTS section")
    if statement:
        raise RecordError(f"{path}: the COMPONENTS section ends inside a statement")

    missing = [keyword for keyword in ("DESIGN", "UNITS", "DIEAREA") if keyword not in found]
    if missing:
        raise RecordError(f"{path} has no {' or '.join(missing)} statement")
    if len(lines) != expected:
        raise RecordError(f"{path} declares {expected} components and lists {len(lines)}")
    lines.sort()
    for previous, line in zip(lines, lines[1:]):
        if previous.split(" ", 1)[0] == line.split(" ", 1)[0]:
            raise RecordError(f"{path} lists component {line.split(' ', 1)[0]} twice")
    text = "".join(lines)
    return {
        "design": found["DESIGN"],
        "units": int(found["UNITS"]),
        "die_area": found["DIEAREA"],
        "components": len(lines),
        "kinds": kinds,
        "sha256": sha256(text),
    }, text


# GDS
def shape_text(shape, cell, key):
    if shape.is_box():
        return "box " + shape.box.to_s()
    if shape.is_path():
        return "path " + shape.path.to_s()
    if shape.is_polygon():
        polygon = shape.polygon
        return "box " + polygon.bbox().to_s() if polygon.is_box() else "polygon " + polygon.to_s()
    if shape.is_text():
        text = shape.text
        return f"text {text.to_s()} {text.size}"
    raise RecordError(f"cell {cell.name} has a shape on {key[0]}/{key[1]} that is not a box, path, polygon or text")


def read_gds(path, design):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [design]:
        raise RecordError(f"{path} has the top cells {', '.join(cell.name for cell in tops) or 'none'}, "
                          f"not the DEF's design {design} alone")
    top = tops[0]

    # Own shapes of every cell, layer by layer
    keys = {}
    own = {}
    unknown = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        for cell in layout.each_cell():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            if key not in LAYERS:
                unknown.add(f"{key[0]}/{key[1]}")
                continue
            lines = sorted(shape_text(shape, cell, key) for shape in shapes.each())
            own[cell.cell_index(), layer] = (len(lines), "".join(f"shape {line}\n" for line in lines))
            keys[layer] = key
    if unknown:
        raise RecordError(f"{path} has shapes on layers that the ASAP7 layer map does not know: "
                          f"{', '.join(sorted(unknown))}")

    # Placements of every child in every parent
    placements = {}
    for parent in layout.each_cell():
        if not parent.child_instances():
            continue
        transformations = {}
        for instance in parent.each_inst():
            index, _, transformation = instance.cell_inst.to_s().partition(" ")
            transformations.setdefault(int(index[1:]), []).append(transformation)
        for child, lines in transformations.items():
            lines.sort()
            placements[parent.cell_index(), child] = (len(lines), sha256("".join(line + "\n" for line in lines)))

    # Digests from the leaves up
    children = {}
    for parent, child in placements:
        children.setdefault(parent, []).append(child)
    for parent in children:
        children[parent].sort(key=lambda index: layout.cell(index).name)
    deep = {}
    for index in layout.each_cell_bottom_up():
        for layer in keys:
            count, text = own.get((index, layer), (0, ""))
            lines = [text]
            for child in children.get(index, []):
                if (child, layer) in deep:
                    instances, placement = placements[index, child]
                    lines.append(f"cell {layout.cell(child).name} {instances} {placement} {deep[child, layer]}\n")
            if count or len(lines) > 1:
                deep[index, layer] = sha256("".join(lines))

    layers = {}
    for layer, key in sorted(keys.items(), key=lambda item: item[1]):
        if (top.cell_index(), layer) not in deep:
            continue
        placed = sum(placements[top.cell_index(), child][0] for child in children.get(top.cell_index(), [])
                     if (child, layer) in deep)
        layers[f"{key[0]}/{key[1]}"] = {
            "name": LAYERS[key],
            "kind": layer_kind(key),
            "sha256": deep[top.cell_index(), layer],
            "shapes": own.get((top.cell_index(), layer), (0, ""))[0],
            "instances": placed,
        }

    # Cells for the differences, and the cells without layout
    cells = {}
    black_boxes = []
    for index in sorted(layout.each_cell_bottom_up(), key=lambda index: layout.cell(index).name):
        name = layout.cell(index).name
        parents = [(layout.cell(parent).name, placement) for (parent, child), placement in placements.items()
                   if child == index]
        if not parents:
            continue
        instances = sum(count for _, (count, _) in parents)
        placement = sha256("".join(f"{parent} {count} {digest}\n" for parent, (count, digest) in sorted(parents)))
        shapes = "".join(f"{keys[layer][0]}/{keys[layer][1]} {sha256(own[index, layer][1])}\n"
                         for layer in sorted(keys, key=keys.get) if (index, layer) in own)
        cells[name] = {"instances": instances, "placement": placement, "layout": sha256(shapes)}
        if not any((index, layer) in deep for layer in keys):
            black_boxes.append(f"cell {name} {instances} {placement}\n")
    return {
        "reader": f"KLayout {db.__version__}",
        "top": top.name,
        "dbu": layout.dbu,
        "layers": layers,
        "black_boxes": {"cells": [line.split()[1] for line in black_boxes], "sha256": sha256("".join(black_boxes))},
        "cells": cells,
    }


# WRITE
def write(args):
    start = time.time()
    layout, text = read_def(args.def_file)
    gds = read_gds(args.gds, layout["design"])
    table = base64.b64encode(lzma.compress(text.encode())).decode()
    record = {
        "forms": __doc__.strip().split("\n"),
        "written_by": "scripts/base_record.py",
        "commit": args.commit,
        "versions": " ".join(args.versions.split()),
        "threads": " ".join(args.threads.split()),
        "def": {"file": args.def_file, **layout},
        "gds": {"file": args.gds, **gds},
        "component_table": [table[offset:offset + 76] for offset in range(0, len(table), 76)],
    }
    with open(args.out + ".new", "w") as stream:
        json.dump(record, stream, indent=1)
        stream.write("\n")
    os.replace(args.out + ".new", args.out)
    base = sum(1 for layer in gds["layers"].values() if layer["kind"] == "base")
    print(f"base: wrote {args.out}: {layout['components']} components "
          f"({', '.join(f'{count} {kind}' for kind, count in layout['kinds'].items())}), "
          f"{base} base and {len(gds['layers']) - base} routing layers, in {time.time() - start:.0f} s")
    return 0


# CHECK
def read_record(path):
    try:
        with open(path) as stream:
            record = json.load(stream)
        table = lzma.decompress(base64.b64decode("".join(record["component_table"]))).decode()
        for section, item in (("def", "kinds"), ("gds", "layers"), ("gds", "cells"), ("gds", "black_boxes")):
            if item not in record[section]:
                raise RecordError(f"{path} has no {section} {item}")
    except (OSError, ValueError, KeyError, TypeError, lzma.LZMAError) as error:
        raise RecordError(f"cannot read the record {path}: {error}")
    if sha256(table) != record["def"]["sha256"]:
        raise RecordError(f"the component table of {path} does not match its digest")
    return record, table


def components(text):
    return dict(line.split(" ", 1) for line in text.splitlines())


def compare_components(recorded, now):
    differences = {}
    for name in set(recorded) | set(now):
        if recorded.get(name) != now.get(name):
            cell = (recorded.get(name) or now.get(name)).split(" ", 1)[0]
            differences[name] = cell_kind(name, cell)
    for kind in dict.fromkeys(differences.values()):
        names = [name for name in differences if differences[name] == kind]
        counts = {"only in the record": sum(1 for name in names if name not in now),
                  "only now": sum(1 for name in names if name not in recorded)}
        counts["changed"] = len(names) - sum(counts.values())
        print(f"base: {kind} components that differ: "
              + ", ".join(f"{count} {state}" for state, count in counts.items() if count))
    # Fill differences follow the cells that displaced them, so those are listed first.
    shown = sorted(differences, key=lambda name: (differences[name] in ("fill", "decap"), name))
    for name in shown[:SHOWN]:
        print(f"base: component {name}: {recorded.get(name, 'absent')} in the record, {now.get(name, 'absent')} now")
    if len(shown) > SHOWN:
        print(f"base: and {len(shown) - SHOWN} more components")
    return len(differences)


def check(args):
    start = time.time()
    record, table = read_record(args.record)
    print(f"base: record {args.record} of commit {record['commit']}")
    for item in ("versions", "threads"):
        given = getattr(args, item)
        given = given if given is None else " ".join(given.split())
        if given is None:
            print(f"base: note, the {item} were not given, so are not compared")
        elif given != record[item]:
            print(f"base: warning, the {item} differ: '{record[item]}' in the record, '{given}' now")

    failed = []
    layout, text = read_def(args.def_file)
    recorded_layout = record["def"]
    for item in ("design", "units", "die_area"):
        if layout[item] != recorded_layout[item]:
            print(f"base: DEF {item} differs: {recorded_layout[item]} in the record, {layout[item]} now")
            failed.append(f"the DEF {item}")
    if layout["sha256"] == recorded_layout["sha256"]:
        print(f"base: DEF components as recorded, {layout['components']} of them")
    else:
        print(f"base: DEF components differ: sha256 {recorded_layout['sha256']} in the record, {layout['sha256']} now, "
              f"{recorded_layout['components']} components in the record, {layout['components']} now")
        count = compare_components(components(table), components(text))
        failed.append(f"{count} DEF component{'s' if count > 1 else ''}")

    gds = read_gds(args.gds, layout["design"])
    recorded_gds = record["gds"]
    # The shapes are digested in KLayout's notation, which a new release could write differently.
    if gds["reader"] != recorded_gds.get("reader"):
        print(f"base: warning, the GDS was read by {recorded_gds.get('reader')} for the record, {gds['reader']} now")
    for item in ("top", "dbu"):
        if gds[item] != recorded_gds[item]:
            print(f"base: GDS {item} differs: {recorded_gds[item]} in the record, {gds[item]} now")
            failed.append(f"the GDS {item}")
    layers = recorded_gds["layers"]
    keys = sorted(set(layers) | set(gds["layers"]), key=lambda key: tuple(map(int, key.split("/"))))
    base_layers = []
    routing_layers = []
    differing = []
    for key in keys:
        recorded, now = layers.get(key), gds["layers"].get(key)
        name = (recorded or now)["name"]
        # A layer counts as base if either the record or this script's map says so.
        base = "base" in (layer_kind(tuple(map(int, key.split("/")))), (recorded or {}).get("kind"))
        (base_layers if base else routing_layers).append(key)
        if recorded and now and recorded["sha256"] == now["sha256"]:
            continue
        differing.append(key)
        if not recorded or not now:
            detail = "only in the record" if recorded else "only now"
        else:
            detail = (f"{recorded['shapes']} shapes and {recorded['instances']} instances in the top cell "
                      f"in the record, {now['shapes']} and {now['instances']} now")
        if base:
            print(f"base: GDS base layer {key} {name} differs: {detail}")
        else:
            print(f"base: GDS routing layer {key} {name} differs, for information only: {detail}")
    base_differing = [key for key in differing if key in base_layers]
    routing_differing = len(differing) - len(base_differing)
    if base_differing:
        names = ", ".join(f"{key} {(layers.get(key) or gds['layers'][key])['name']}" for key in base_differing[:4])
        failed.append(f"{len(base_differing)} GDS base layer{'s' if len(base_differing) > 1 else ''} ({names}"
                      + (", ..." if len(base_differing) > 4 else "") + ")")
    else:
        print(f"base: GDS base layers as recorded, {len(base_layers)} of them, "
              f"and {routing_differing} of {len(routing_layers)} routing layers differ")
    if gds["black_boxes"]["sha256"] != recorded_gds["black_boxes"]["sha256"]:
        print(f"base: GDS black boxes differ: {', '.join(recorded_gds['black_boxes']['cells'])} in the record, "
              f"{', '.join(gds['black_boxes']['cells'])} now")
        failed.append("the GDS black boxes")

    cells = recorded_gds["cells"]
    changed = []
    for name in sorted(set(cells) | set(gds["cells"])):
        recorded, now = cells.get(name), gds["cells"].get(name)
        if not recorded or not now:
            changed.append(f"{name} {'only in the record' if recorded else 'only now'}")
        elif recorded != now:
            parts = []
            if recorded["instances"] != now["instances"]:
                parts.append(f"{recorded['instances']} instances in the record, {now['instances']} now")
            elif recorded["placement"] != now["placement"]:
                parts.append(f"{now['instances']} instances placed differently")
            if recorded["layout"] != now["layout"]:
                parts.append("own shapes differ")
            changed.append(f"{name} {', '.join(parts)}")
    for line in changed[:SHOWN]:
        print(f"base: GDS cell {line}")
    if len(changed) > SHOWN:
        print(f"base: and {len(changed) - SHOWN} more GDS cells")

    seconds = time.time() - start
    if failed:
        summary = failed[0] if len(failed) == 1 else ", ".join(failed[:-1]) + " and " + failed[-1]
        single = len(failed) == 1 and re.match(r"(1|the) ", failed[0])
        print(f"base: FAIL, {summary} {'differs' if single else 'differ'} from the record, in {seconds:.0f} s")
        return 1
    print(f"base: PASS, {layout['components']} components, the die area and {len(base_layers)} GDS base layers as "
          f"recorded ({routing_differing} of {len(routing_layers)} routing layers differ), in {seconds:.0f} s")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--def", dest="def_file", required=True)
    writer.add_argument("--gds", required=True)
    writer.add_argument("--versions", required=True)
    writer.add_argument("--threads", required=True)
    writer.add_argument("--commit", required=True)
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--record", required=True)
    checker.add_argument("--def", dest="def_file", required=True)
    checker.add_argument("--gds", required=True)
    checker.add_argument("--versions")
    checker.add_argument("--threads")
    args = parser.parse_args()

    try:
        return write(args) if args.command == "write" else check(args)
    except (RecordError, OSError, ValueError, KeyError) as error:
        print(f"base: FAIL, cannot {args.command}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
