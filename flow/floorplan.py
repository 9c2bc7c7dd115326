# Floorplan of rdm
#
# Run with: openroad -python flow/floorplan.py

import math
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import read_pin_order  # noqa: E402

folder = os.environ["FLOW_DIR"]
utilization = float(os.environ["CORE_UTILIZATION"]) / 100.0
aspect = float(os.environ["CORE_ASPECT"])
margin = float(os.environ["CORE_MARGIN_UM"])
halo = float(os.environ["MACRO_HALO_UM"])

# Keep macro corners on both the row grid (0.27 um) and the M4 and M5 track grids (0.048 um).
X_GRID = 0.432
Y_GRID = 2.16

# Strip widths west to east in the plan's floorplan table, at a 180 um core
PLAN_STRIPS = (("west", 16.0), ("A", 17.0), ("channel 1", 24.0), ("B", 17.0), ("spine", 18.0),
               ("C", 17.0), ("channel 2", 24.0), ("D", 17.0), ("east", 30.0))
PLAN_WIDTH = 180.0
ORIENTS = {"A": "MY", "B": "R0", "C": "MY", "D": "R0"}

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{folder}/scan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def snap(value, grid):
    return round(value / grid) * grid


def to_dbu(value):
    return int(round(value * dbu))


def fail(message):
    print(f"floorplan: FAIL, {message}")
    sys.exit(1)


def natural_key(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]


# Size the core from the scan netlist
# Its scan flops are larger than synthesis's plain ones, so the starting utilization is counted
# with them, cells and macros together.
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu / dbu
width = snap(math.sqrt(area / utilization / aspect), X_GRID)
height = snap(width * aspect, Y_GRID)
die_width = width + 2 * margin
die_height = height + 2 * margin
print(f"floorplan: {area:.0f} um2 of cells and macros, core {width:.3f} x {height:.3f} um")

# Create the core, rows and tracks
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin:.3f} {margin:.3f} {margin + width:.3f} {margin + height:.3f}}}"
    f" -site asap7sc7p5t")
for layer, x_offset, x_pitch, y_offset, y_pitch in (
        ("M1", 0.009, 0.036, 0.009, 0.036),
        ("M3", 0.009, 0.036, 0.009, 0.036),
        ("M4", 0.009, 0.036, 0.012, 0.048),
        ("M5", 0.012, 0.048, 0.012, 0.048),
        ("M6", 0.012, 0.048, 0.016, 0.064),
        ("M7", 0.016, 0.064, 0.016, 0.064)):
    design.evalTclString(f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch}"
                         f" -y_offset {y_offset} -y_pitch {y_pitch}")

# Give M2 the cell rows' seven tracks
for y_offset in (0.045, 0.081, 0.117, 0.153, 0.189, 0.225, 0.270):
    design.evalTclString(f"make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset {y_offset} -y_pitch 0.270")

# Find the SRAMs
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"), key=natural_key)
tables = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_128x64"), key=natural_key)
print(f"floorplan: {len(banks)} soft banks, {len(tables)} descriptor tables")
if len(banks) not in (11, 12):
    fail(f"the netlist has {len(banks)} soft banks, not 11 or 12")
if len(tables) != 2:
    fail(f"the netlist has {len(tables)} descriptor tables, not 2")

bank_width = banks[0].getMaster().getWidth() / dbu
bank_height = banks[0].getMaster().getHeight() / dbu
table_width = tables[0].getMaster().getWidth() / dbu
table_height = tables[0].getMaster().getHeight() / dbu
gap = snap(2 * halo + Y_GRID / 2, Y_GRID)
# Open a row channel between the banks of each column
# East-west nets cross a column of touching banks only on M6, and they climb to it beside the
# bank pins, where the crossbar's own wires crowd M4 and M5 (grt-6). The channels give them M2,
# M4 and M6 at every third of the column.
channel = snap(float(os.environ["BANK_CHANNEL_UM"]), Y_GRID)
stack = 3 * bank_height + 2 * channel
bottom = margin + snap((height - stack) / 2, Y_GRID)


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} {orient}")


