# Reference facts for the view check

import argparse
import os
import re
import sys

import openroad


# Print a progress line
def say(message):
    print(f"views_reference: {message}", flush=True)


# Take the die's corners, freeing the rectangle that SWIG would report as a leak at exit
def die_corners(block):
    die = block.getDieArea()
    return die.xMin(), die.yMin(), die.xMax(), die.yMax()


# Name the die edge that a pin touches
def edge_of(box, die):
    if box.xMin() == die[0]:
        return "west"
    if box.xMax() == die[2]:
        return "east"
    if box.yMin() == die[1]:
        return "south"
    if box.yMax() == die[3]:
        return "north"
    return "inside"


# Read the options
parser = argparse.ArgumentParser(description="Write the database's facts that the views must repeat, and a top that instantiates the block.")
parser.add_argument("database", help="final OpenDB database")
parser.add_argument("folder", help="folder for reference.txt and top.v")
arguments = parser.parse_args()

try:
    # Load the database
    if not os.path.isfile(arguments.database):
        raise RuntimeError(f"{arguments.database} is missing")
    say(f"reading {arguments.database}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    die = die_corners(block)
    microns = block.getDbUnitsPerMicron()
    facts = [f"size {(die[2] - die[0]) / microns:.3f} {(die[3] - die[1]) / microns:.3f}"]

    # Count signal pins by edge and layer
    counts = {}
    buses = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                key = f"{edge_of(box, die)} {box.getTechLayer().getName()}"
                counts[key] = counts.get(key, 0) + 1
        name = term.getName()
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match[1], int(match[2])) if match else (name, None)
        buses.setdefault(base, [term.getIoType().lower(), []])[1].append(bit)
        facts.append(f"port {name} {term.getIoType().lower()}")
    facts += [f"pins {key} {count}" for key, count in sorted(counts.items())]

    # Count the full-height M7 straps of each supply
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            raise RuntimeError(f"the block has no {net_name} net")
        straps = 0
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    continue
                if box.getTechLayer().getName() == "M7" and box.yMin() <= die[1] and box.yMax() >= die[3]:
                    straps += 1
        facts.append(f"straps {net_name} M7 {straps}")

    # Count the instances
    facts.append(f"instances {len(block.getInsts())}")
    with open(os.path.join(arguments.folder, "reference.txt"), "w") as handle:
        handle.write("\n".join(facts) + "\n")
    say(f"{sum(counts.values())} signal pin shapes on {len(buses)} ports and buses, {len(block.getInsts())} instances")

    # Write a top that holds one instance of the block
    lines = ["module rdm_top ("]
    lines.append(",\n".join(f"    {base}" for base in sorted(buses)))
    lines.append(");")
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append("  rdm block (")
    lines.append(",\n".join(f"    .{base}({base})" for base in sorted(buses)))
    lines.append("  );")
    lines.append("endmodule")
    with open(os.path.join(arguments.folder, "top.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {arguments.folder}/reference.txt and top.v")
except RuntimeError as error:
    say(f"FAIL, {error}")
    sys.exit(1)
