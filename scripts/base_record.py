#!/usr/bin/env python3
"""Canonical forms of the base record, form 2. Each digest is the sha256 of UTF-8 lines, each ending in a newline,
in 64 hexadecimal digits. A short digest is the first 16 of them and only tells where a difference lies.
Components: one line per DEF component, in code-point order of the name, "NAME CELL STATUS X Y ORIENT" with the
name as the DEF writes it and X, Y in DEF database units, or "NAME CELL UNPLACED - - -". Fill, decap and tap cells
are included. The record holds the digest of all lines and short digests of the lines of each region, never the
lines themselves.
Kinds: spare (named spare_*), fill (FILLER*), decap (DECAP*), tap (TAPCELL*), macro (not an ASAP7 standard cell),
other.
Bands: band K spans ORIGIN + K*PITCH <= Y < ORIGIN + (K+1)*PITCH, with ORIGIN the lowest Y of the die area and
PITCH the smallest distance between two row origins, both in DEF database units under def.bands and in GDS database
units under gds.bands. A component belongs to the band of its Y, and unplaced components to the band "unplaced".
An entry of def.bands.entries is "K SHORT KIND=COUNT ..." for every band with components, in order of K, with the
kinds that occur there.
Units and islands: a component whose name contains a "." belongs to the unit named by the text before the first
".", and a component named spare_I_KIND_N to the spare island I. Their entries, under def.regions, are
"NAME COUNT SHORT".
GDS shapes: "box (L,B;R,T)", "path (X,Y;...) w=W bx=B ex=E r=ROUND", "polygon (X,Y;...)" or "text ('STRING',TRANS) SIZE"
in KLayout's notation and GDS database units. A rectangular polygon counts as a box.
GDS cell on a layer/datatype other than 19/0: "shape TEXT" for each of the cell's own shapes there, sorted, then
for each child cell with shapes on that layer at any depth, by name, "cell NAME INSTANCES PLACEMENT DIGEST", where
PLACEMENT is the digest of the sorted transformations of the child's instances in this cell and DIGEST the child's
own on that layer. The layer's digest is the top cell's.
M1 (19/0) as merged geometry: the polygons of 19/0 in the top cell and in every cell below it at any depth, via
cells included, flattened into the top cell's coordinates, cut into the bands (band K keeps the part with
ORIGIN + K*PITCH <= Y <= ORIGIN + (K+1)*PITCH, across the whole layout), and merged band by band with KLayout's
default settings. Each merged polygon is written as "(X,Y;...)" in KLayout's notation (holes follow "/"), and a
band's lines are sorted. The layer's digest covers "band K" followed by the band's lines for every band with M1, in
order of K, and an entry of its bands is "K POLYGONS SHORT", the short digest covering the band's lines alone.
GDS black boxes: "cell NAME INSTANCES PLACEMENT" for each placed cell without shapes. Only cell names,
transformations and shapes count, not dates, properties or instance names. The entries of gds.cells,
"NAME INSTANCES PLACEMENT LAYOUT" with short digests of the placement in every parent and of the own shapes, only
help to explain a difference.
Versions: versions_sha256 is the digest of one line, the tool versions given to the writer with every run of white
space made a single space. That line ends the versions file that the writer writes with the record.
"""
import argparse
import hashlib
import json
import os
import re
import sys
import time
import traceback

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
STACK = {name: 2 * int(name[1:]) - 2 for name in METALS.values() if name[1:].isdigit()}
STACK.update({name: 2 * int(name[1:]) - 1 for name in VIAS.values()})

# M1 is compared as the mask draws it, so a via landing inside a pin can come and go.
MERGED = (19, 0)

FORM = 2
SHORT = 16
KINDS = ("fill", "decap", "tap", "spare", "macro", "other")
STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL|SRAM)")
SPARE = re.compile(r"spare_([^_]+)_.+_\d+")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
OTHER_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT", "GENERATE",
                  "FOREIGN"}
SHOWN = 10


class RecordError(Exception):
    pass


def sha256(text):
    return hashlib.sha256(text.encode()).hexdigest()


def short(text):
    return sha256(text)[:SHORT]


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


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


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
    return f"{name} {cell} {place or 'UNPLACED - - -'}\n"


