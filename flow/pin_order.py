# Pin order files

import os
import re

EDGES = ("west", "east", "north", "south")


def expand(name):
    """Expand name[low:high] into its bits in that order."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, low, high = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f"{base}[{bit}]" for bit in range(low, high + step, step)]


def read_pin_order(folder):
    """Return {edge: [(group, layer, start, end, [pins])]} from the edge files."""
    edges = {}
    for edge in EDGES:
        groups = []
        with open(os.path.join(folder, f"{edge}.txt")) as handle:
            for line in handle:
                line = line.split("#")[0].strip()
                if not line:
                    continue
                words = line.split()
                if words[0] == "group":
                    groups.append((words[1], words[2], float(words[3]), float(words[4]), []))
                else:
                    groups[-1][4].extend(expand(words[0]))
        edges[edge] = groups
    return edges
