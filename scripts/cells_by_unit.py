# Synthesis cells by unit

import argparse
import collections
import json
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "GCLK", "L", "H", "rd_out"}

# Parts of units counted on rows of their own, by name prefix
PARTS = [
    ("input_stage.ldpc_walk", "input_stage.ldpc_walk"),
    ("input_stage.turbo_walk", "input_stage.turbo_walk"),
    ("turbo_out.band_half", "turbo_out.band_half"),
    ("arbiter.g_bank", "arbiter.g_bank"),
    ("arbiter.channel_combiner_data", "arbiter.read_merge"),
    ("arbiter.channel_fetch_data", "arbiter.read_merge"),
    ("arbiter.combiner_read_data", "arbiter.read_merge"),
    ("arbiter.read_data", "arbiter.read_merge"),
]


# Print a progress line
def say(message):
    print(f"cells_by_unit: {message}", file=sys.stderr, flush=True)


# Name the unit of a hierarchical name, or None at the top
def unit_of(name):
    if "." not in name:
        return None
    for prefix, part in PARTS:
        if name.startswith(prefix) and name[len(prefix):len(prefix) + 1] in ("", ".", "["):
            return part
    return name.split(".", 1)[0]


# Split a connection into its bit nets
def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for part in text.split(","):
        part = part.strip()
        if not part or "'" in part:
            continue
        nets.append(part[1:].strip() if part.startswith("\\") else part)
    return nets


parser = argparse.ArgumentParser(description="Split a flat synthesized netlist's cells by unit.")
parser.add_argument("netlist", nargs="?", default=os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "synth.v"))
arguments = parser.parse_args()

# Read the cell instances
say(f"reading {arguments.netlist}")
with open(arguments.netlist) as handle:
    text = handle.read()
body = text[text.index(");", text.index("module ")) + 2:]
instance = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\n\s*\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
cells = []
for match in instance.finditer(body):
    kind, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    if kind in ("wire", "input", "output", "assign"):
        continue
    outputs, inputs = [], []
    for pin, value in connection.findall(pins):
        (outputs if pin in OUTPUT_PINS else inputs).extend(nets_of(value))
    cells.append((kind, name, outputs, inputs))
say(f"{len(cells)} cells read")

# Find drivers and loads of each net
drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
for index, (kind, name, outputs, inputs) in enumerate(cells):
    for net in outputs:
        drivers[net].append(index)
    for net in inputs:
        loads[net].append(index)

# Label cells by their own name, then by the name of the net they drive
label = [None] * len(cells)
for index, (kind, name, outputs, inputs) in enumerate(cells):
    label[index] = unit_of(name)
    if label[index] is None:
        named = [unit_of(net) for net in outputs if unit_of(net)]
        if named:
            label[index] = collections.Counter(named).most_common(1)[0][0]
named_cells = sum(1 for unit in label if unit)
say(f"{named_cells} cells labelled by instance or net name")


# Label the rest by their loads, then by their drivers, until nothing changes
# Loads come first, so that logic counts with the register, macro or port that it computes, as
# in a synthesis of the unit alone. Logic shared by units goes to the one with most loads.
def spread(neighbours):
    changed = True
    while changed:
        changed = False
        for index, unit in enumerate(label):
            if unit is not None:
                continue
            votes = collections.Counter(label[other] for other in neighbours(index) if label[other])
            if votes:
                label[index] = votes.most_common(1)[0][0]
                changed = True


spread(lambda index: [load for net in cells[index][2] for load in loads[net]])
say(f"{sum(1 for unit in label if unit)} cells labelled after their loads")
spread(lambda index: [driver for net in cells[index][3] for driver in drivers[net]])

# Give the top level what reaches no unit
# At synthesis the scan outputs are tied low through buffers, since the chains are stitched
# after placement.
top = [index for index, unit in enumerate(label) if unit is None]
for index in top:
    label[index] = "top"
say(f"{len(top)} cells belong to the top level alone")

# Count flops, macros and other cells of each unit
counts = collections.defaultdict(lambda: {"flops": 0, "other": 0, "macros": 0})
for index, (kind, name, outputs, inputs) in enumerate(cells):
    unit = label[index]
    if kind.startswith("fake"):
        counts[unit]["macros"] += 1
    elif re.match(r"(DFF|SDF|DHL|DLL)", kind):
        counts[unit]["flops"] += 1
    else:
        counts[unit]["other"] += 1

# Print the table, largest unit first
rows = sorted(counts.items(), key=lambda item: -(item[1]["flops"] + item[1]["other"]))
print(f"{'unit':24s} {'flops':>8s} {'other':>8s} {'cells':>8s} {'macros':>7s}")
total = {"flops": 0, "other": 0, "macros": 0}
for unit, count in rows:
    for key in total:
        total[key] += count[key]
    print(f"{unit:24s} {count['flops']:8d} {count['other']:8d} {count['flops'] + count['other']:8d} {count['macros']:7d}")
print(f"{'total':24s} {total['flops']:8d} {total['other']:8d} {total['flops'] + total['other']:8d} {total['macros']:7d}")

# Compare the sum with the synthesis report
report = os.path.join(os.path.dirname(arguments.netlist), "synth_area.json")
with open(report) as handle:
    reported = json.load(handle)
found = total["flops"] + total["other"]
if found != reported["cells"] or total["flops"] != reported["flops"]:
    say(f"FAIL, {found} cells and {total['flops']} flops against {reported['cells']} and {reported['flops']} in {report}")
    sys.exit(1)
say(f"PASS, {found} cells and {total['flops']} flops as in {report}")