def read_def(path):
    found = {}
    rows = set()
    lines = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("DESIGN", "UNITS"):
                found[words[0]] = words[-2]
            elif words[0] == "ROW":
                if len(words) < 6 or not re.fullmatch(r"-?\d+", words[4]):
                    raise RecordError(f"{path}: cannot read the row statement '{line.strip()[:120]}'")
                rows.add(int(words[4]))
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
                lines.append(component_line(words, path))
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
    corners = re.findall(r"\( (-?\d+) (-?\d+) \)", found["DIEAREA"])
    if len(corners) < 2:
        raise RecordError(f"{path}: cannot read the die area '{found['DIEAREA']}'")
    steps = [upper - lower for lower, upper in zip(sorted(rows), sorted(rows)[1:])]
    kinds = dict.fromkeys(KINDS, 0)
    for line in lines:
        name, cell = line.split(" ", 2)[:2]
        kinds[cell_kind(name, cell)] += 1
    return {
        "design": found["DESIGN"],
        "units": int(found["UNITS"]),
        "die_area": found["DIEAREA"],
        "components": len(lines),
        "kinds": kinds,
        "sha256": sha256("".join(lines)),
        "bottom": min(int(y) for _, y in corners),
        "pitch": min(steps) if steps else None,
    }, lines


