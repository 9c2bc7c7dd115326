# Power strap share of rdm

import argparse
import bisect
import os
import sys

import openroad

LAYERS = ["M6", "M7"]
SUPPLIES = ["VDD", "VSS"]


# Print a progress line
def say(message):
    print(f"check_straps: {message}", flush=True)


# Pick the tracks from start to end
def between(tracks, start, end):
    return tracks[bisect.bisect_left(tracks, start):bisect.bisect_right(tracks, end)]


# Free the core rectangle before exit, where SWIG would report it as a leak on stdout
def core_span(block, vertical):
    core = block.getCoreArea()
    return (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())


# List the track positions across the core
def track_positions(grid, vertical, low, high):
    positions = set()
    count = grid.getNumGridPatternsX() if vertical else grid.getNumGridPatternsY()
    for index in range(count):
        origin, lines, step = grid.getGridPatternX(index) if vertical else grid.getGridPatternY(index)
        positions.update(origin + line * step for line in range(lines) if low <= origin + line * step <= high)
    return sorted(positions)


# Read the options
parser = argparse.ArgumentParser(description="Hold the power strap share of M6 and M7 tracks to its limit.")
parser.add_argument("database", help="OpenDB database (.odb) with the power grid")
parser.add_argument("--limit", type=float, default=25.0, help="most tracks taken per layer in percent (25)")
arguments = parser.parse_args()

passed = False
try:
    # Load the database
    if not os.path.isfile(arguments.database):
        raise RuntimeError(f"{arguments.database} is missing")
    say(f"reading {arguments.database}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"{arguments.database} holds no block")
    nets = [block.findNet(name) for name in SUPPLIES]
    if None in nets:
        raise RuntimeError("the block has no VDD or no VSS net")

    shares = {}
    for layer_name in LAYERS:
        # Find the layer and its tracks over the core
        layer = block.getTech().findLayer(layer_name)
        if layer is None:
            raise RuntimeError(f"the technology has no {layer_name}")
        grid = block.findTrackGrid(layer)
        if grid is None:
            raise RuntimeError(f"the block has no track grid on {layer_name}")
        vertical = layer.getDirection() == "VERTICAL"
        low, high = core_span(block, vertical)
        tracks = track_positions(grid, vertical, low, high)
        if not tracks:
            raise RuntimeError(f"no {layer_name} track crosses the core")
        reach = layer.getSpacing() + layer.getWidth() // 2

        # Mark the tracks that a supply wire covers or crowds
        taken = set()
        covered = set()
        wires = {}
        for net in nets:
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer().getName() != layer_name:
                        continue
                    kind = box.getWireShapeType()
                    wires[kind] = wires.get(kind, 0) + 1
                    start, end = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
                    taken.update(between(tracks, start - reach, end + reach))
                    covered.update(between(tracks, start, end))
        if not wires:
            raise RuntimeError(f"VDD and VSS have no special wire on {layer_name}")
        say(f"{layer_name} supply wires " + ", ".join(f"{count} {kind.lower()}" for kind, count in sorted(wires.items())))
        say(f"{layer_name} {len(covered)} of {len(tracks)} tracks under a wire, {100.0 * len(covered) / len(tracks):.1f}%")
        shares[layer_name] = (len(taken), len(tracks), 100.0 * len(taken) / len(tracks))

    # Judge the shares
    passed = all(share <= arguments.limit for _, _, share in shares.values())
    say("result, " + ", ".join(f"{name} {taken} of {tracks} tracks taken {share:.1f}%"
                               for name, (taken, tracks, share) in shares.items())
        + f", at most {arguments.limit:g}% per layer wanted")
except Exception as problem:
    say(f"cannot check, {problem}")
    passed = False

print("PASS" if passed else "FAIL", flush=True)
if not passed:
    sys.exit(1)
