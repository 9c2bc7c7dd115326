# Floorplan and scan targets of rdm
#
# Run with: openroad -python scripts/check_floorplan.py build/flow/placed.odb [build/flow/floorplan.odb] [--stitched]
#
# Chains are stitched after placement. With --stitched the database must hold
# them and their lengths are judged; without it a database with no chain passes
# that part with a note.

import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from pin_order import read_pin_order  # noqa: E402

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
failures = []


def judge(ok, message):
    print(f"check_floorplan: {'pass' if ok else 'FAIL'}, {message}")
    if not ok:
        failures.append(message)


def read_settings():
    settings = {}
    with open(os.path.join(ROOT, "flow", "settings.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.exists(path):
        print(f"check_floorplan: FAIL, {path} is missing")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def natural_key(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]


def area_um2(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


settings = read_settings()
stitched = "--stitched" in sys.argv[1:]
paths = [argument for argument in sys.argv[1:] if argument != "--stitched"]
placed_path = paths[0] if paths else "build/flow/placed.odb"
floorplan_path = paths[1] if len(paths) > 1 else os.path.join(os.path.dirname(placed_path), "floorplan.odb")
print(f"check_floorplan: {placed_path} against flow/settings.mk and {settings.get('PIN_DIR', 'flow/pins')}")

# Routing layers in the settings
low = settings.get("MIN_ROUTING_LAYER")
high = settings.get("MAX_ROUTING_LAYER")
judge(low == "M2" and high == "M7", f"routing layers {low} to {high} in the settings, M2 to M7 wanted")

# Utilization at the floorplan
floorplan = load(floorplan_path)
dbu = floorplan.getDbUnitsPerMicron()
core = floorplan.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
used = sum(area_um2(inst, dbu) for inst in floorplan.getInsts())
utilization = 100.0 * used / core_area
target = float(settings.get("CORE_UTILIZATION", "0"))
judge(target == 50 and abs(utilization - target) <= 5.0,
      f"utilization {utilization:.1f}% at the floorplan, {target:.0f}% +/- 5 wanted")

# Core aspect
block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
aspect = core.dy() / core.dx()
judge(abs(aspect / 1.6 - 1.0) <= 0.05, f"core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um, aspect {aspect:.3f}, 1.6 +/- 5% wanted")

# Macro orientations and columns
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"), key=natural_key)
tables = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_128x64"), key=natural_key)
judge(len(banks) in (11, 12) and len(tables) == 2, f"{len(banks)} soft banks and {len(tables)} descriptor tables")
wrong = []
columns = {}
for number, bank in enumerate(banks):
    column = "ABCD"[min(number // 3, 3)]
    wanted = "MY" if column in "AC" else "R0"
    if bank.getOrient() != wanted:
        wrong.append(f"{bank.getName()} is {bank.getOrient()}, not {wanted}")
    columns.setdefault(column, set()).add(bank.getBBox().xMin())
for table in tables:
    if table.getOrient() != "R0":
        wrong.append(f"{table.getName()} is {table.getOrient()}, not R0")
judge(not wrong, "macro orientations as planned" + (f": {wrong[0]}" if wrong else ""))
stacked = all(len(xs) == 1 for xs in columns.values())
ordered = stacked and sorted(columns, key=lambda column: min(columns[column])) == sorted(columns)
spine = bool(tables) and len(columns) == 4 and all(
    min(columns["B"]) < table.getBBox().xMin() and table.getBBox().xMax() < min(columns["C"]) for table in tables)
judge(ordered and spine, "bank columns A to D from west to east, descriptor tables in the spine")

# Macro keep-outs
halo = int(round(float(settings.get("MACRO_HALO_UM", "0")) * dbu))
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
bare = []
for inst in banks + tables:
    box = inst.getBBox()
    if not any(b.xMin() <= box.xMin() - halo and b.yMin() <= box.yMin() - halo
               and b.xMax() >= box.xMax() + halo and b.yMax() >= box.yMax() + halo for b in blockages):
        bare.append(inst.getName())
judge(halo > 0 and not bare, f"keep-outs of {halo / dbu} um around every macro" + (f", none at {bare[0]}" if bare else ""))

# Pin sides and layers
die = block.getDieArea()
misplaced = []
checked = 0
for edge, groups in read_pin_order(os.path.join(ROOT, settings.get("PIN_DIR", "flow/pins"))).items():
    for group, layer, start, end, pins in groups:
        for name in pins:
            term = block.findBTerm(name)
            boxes = [box for pin in term.getBPins() for box in pin.getBoxes()] if term else []
            if not boxes:
                misplaced.append(f"{name} has no pin")
                continue
            box = boxes[0]
            side = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                    "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}[edge]
            if not side or box.getTechLayer().getName() != layer:
                misplaced.append(f"{name} is not on the {edge} edge on {layer}")
            checked += 1
judge(not misplaced, f"{checked} pins on the sides and layers of the pin files" + (f": {misplaced[0]}" if misplaced else ""))

# Fronthaul bus straight across
# The chip runs the bus straight over the block, so each fh_in pin must lie at the height of
# its fh_out twin, on the same layer.
crooked = []
pairs = 0
for term in block.getBTerms():
    name = term.getName()
    if not name.startswith("fh_in_"):
        continue
    twin = block.findBTerm("fh_out_" + name[len("fh_in_"):])
    west = [box for pin in term.getBPins() for box in pin.getBoxes()]
    east = [box for pin in twin.getBPins() for box in pin.getBoxes()] if twin else []
    if not west or not east:
        crooked.append(f"{name} or its fh_out twin has no pin")
        continue
    pairs += 1
    west_y = (west[0].yMin() + west[0].yMax()) / 2 / dbu
    east_y = (east[0].yMin() + east[0].yMax()) / 2 / dbu
    west_layer = west[0].getTechLayer().getName()
    east_layer = east[0].getTechLayer().getName()
    if west_y != east_y or west_layer != east_layer:
        crooked.append(f"{name} at y {west_y:.3f} um on {west_layer}, its twin at {east_y:.3f} um on {east_layer}")
judge(pairs > 0 and not crooked, f"{pairs} fronthaul pins face their fh_out twins" + (f": {crooked[0]}" if crooked else ""))

# Nothing above M7
top = LAYER_ORDER.index("M7")
high_pins = [term.getName() for term in block.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()
             if LAYER_ORDER.index(box.getTechLayer().getName()) > top]
judge(not high_pins, "no pin above M7" + (f": {high_pins[0]}" if high_pins else ""))
removed = [name for name in ("M8", "M9", "V7", "V8") if block.getTech().findLayer(name)]
judge(not removed, "the technology has no M8, M9, V7 or V8" + (f": {', '.join(removed)} found" if removed else ""))

# Scan chains
limit = int(settings.get("SCAN_CHAIN_LIMIT", "700"))
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDFH", "SDFL"))]
chains = [term for term in block.getBTerms() if term.getName().startswith("scan_in")]
judge(len(scan_flops) <= limit * len(chains),
      f"{len(scan_flops)} scan flops fit {len(chains)} chains of at most {limit}")


def next_scan_flop(net, seen):
    """The scan flop whose SI the net reaches, directly or through buffers"""
    for step in range(8):
        if net is None:
            return None
        following = [iterm.getInst() for iterm in net.getITerms()
                     if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() not in seen]
        if following:
            return following[0]
        # Pass the port buffers of stitching
        buffers = [iterm.getInst() for iterm in net.getITerms()
                   if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF")]
        if not buffers:
            return None
        net = buffers[0].findITerm("Y").getNet()
    return None


lengths = []
for term in chains:
    net = term.getNet()
    length = 0
    seen = set()
    while True:
        inst = next_scan_flop(net, seen)
        if inst is None:
            break
        seen.add(inst.getName())
        length += 1
        net = inst.findITerm("QN").getNet()
    if length:
        lengths.append(length)
if lengths:
    judge(max(lengths) <= limit, f"{len(lengths)} stitched chains, the longest {max(lengths)} flops, at most {limit} wanted")
    judge(sum(lengths) == len(scan_flops), f"the chains hold {sum(lengths)} of {len(scan_flops)} scan flops")
elif stitched:
    judge(False, f"stitched chains expected, but none of {len(chains)} scan inputs leads to a scan flop")
else:
    print("check_floorplan: note, this database comes before scan stitching, so chain lengths are not judged here;"
          " make signoff judges them on the stitched database")

if failures:
    print(f"check_floorplan: FAIL, {len(failures)} of the targets missed")
    sys.exit(1)
print("check_floorplan: pass, every target met" + ("" if lengths else " but chain length, which was not judged"))