# Share the width left by the columns and spine among the strips and channels
spine_width = max(table_width + 2 * halo, 18.0 * width / PLAN_WIDTH)
fixed = {"A": bank_width, "B": bank_width, "C": bank_width, "D": bank_width, "spine": spine_width}
free_plan = sum(plan for strip, plan in PLAN_STRIPS if strip not in fixed)
share = (width - sum(fixed.values())) / free_plan
if share <= 0:
    fail(f"a core {width:.1f} um wide leaves no room between the bank columns")
starts = {}
x = 0.0
for strip, plan in PLAN_STRIPS:
    starts[strip] = x
    x += fixed.get(strip, plan * share)

# Stack the banks in four columns of three, south to north
for number, bank in enumerate(banks):
    column = "ABCD"[number // 3]
    x = margin + snap(starts[column], X_GRID)
    y = bottom + (number % 3) * (bank_height + channel)
    place(bank, x, y, ORIENTS[column])

# Put the descriptor tables at the south end of the spine
for number, table in enumerate(tables):
    x = margin + snap(starts["spine"] + (spine_width - table_width) / 2, X_GRID)
    y = bottom + number * (table_height + gap)
    place(table, x, y, "R0")

# Check the macros against the core and each other
core = block.getCoreArea()
macros = banks + tables
for index, inst in enumerate(macros):
    box = inst.getBBox()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        fail(f"{inst.getName()} lies outside the core")
    for other in macros[index + 1:]:
        near = other.getBBox()
        if (box.xMin() < near.xMax() and near.xMin() < box.xMax()
                and box.yMin() < near.yMax() and near.yMin() < box.yMax()):
            fail(f"{inst.getName()} overlaps {other.getName()}")

# Block placement in each macro's halo and pin-edge strip
# Every net of an SRAM leaves its pin edge on M4 and turns north or south there, so a strip of
# PIN_KEEPOUT_UM gives those turns vertical tracks that no cell pin takes. The rows are cut
# with the same width on both sides, so that no end cap stands in a blockage.
keepout = float(os.environ["PIN_KEEPOUT_UM"])
for inst in macros:
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - to_dbu(halo + keepout), box.yMin() - to_dbu(halo),
                          box.xMax() + to_dbu(halo + keepout), box.yMax() + to_dbu(halo))
print(f"floorplan: {len(macros)} macro keep-outs of {halo} um, {halo + keepout} um at the sides")

# Cut rows at the macros and place taps
design.evalTclString(
    f"tapcell -distance {os.environ['TAP_DISTANCE_UM']}"
    f" -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R"
    f" -halo_width_x {halo + keepout} -halo_width_y {halo}")

# Place pins from the edge files
# Each pin is given at the die edge and moved inward by half its depth, which place_pin reports.
design.evalTclString("suppress_message PPL 70")
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
WIDTHS = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
DEPTH = 0.3
ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
listed = set()
for edge, groups in read_pin_order(os.environ["PIN_DIR"]).items():
    length = die_height if edge in ("west", "east") else die_width
    for group, layer, start, end, pins in groups:
        offset, pitch = TRACKS[layer]
        step = (end - start) * length / len(pins)
        for number, pin in enumerate(pins):
            if pin not in ports:
                fail(f"{pin} of the {edge} file is no port")
            along = offset + snap(start * length + (number + 0.5) * step - offset, pitch)
            if edge == "west":
                location, size = (0.0, along), (DEPTH, WIDTHS[layer])
            elif edge == "east":
                location, size = (die_width, along), (DEPTH, WIDTHS[layer])
            elif edge == "south":
                location, size = (along, 0.0), (WIDTHS[layer], DEPTH)
            else:
                location, size = (along, die_height), (WIDTHS[layer], DEPTH)
            design.evalTclString(
                f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}}"
                f" -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
            listed.add(pin)
        print(f"floorplan: {len(pins)} {group} pins on the {edge} edge, {layer}")
missing = sorted(ports - listed)
if missing:
    fail(f"{len(missing)} ports are in no pin file, such as {missing[0]}")

# Report utilization and write
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts()) / dbu / dbu
core_area = core.dx() * core.dy() / dbu / dbu
print(f"floorplan: utilization {100 * cell_area / core_area:.1f}% with scan flops and taps")
design.writeDb(f"{folder}/floorplan.odb")
print(f"floorplan: wrote {folder}/floorplan.odb")
