# GDS layers of rdm

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FORBIDDEN = ["M8", "M9", "V7", "V8"]
REQUIRED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


# Print a progress line
def say(message):
    print(f"check_gds_layers: {message}", flush=True)


# Read the layer map of a KLayout technology
def read_layer_map(path):
    tree = ElementTree.parse(path)
    text = tree.findtext("reader-options/lefdef/layer-map")
    if not text:
        raise RuntimeError(f"{path} has no LEF and DEF layer map")
    entries = {}
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text):
        entries[name] = (int(layer), int(datatype))
    if not entries:
        raise RuntimeError(f"no layer entry parsed from {path}")
    return entries


# Count the drawn shapes reachable from the top cells, texts aside
def has_drawing(layout, index):
    for top in layout.top_cells():
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
        if not shapes.at_end():
            return True
    return False


# Read the options
default_map = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt")
parser = argparse.ArgumentParser(description="Check that a GDS draws M1 to M7 and nothing on M8, M9, V7 or V8.")
parser.add_argument("gds", help="GDS file")
parser.add_argument("--map", default=default_map, help="KLayout technology with the layer map (the kit's asap7.lyt)")
arguments = parser.parse_args()

passed = False
try:
    # Read the layer numbers
    if not os.environ.get("FLOW_HOME") and arguments.map == default_map:
        raise RuntimeError("FLOW_HOME is not set, so the kit's layer map cannot be found")
    if not os.path.isfile(arguments.map):
        raise RuntimeError(f"{arguments.map} is missing")
    say(f"reading the layer map {arguments.map}")
    entries = read_layer_map(arguments.map)
    missing = [name for name in FORBIDDEN + REQUIRED if name not in entries]
    if missing:
        raise RuntimeError(f"the layer map names no {', '.join(missing)}")
    say("layers " + ", ".join(f"{name} {entries[name][0]}/{entries[name][1]}" for name in REQUIRED + FORBIDDEN))

    # Read the GDS
    if not os.path.isfile(arguments.gds):
        raise RuntimeError(f"{arguments.gds} is missing")
    say(f"reading {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    if not layout.top_cells():
        raise RuntimeError(f"{arguments.gds} has no top cell")
    say("top cells " + ", ".join(cell.name for cell in layout.top_cells()))

    # Count shapes on the removed layers, in every cell and on every datatype
    # A pin, label or fill datatype on M8 is as much a shape on M8 as the drawing.
    forbidden_numbers = {entries[name][0]: name for name in FORBIDDEN}
    found = {name: 0 for name in FORBIDDEN}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in forbidden_numbers:
            count = sum(cell.shapes(index).size() for cell in layout.each_cell())
            found[forbidden_numbers[info.layer]] += count
            if count:
                say(f"{count} shapes on {info.layer}/{info.datatype}")
    say("shapes on " + ", ".join(f"{name} {count}" for name, count in found.items()))

    # Look for drawing on M1 to M7
    absent = []
    for name in REQUIRED:
        index = layout.find_layer(*entries[name])
        if index is None or not has_drawing(layout, index):
            absent.append(name)
    say("drawing present on " + (", ".join(name for name in REQUIRED if name not in absent) or "no required layer"))

    # Judge the layers
    total = sum(found.values())
    passed = total == 0 and not absent
    say(f"result, {total} shapes on M8, M9, V7 and V8, "
        + (f"no drawing on {', '.join(absent)}" if absent else "M1 to M7 all drawn"))
except Exception as problem:
    say(f"cannot check, {problem}")
    passed = False

print("PASS" if passed else "FAIL", flush=True)
if not passed:
    sys.exit(1)
