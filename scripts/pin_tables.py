# Pin tables of the integration notes
#
# Run with: python3 scripts/pin_tables.py --die WIDTH HEIGHT [--out doc/pins.rst]

import argparse
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from pin_order import EDGES, expand, read_pin_order  # noqa: E402

# Grids and pin tracks of flow/floorplan.py, which places the pins
X_GRID = 0.432
Y_GRID = 2.16
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}

CARRIES = {
    "west": "the demapper input and the fronthaul bus in",
    "east": "the LDPC and turbo outputs and the fronthaul bus out",
    "north": "the HARQ load and save streams",
    "south": "the scan ports, the clocks, the core reset and the AHB-Lite slave",
}
RUNS = {"west": "south to north", "east": "south to north", "north": "west to east", "south": "west to east"}
ENDS = {"west": "south", "east": "south", "north": "west", "south": "west"}


def say(message):
    print(f"pin_tables: {message}", flush=True)


def fail(message):
    print(f"pin_tables: FAIL, {message}", flush=True)
    sys.exit(1)


def snap(value, grid):
    return round(value / grid) * grid


def read_settings():
    settings = {}
    with open(os.path.join(ROOT, "flow", "settings.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Parse one edge file, line by line
# flow/pin_order.py reads the same files for the floorplan but stops on no malformed line, so
# each line is checked here before the tables are built from it.
def parse_edge(folder, edge):
    path = os.path.join(folder, f"{edge}.txt")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    groups = []
    with open(path) as handle:
        for line_number, raw in enumerate(handle, 1):
            where = f"{path} line {line_number}"
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "group":
                if len(words) != 5:
                    fail(f"{where}: a group line needs a name, a layer, a start and an end, not '{line}'")
                name, layer = words[1], words[2]
                start, end = number(words[3], where), number(words[4], where)
                if layer not in TRACKS:
                    fail(f"{where}: layer {layer} takes no pins, only {', '.join(TRACKS)}")
                if not 0.0 <= start < end <= 1.0:
                    fail(f"{where}: the share {start} to {end} does not lie within the edge")
                groups.append({"group": name, "layer": layer, "start": start, "end": end, "lines": []})
                continue
            if len(words) != 1 or not re.fullmatch(r"\w+(\[\d+(:\d+)?\])?", words[0]):
                fail(f"{where}: '{line}' is neither a group line nor a port or bus name")
            if not groups:
                fail(f"{where}: {words[0]} comes before the first group line")
            groups[-1]["lines"].append(words[0])
    for group in groups:
        if not group["lines"]:
            fail(f"{path}: group {group['group']} holds no pin")
    if not groups:
        fail(f"{path} names no pin")
    return groups


# Place the pins along the edge as flow/floorplan.py does
def place(groups, length):
    for group in groups:
        offset, pitch = TRACKS[group["layer"]]
        pins = [pin for line in group["lines"] for pin in expand(line)]
        step = (group["end"] - group["start"]) * length / len(pins)
        along = [offset + snap(group["start"] * length + (index + 0.5) * step - offset, pitch)
                 for index in range(len(pins))]
        group["pins"] = list(zip(pins, along))
        group["rows"] = []
        index = 0
        for line in group["lines"]:
            count = len(expand(line))
            group["rows"].append((line, count, along[index], along[index + count - 1]))
            index += count


# Write one simple table
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# Read the options
parser = argparse.ArgumentParser(description="Write the pin tables of the integration notes from the pin order files.")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                    help="die width and height in um, as flow/floorplan.py makes them")
parser.add_argument("--pins", default=None, help="folder of the edge files (PIN_DIR of flow/settings.mk)")
parser.add_argument("--out", default="doc/pins.rst", help="generated table file")
options = parser.parse_args()

settings = read_settings()
folder = os.path.abspath(options.pins) if options.pins else os.path.join(ROOT, settings.get("PIN_DIR", "flow/pins"))
margin = float(settings["CORE_MARGIN_UM"])
aspect = float(settings["CORE_ASPECT"])
say(f"reading {os.path.relpath(folder)} for a die of {options.die[0]} x {options.die[1]} um")

# Check the die against the floorplan's arithmetic
# The floorplan snaps the core width to 0.432 um, makes the height 1.6 times that on the
# 2.16 um row pair grid, and adds the margin on every side.
width = snap(options.die[0] - 2 * margin, X_GRID)
height = snap(width * aspect, Y_GRID)
die_width = width + 2 * margin
die_height = height + 2 * margin
if abs(die_width - options.die[0]) > 0.001 or abs(die_height - options.die[1]) > 0.001:
    fail(f"the die {options.die[0]} x {options.die[1]} um is not one that flow/floorplan.py makes;"
         f" a die {options.die[0]} um wide is {die_width:.3f} x {die_height:.3f} um")
say(f"core {width:.3f} x {height:.3f} um with a margin of {margin} um")

# Parse and place every edge
edges = {}
for edge in EDGES:
    groups = parse_edge(folder, edge)
    place(groups, die_height if edge in ("west", "east") else die_width)
    edges[edge] = groups
    say(f"{edge}: {sum(len(group['pins']) for group in groups)} pins in {len(groups)} groups")

# Compare with the floorplan's own reader
for edge, groups in read_pin_order(folder).items():
    ours = [(group["group"], group["layer"], group["start"], group["end"], [pin for pin, _ in group["pins"]])
            for group in edges[edge]]
    if list(groups) != ours:
        fail(f"flow/pin_order.py reads the {edge} file otherwise than this script")

# Check for repeated pins and shared tracks
seen = {}
for edge, groups in edges.items():
    taken = {}
    for group in groups:
        for pin, along in group["pins"]:
            if pin in seen:
                fail(f"{pin} is listed on the {seen[pin]} edge and again on the {edge} edge")
            seen[pin] = edge
            key = (group["layer"], round(along, 3))
            if key in taken:
                fail(f"{pin} and {taken[key]} share the {group['layer']} track at {along:.3f} um on the {edge} edge")
            taken[key] = pin
say(f"{len(seen)} pins, none repeated, no two on one track")

# Check that the fronthaul bus runs straight across
# Every fh_in bit on the west edge must face its fh_out bit on the east edge, on the same layer.
placed = {pin: (edge, group["layer"], along)
          for edge, groups in edges.items() for group in groups for pin, along in group["pins"]}
inputs = sorted(pin for pin in placed if pin.startswith("fh_in_"))
outputs = {pin for pin in placed if pin.startswith("fh_out_")}
if not inputs:
    fail("no fh_in pin is listed")
for pin in inputs:
    twin = "fh_out_" + pin[len("fh_in_"):]
    if twin not in placed:
        fail(f"{pin} has no twin {twin}")
    outputs.discard(twin)
    west, east = placed[pin], placed[twin]
    if west[0] != "west" or east[0] != "east":
        fail(f"{pin} is on the {west[0]} edge and {twin} on the {east[0]} edge, not west and east")
    if west[1] != east[1] or abs(west[2] - east[2]) > 0.0005:
        fail(f"{pin} lies at {west[2]:.3f} um on {west[1]} but {twin} at {east[2]:.3f} um on {east[1]}")
if outputs:
    fail(f"{sorted(outputs)[0]} has no fh_in twin")
say(f"{len(inputs)} fronthaul pins face their fh_out twins")

# Write the tables
lines = [f".. Generated by scripts/pin_tables.py from {os.path.relpath(folder, ROOT)}/*.txt."
         " Run make pin-tables to regenerate it.", ""]
for edge in EDGES:
    length = die_height if edge in ("west", "east") else die_width
    title = f"{edge.capitalize()} edge"
    lines += [title, "~" * len(title), ""]
    text = (f"The {edge} edge, {length:.3f} um long, carries {CARRIES[edge]}. The rows run from"
            f" {RUNS[edge]}, a bus is listed from its first bit to its last in that direction,"
            f" and each position is the pin's centre in um from the {ENDS[edge]} end.")
    lines += textwrap.wrap(text, 76) + [""]
    rows = []
    for group in edges[edge]:
        for line, count, first, last in group["rows"]:
            rows.append((group["group"], f"``{line}``", group["layer"], str(count), f"{first:.3f}", f"{last:.3f}"))
    lines += table(("Group", "Signals", "Layer", "Pins", "First (um)", "Last (um)"), rows)
    lines.append("")
with open(options.out, "w") as handle:
    handle.write("\n".join(lines))
say(f"wrote {options.out}")