def band_name(y, origin, pitch):
    return str((y - origin) // pitch)


def band_key(band):
    return (1, 0) if band == "unplaced" else (0, int(band))


def regions(lines, origin, pitch):
    bands = {}
    units = {}
    islands = {}
    for line in lines:
        name, cell, status, _, y, _ = line.split()
        band = "unplaced" if status == "UNPLACED" else band_name(int(y), origin, pitch)
        bands.setdefault(band, []).append((cell_kind(name, cell), line))
        if "." in name:
            units.setdefault(name.split(".", 1)[0], []).append(line)
        spare = SPARE.fullmatch(name)
        if spare:
            islands.setdefault(spare.group(1), []).append(line)

    band_entries = []
    for band in sorted(bands, key=band_key):
        counts = dict.fromkeys(KINDS, 0)
        for kind, _ in bands[band]:
            counts[kind] += 1
        band_entries.append(f"{band} {short(''.join(line for _, line in bands[band]))} "
                            + " ".join(f"{kind}={count}" for kind, count in counts.items() if count))
    return {
        "bands": band_entries,
        "units": [f"{unit} {len(units[unit])} {short(''.join(units[unit]))}" for unit in sorted(units)],
        "islands": [f"{island} {len(islands[island])} {short(''.join(islands[island]))}"
                    for island in sorted(islands, key=lambda name: (not name.isdigit(), name.zfill(12)))],
    }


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


class BandReceiver(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        # The region passed in lives only during this call.
        self.tiles[iy] = (tile.dup(), obj.dup())


def merged_bands(layout, top, layer, origin, pitch, jobs):
    extent = top.bbox_per_layer(layer)
    if extent.empty():
        return {}
    first = (extent.bottom - origin) // pitch
    count = -((origin - extent.top) // pitch) - first
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = jobs
    shapes = top.begin_shapes_rec(layer)
    shapes.remove_properties()
    processor.input("layer", shapes)
    processor.tile_origin(extent.left * layout.dbu, (origin + first * pitch) * layout.dbu)
    processor.tile_size(extent.width() * layout.dbu, pitch * layout.dbu)
    processor.tiles(1, count)
    receiver = BandReceiver()
    processor.output("bands", receiver)
    processor.queue("_output(bands, (layer & _tile).merged)")
    processor.execute("M1 bands")

    bands = {}
    for index in range(count):
        if index not in receiver.tiles:
            raise RecordError(f"the merge of M1 returned no result for band {first + index}")
        tile, region = receiver.tiles[index]
        bottom = origin + (first + index) * pitch
        if tile.left > extent.left or tile.right < extent.right or tile.bottom != bottom or tile.top != bottom + pitch:
            raise RecordError(f"the merge of M1 cut band {first + index} as {tile.to_s()}, not as the band")
        lines = sorted(polygon.downcast().to_s() + "\n" for polygon in region.each())
        if lines:
            bands[first + index] = lines
    return bands


def read_gds(path, design, band_grid, jobs):
    layout = db.Layout()
    layout.read(path)
    bands = band_grid(layout.dbu)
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
        entry = {"name": LAYERS[key], "kind": layer_kind(key)}
        if key == MERGED:
            merged = merged_bands(layout, top, layer, bands["origin"], bands["pitch"], jobs)
            entry["form"] = "merged"
            entry["sha256"] = sha256("".join(f"band {band}\n" + "".join(lines) for band, lines in merged.items()))
            entry["polygons"] = sum(len(lines) for lines in merged.values())
            entry["bands"] = [f"{band} {len(lines)} {short(''.join(lines))}" for band, lines in merged.items()]
        else:
            entry["sha256"] = deep[top.cell_index(), layer]
            entry["shapes"] = own.get((top.cell_index(), layer), (0, ""))[0]
            entry["instances"] = sum(placements[top.cell_index(), child][0]
                                     for child in children.get(top.cell_index(), []) if (child, layer) in deep)
        layers[f"{key[0]}/{key[1]}"] = entry

    # Cells for the differences, and the cells without layout
    cells = []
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
        cells.append(f"{name} {instances} {placement[:SHORT]} {short(shapes)}")
        if not any((index, layer) in deep for layer in keys):
            black_boxes.append(f"cell {name} {instances} {placement}\n")
    return {
        "reader": f"KLayout {db.__version__}",
        "top": top.name,
        "dbu": layout.dbu,
        "bands": bands,
        "layers": layers,
        "black_boxes": {"cells": [line.split()[1] for line in black_boxes], "sha256": sha256("".join(black_boxes))},
        "cells": cells,
    }


def gds_bands(origin, pitch, units, dbu):
    scaled = [value / units / dbu for value in (origin, pitch)]
    if any(abs(value - round(value)) > 1e-6 for value in scaled):
        raise RecordError(f"the band origin {origin} and pitch {pitch} (DEF units of 1/{units} um) are not whole "
                          f"multiples of the GDS database unit {dbu} um")
    return {"origin": round(scaled[0]), "pitch": round(scaled[1])}


# VERSIONS
def versions_line(text):
    return " ".join(text.split()) + "\n"


def read_versions_file(path):
    with open(path) as stream:
        lines = [line for line in stream if line.strip() and not line.startswith("#")]
    if len(lines) != 1:
        raise RecordError(f"{path} holds {len(lines)} version lines, not one")
    return versions_line(lines[0])


# WRITE
def previous_match(path, layout, gds, versions):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
        previous = json.loads(data)
        layers = previous["gds"]["layers"]
        merged = f"{MERGED[0]}/{MERGED[1]}"
        kept = [key for key in layers if previous.get("form", 1) == FORM or key != merged]
        pairs = [(f"the DEF {item}", previous["def"][item], layout[item])
                 for item in ("design", "units", "die_area", "sha256")]
        pairs += [(f"the GDS {item}", previous["gds"][item], gds[item]) for item in ("top", "dbu")]
        pairs.append(("the GDS black boxes", previous["gds"]["black_boxes"]["sha256"], gds["black_boxes"]["sha256"]))
        pairs += [(f"GDS layer {key}", layers[key]["sha256"], gds["layers"].get(key, {}).get("sha256"))
                  for key in kept]
        pairs += [(f"GDS layer {key}", None, "present") for key in gds["layers"] if key not in layers]
        commit = previous["commit"]
        same_versions = previous.get("versions_sha256") == versions or \
            "versions" in previous and sha256(versions_line(previous["versions"])) == versions
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise RecordError(f"cannot read the previous record {path}: {error}")
    differing = [item for item, was, now in pairs if was != now]
    if differing:
        raise RecordError(f"this build does not match the previous record {path} in {', '.join(differing[:6])}"
                          + (", ..." if len(differing) > 6 else ""))
    changed = sorted(set(layers) - set(kept))
    return {
        "file": path,
        "sha256": hashlib.sha256(data).hexdigest(),
        "commit": commit,
        "form": previous.get("form", 1),
        "matched": f"the DEF components, the die area, the black boxes and {len(kept)} GDS layers have the digests "
                   f"of the previous record" + (f", and {', '.join(changed)} changed its form" if changed else "")
                   + f", with {'the same' if same_versions else 'other'} tool versions",
    }


def write(args):
    start = time.time()
    layout, lines = read_def(args.def_file)
    if layout["pitch"] is None:
        raise RecordError(f"{args.def_file} has fewer than two row origins, so the bands have no pitch")
    bands = {"origin": layout.pop("bottom"), "pitch": layout.pop("pitch")}
    gds = read_gds(args.gds, layout["design"],
                   lambda dbu: gds_bands(bands["origin"], bands["pitch"], layout["units"], dbu), args.jobs)
    found = regions(lines, bands["origin"], bands["pitch"])
    versions = versions_line(args.versions)
    previous = previous_match(args.previous, layout, gds, sha256(versions)) if args.previous else None
    record = {
        "forms": __doc__.strip().split("\n"),
        "form": FORM,
        "written_by": "scripts/base_record.py",
        "commit": args.commit,
        **({"head": args.head} if args.head else {}),
        **({"previous": previous} if previous else {}),
        "versions_sha256": sha256(versions),
        "threads": " ".join(args.threads.split()),
        "def": {"file": args.def_file, **layout, "bands": {**bands, "entries": found["bands"]},
                "regions": {"units": found["units"], "spare_islands": found["islands"]}},
        "gds": {"file": args.gds, **gds},
    }

    with open(args.versions_file + ".new", "w") as stream:
        stream.write(f"# Generated by scripts/base_record.py write with the base record of commit {args.commit[:12]}, "
                     f"which holds the sha256 of the line below. Do not edit.\n")
        stream.write(versions)
    with open(args.out + ".new", "w") as stream:
        json.dump(record, stream, indent=1)
        stream.write("\n")
    os.replace(args.versions_file + ".new", args.versions_file)
    os.replace(args.out + ".new", args.out)
    base = sum(1 for layer in gds["layers"].values() if layer["kind"] == "base")
    kinds = ", ".join(f"{count} {kind}" for kind, count in layout["kinds"].items())
    print(f"base: wrote {args.out} ({os.path.getsize(args.out) // 1024} kB) and {args.versions_file}: "
          f"{layout['components']} components ({kinds}) in {len(found['bands'])} bands, {base} base and "
          f"{len(gds['layers']) - base} routing layers, in {time.time() - start:.0f} s")
    if previous:
        print(f"base: {previous['matched']} ({args.previous}, sha256 {previous['sha256']})")
    return 0


# CHECK
def read_record(path):
    try:
        with open(path) as stream:
            record = json.load(stream)
        if record.get("form") != FORM:
            raise RecordError(f"{path} is a record of form {record.get('form', 1)}, and this script reads form {FORM}")
        for section, items in (("def", ("design", "units", "die_area", "components", "sha256", "bands", "regions")),
                               ("gds", ("top", "dbu", "bands", "layers", "cells", "black_boxes"))):
            for item in items:
                if item not in record[section]:
                    raise RecordError(f"{path} has no {section} {item}")
        for item in ("commit", "versions_sha256", "threads"):
            if item not in record:
                raise RecordError(f"{path} has no {item}")
        for section, item in (("def", "origin"), ("def", "pitch"), ("gds", "origin"), ("gds", "pitch")):
            if not isinstance(record[section]["bands"][item], int) or record[section]["bands"]["pitch"] <= 0:
                raise RecordError(f"{path} has no valid {section} band {item}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise RecordError(f"cannot read the record {path}: {error}")
    return record


def entries(lines):
    return {line.split(" ", 1)[0]: line.split(" ", 1)[1] for line in lines}


def band_range(band, bands, scale):
    if band == "unplaced":
        return "band unplaced"
    bottom = bands["origin"] + int(band) * bands["pitch"]
    return f"band {band} (y {bottom * scale:.3f} to {(bottom + bands['pitch']) * scale:.3f} um)"


def compare_regions(recorded, now, bands, units):
    scale = 1 / units
    differing = []
    recorded_bands, now_bands = entries(recorded["bands"]["entries"]), entries(now["bands"])
    for band in sorted(set(recorded_bands) | set(now_bands), key=band_key):
        was, current = recorded_bands.get(band), now_bands.get(band)
        if was == current:
            continue
        differing.append(band)
        was_kinds = was.split(" ", 1)[1] if was else "no components"
        now_kinds = current.split(" ", 1)[1] if current else "no components"
        if len(differing) <= SHOWN:
            print(f"base: components differ in {band_range(band, bands, scale)}: {was_kinds} in the record, "
                  + ("the same kinds now" if was_kinds == now_kinds else f"{now_kinds} now"))
    if len(differing) > SHOWN:
        print(f"base: and components differ in {len(differing) - SHOWN} more bands")

    for label, recorded_lines, now_lines in (("unit", recorded["regions"]["units"], now["units"]),
                                             ("spare island", recorded["regions"]["spare_islands"], now["islands"])):
        was, current = entries(recorded_lines), entries(now_lines)
        for name in sorted(set(was) | set(current)):
            if was.get(name) != current.get(name):
                counts = [(lines.get(name) or "0 -").split()[0] for lines in (was, current)]
                print(f"base: components differ in {label} {name}: {counts[0]} in the record, {counts[1]} now")
    return differing


def check(args):
    start = time.time()
    record = read_record(args.record)
    print(f"base: record {args.record} of commit {record['commit']}")
    versions_file = args.versions_file or "the versions file written with it"
    if args.versions_file:
        if sha256(read_versions_file(args.versions_file)) != record["versions_sha256"]:
            print(f"base: warning, {args.versions_file} does not hold the tool versions of the record")
    if args.versions is None:
        print("base: note, the tool versions were not given, so are not compared")
    elif sha256(versions_line(args.versions)) != record["versions_sha256"]:
        print(f"base: warning, the tool versions differ from those of the record, which {versions_file} lists")
    if args.threads is None:
        print("base: note, the threads were not given, so are not compared")
    elif " ".join(args.threads.split()) != record["threads"]:
        print(f"base: warning, the threads differ: '{record['threads']}' in the record, "
              f"'{' '.join(args.threads.split())}' now")

    failed = []
    layout, lines = read_def(args.def_file)
    recorded_layout = record["def"]
    for item in ("design", "units", "die_area"):
        if layout[item] != recorded_layout[item]:
            print(f"base: DEF {item} differs: {recorded_layout[item]} in the record, {layout[item]} now")
            failed.append((f"the DEF {item}", False))
    if layout["sha256"] == recorded_layout["sha256"]:
        print(f"base: DEF components as recorded, {layout['components']} of them")
    else:
        print(f"base: DEF components differ: sha256 {recorded_layout['sha256']} in the record, {layout['sha256']} now, "
              f"{recorded_layout['components']} components in the record, {layout['components']} now")
        bands = recorded_layout["bands"]
        differing = compare_regions(recorded_layout, regions(lines, bands["origin"], bands["pitch"]), bands,
                                    recorded_layout["units"])
        named = ", ".join(differing[:4]) + (", ..." if len(differing) > 4 else "")
        failed.append((f"the DEF components in {plural(len(differing), 'band')} ({named})" if differing
                       else "the DEF components", True))

    gds = read_gds(args.gds, layout["design"], lambda dbu: record["gds"]["bands"], args.jobs)
    recorded_gds = record["gds"]
    # The shapes are digested in KLayout's notation, which a new release could write differently.
    if gds["reader"] != recorded_gds.get("reader"):
        print(f"base: warning, the GDS was read by {recorded_gds.get('reader')} for the record, {gds['reader']} now")
    for item in ("top", "dbu"):
        if gds[item] != recorded_gds[item]:
            print(f"base: GDS {item} differs: {recorded_gds[item]} in the record, {gds[item]} now")
            failed.append((f"the GDS {item}", False))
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
        elif "bands" in recorded:
            detail = f"{recorded['polygons']} merged polygons in the record, {now['polygons']} now"
        else:
            detail = (f"{recorded['shapes']} shapes and {recorded['instances']} instances in the top cell "
                      f"in the record, {now['shapes']} and {now['instances']} now")
        if base:
            print(f"base: GDS base layer {key} {name} differs: {detail}")
        else:
            print(f"base: GDS routing layer {key} {name} differs, for information only: {detail}")
        if recorded and now and "bands" in recorded:
            was, current = entries(recorded["bands"]), entries(now.get("bands", []))
            bands = [band for band in sorted(set(was) | set(current), key=int) if was.get(band) != current.get(band)]
            scale = recorded_gds["dbu"]
            for band in bands[:SHOWN]:
                counts = [(lines.get(band) or "0 -").split()[0] for lines in (was, current)]
                print(f"base: GDS base layer {key} {name} differs in {band_range(band, recorded_gds['bands'], scale)}: "
                      f"{counts[0]} polygons in the record, {counts[1]} now")
            if len(bands) > SHOWN:
                print(f"base: and {key} {name} differs in {len(bands) - SHOWN} more bands")
    base_differing = [key for key in differing if key in base_layers]
    routing_differing = [key for key in differing if key in routing_layers]
    if base_differing:
        names = ", ".join(f"{key} {(layers.get(key) or gds['layers'][key])['name']}" for key in base_differing[:4])
        failed.append((f"{plural(len(base_differing), 'GDS base layer')} ({names}"
                       + (", ..." if len(base_differing) > 4 else "") + ")", len(base_differing) > 1))
    else:
        print(f"base: GDS base layers as recorded, {len(base_layers)} of them, "
              f"and {len(routing_differing)} of {len(routing_layers)} routing layers differ")
    if routing_differing:
        drawn = {(layers.get(key) or gds["layers"][key])["name"] for key in routing_differing if key.endswith("/0")}
        others = [f"{key} {(layers.get(key) or gds['layers'][key])['name']}" for key in routing_differing
                  if not key.endswith("/0")]
        print("base: routing layers that differ from the record (masks to remake): "
              + " ".join(sorted(drawn, key=lambda name: STACK.get(name, 99))))
        if others:
            print(f"base: routing pin, label and other purposes that differ: {', '.join(others)}")
        # The start of a metal-only change must be the masks themselves, routing included.
        if args.whole:
            failed.append((f"{plural(len(routing_differing), 'GDS routing layer')} (start of a change)",
                           len(routing_differing) > 1))
    if gds["black_boxes"]["sha256"] != recorded_gds["black_boxes"]["sha256"]:
        print(f"base: GDS black boxes differ: {', '.join(recorded_gds['black_boxes']['cells'])} in the record, "
              f"{', '.join(gds['black_boxes']['cells'])} now")
        failed.append(("the GDS black boxes", True))

    cells = entries(recorded_gds["cells"])
    now_cells = entries(gds["cells"])
    changed = []
    for name in sorted(set(cells) | set(now_cells)):
        recorded, now = cells.get(name), now_cells.get(name)
        if not recorded or not now:
            changed.append(f"{name} {'only in the record' if recorded else 'only now'}")
        elif recorded != now:
            recorded, now = recorded.split(), now.split()
            parts = []
            if recorded[0] != now[0]:
                parts.append(f"{recorded[0]} instances in the record, {now[0]} now")
            elif recorded[1] != now[1]:
                parts.append(f"{now[0]} instances placed differently")
            if recorded[2] != now[2]:
                parts.append("own shapes differ")
            changed.append(f"{name} {', '.join(parts)}")
    for line in changed[:SHOWN]:
        print(f"base: GDS cell {line}")
    if len(changed) > SHOWN:
        print(f"base: and {len(changed) - SHOWN} more GDS cells")

    seconds = time.time() - start
    if failed:
        items = [item for item, _ in failed]
        summary = items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]
        single = len(failed) == 1 and not failed[0][1]
        print(f"base: FAIL, {summary} {'differs' if single else 'differ'} from the record, in {seconds:.0f} s")
        return 1
    print(f"base: PASS, {layout['components']} components, the die area and {len(base_layers)} GDS base layers as "
          f"recorded ({len(routing_differing)} of {len(routing_layers)} routing layers differ), in {seconds:.0f} s")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--def", dest="def_file", required=True)
    writer.add_argument("--gds", required=True)
    writer.add_argument("--versions", required=True)
    writer.add_argument("--versions-file", required=True, help="where the tool versions go, such as tools/versions.txt")
    writer.add_argument("--threads", required=True)
    writer.add_argument("--commit", required=True, help="the commit the layout was built from")
    writer.add_argument("--head", help="the commit of the working tree, where it differs")
    writer.add_argument("--previous", help="a record that this build matched; its digests of the same form must agree")
    writer.add_argument("--out", required=True)
    writer.add_argument("--jobs", type=int, default=4, help="threads for the M1 merge")
    checker = commands.add_parser("check")
    checker.add_argument("--record", required=True)
    checker.add_argument("--def", dest="def_file", required=True)
    checker.add_argument("--gds", required=True)
    checker.add_argument("--versions")
    checker.add_argument("--versions-file")
    checker.add_argument("--threads")
    checker.add_argument("--jobs", type=int, default=4, help="threads for the M1 merge")
    checker.add_argument("--whole", action="store_true", help="routing layers must match the record too")
    args = parser.parse_args()

    # Status 1 means a difference from the record, so a crash must end with 2.
    try:
        return write(args) if args.command == "write" else check(args)
    except (RecordError, OSError, ValueError, KeyError) as error:
        print(f"base: FAIL, cannot {args.command}: {error}")
    except Exception as error:
        traceback.print_exc()
        print(f"base: FAIL, cannot {args.command}: {type(error).__name__}: {error}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
