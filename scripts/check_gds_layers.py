#!/usr/bin/env python3
# Shapes above M7 in a stream file
#
#   $PYTHON_EXE scripts/check_gds_layers.py [--top CELL] [--kit DIR] GDS

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

REMOVED = ["V7", "M8", "V8", "M9", "V9"]
STACK = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"] + REMOVED
GDS_HEADER = b"\x00\x06\x00\x02"

passed = 0
failed = 0


def report(status, name, detail):
    global passed, failed
    if status:
        passed += 1
        print(f"PASS {name}: {detail}")
    else:
        failed += 1
        print(f"FAIL {name}: {detail}")


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def give_up(detail):
    report(False, "run", detail)
    finish()


def layer_map(tech_path):
    numbers = {}
    for element in ElementTree.parse(tech_path).iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            numbers.setdefault(name.split(".")[0], set()).add((int(layer), int(datatype)))
    return numbers


def known_layers(properties_path):
    known = set()
    for source in ElementTree.parse(properties_path).iter("source"):
        match = re.match(r"\s*(\d+)/(\d+)", source.text or "")
        if match:
            known.add((int(match.group(1)), int(match.group(2))))
    return known


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "es" if noun.endswith("x") else "s")


def shape_kind(shape):
    for kind, test in (("box", shape.is_box), ("polygon", shape.is_polygon),
                       ("path", shape.is_path), ("text", shape.is_text)):
        if test():
            return kind
    return "other"


parser = argparse.ArgumentParser(description="Fail on any object above M7 in a GDS file.")
parser.add_argument("gds")
parser.add_argument("--top", help="the top cell to check; every top cell when left out")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"),
                    help="the stock ASAP7 platform, for its KLayout layer map and layer properties")
args = parser.parse_args()

# Layer numbers
# Take them from the stock platform. The derived copy under build/platform
# has V7 to V9, M8 and M9 struck from its layer map, so it cannot name them.
tech_path = os.path.join(args.kit, "KLayout", "asap7.lyt")
properties_path = os.path.join(args.kit, "KLayout", "asap7.lyp")
try:
    names = layer_map(tech_path)
    known = known_layers(properties_path)
except (OSError, ElementTree.ParseError) as error:
    give_up(f"the kit's KLayout files could not be read: {error}")
missing = [name for name in STACK if name not in names]
if missing:
    give_up(f"{tech_path} maps no GDS layer for {', '.join(missing)}")
for pairs in names.values():
    known |= pairs
owner = {}
for name in STACK:
    for layer, _ in names[name]:
        owner[layer] = name
print(f"Layer map: {tech_path}; " + ", ".join(
    f"{name} on {'/'.join(str(layer) for layer in sorted({layer for layer, _ in names[name]}))}" for name in REMOVED))

# Stream file
if not os.path.isfile(args.gds):
    give_up(f"{args.gds} does not exist")
try:
    with open(args.gds, "rb") as stream:
        header = stream.read(4)
except OSError as error:
    give_up(f"{args.gds} could not be opened: {error}")
if header != GDS_HEADER:
    give_up(f"{args.gds} does not begin with a GDS header record")
layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as error:
    give_up(f"{args.gds} could not be read: {error}")
print(f"Library: {layout.meta_info_value('libname')}, {layout.cells()} cells")

# Top cells
tops = list(layout.top_cells())
if args.top:
    cell = layout.cell(args.top)
    if cell is None or not cell.is_top():
        report(False, "top", f"{args.top} is not a top cell of the file "
               f"({plural(len(tops), 'top cell')}: {', '.join(top.name for top in tops[:5])})")
        finish()
    tops = [cell]
if not tops:
    report(False, "top", "the file holds no top cell")
    finish()
reachable = set()
for top in tops:
    reachable.add(top.cell_index())
    reachable.update(top.called_cells())
unchecked = layout.cells() - len(reachable)
report(True, "top", f"{tops[0].name if len(tops) == 1 else f'{len(tops)} top cells'}, "
       f"{len(reachable)} cells checked, {unchecked} unreachable and not checked")

# Objects per layer
# Each object is counted once in the cell that holds it, not once per placement.
counts = {name: {} for name in REMOVED}
holders = {name: set() for name in REMOVED}
used = set()
unmapped = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    pair = (info.layer, info.datatype)
    name = owner.get(info.layer)
    for cell_index in reachable:
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        if name is not None:
            used.add(name)
        if pair not in known:
            unmapped[pair] = unmapped.get(pair, 0) + shapes.size()
        if name not in counts:
            continue
        holders[name].add(cell_index)
        tally = counts[name].setdefault(pair, {})
        for shape in shapes.each():
            kind = shape_kind(shape)
            tally[kind] = tally.get(kind, 0) + 1

print("Metal and via layers with objects: " + (" ".join(name for name in STACK if name in used) or "none"))

for name in REMOVED:
    layers = "/".join(str(layer) for layer in sorted({layer for layer, _ in names[name]}))
    total = sum(sum(tally.values()) for tally in counts[name].values())
    if total == 0:
        report(True, name, f"0 objects on GDS layer {layers}")
        continue
    parts = []
    for (layer, datatype), tally in sorted(counts[name].items()):
        kinds = ", ".join(plural(count, kind) for kind, count in sorted(tally.items()))
        parts.append(f"{layer}/{datatype}: {kinds}")
    cells = sorted(layout.cell(index).name for index in holders[name])
    report(False, name, f"{plural(total, 'object')} on GDS layer {layers} ({'; '.join(parts)}) "
           f"in {plural(len(cells), 'cell')}: {', '.join(cells[:5])}{', ...' if len(cells) > 5 else ''}")

# The merge writes the DEF's regions and placement blockages on layer numbers
# of its own choosing, so layers that the kit does not list are only shown.
if unmapped:
    print("Layers that the kit does not list, not checked: " +
          ", ".join(f"{layer}/{datatype} ({count})" for (layer, datatype), count in sorted(unmapped.items())))

finish()
