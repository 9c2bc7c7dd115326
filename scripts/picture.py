# Layout picture of rdm
import argparse
import struct
import zlib

import odb

BACKGROUND = (255, 255, 255)
CELL_SHADE = (24, 78, 170)
SHADES = 12
MACRO_FILL = (150, 150, 150)
MACRO_EDGE = (95, 95, 95)
STRAP_COLOUR = (214, 120, 40)
STRAP_ALPHA = 0.15
OUTLINE = (60, 60, 60)


# Print a progress line
def say(message):
    print(f"picture: {message}", flush=True)


parser = argparse.ArgumentParser(description="Draw a placed or routed database: macros, cell density and straps.")
parser.add_argument("database", help="OpenDB database (.odb)")
parser.add_argument("picture", help="PNG file to write")
parser.add_argument("--width", type=int, default=430, help="picture width in pixels (430)")
parser.add_argument("--bin", type=float, default=2.0, help="side of a density bin in um (2)")
parser.add_argument("--straps", default="M6 M7", help="strap layers to draw faintly, or none")
arguments = parser.parse_args()

# Read the database
say(f"reading {arguments.database}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.dx() / units
die_height = die.dy() / units
scale = arguments.width / die_width
width = arguments.width
height = int(round(die_height * scale))
say(f"{width} x {height} pixels for {die_width:.1f} x {die_height:.1f} um")


# Convert a database box to pixel bounds, north up
def pixels(box):
    x0 = int((box.xMin() - die.xMin()) / units * scale)
    x1 = int(round((box.xMax() - die.xMin()) / units * scale))
    y0 = height - int(round((box.yMax() - die.yMin()) / units * scale))
    y1 = height - int((box.yMin() - die.yMin()) / units * scale)
    return max(x0, 0), min(max(x1, x0 + 1), width), max(y0, 0), min(max(y1, y0 + 1), height)


# Sum standard-cell area in bins
# Taps, fill and decaps are left out, since fill would show every row as full. Decaps are
# CORE_SPACER in the kit's LEF like fill, so the names keep them apart.
columns = int(die_width / arguments.bin) + 1
rows = int(die_height / arguments.bin) + 1
area = [[0.0] * columns for _ in range(rows)]
macros = []
cells = 0
for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    name = master.getName()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    column = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) / units / arguments.bin)
    row = int(((box.yMin() + box.yMax()) / 2 - die.yMin()) / units / arguments.bin)
    area[row][column] += box.getDX() * box.getDY() / units / units
    cells += 1
say(f"{cells} standard cells and {len(macros)} macros")

# Smooth the density over neighbouring bins
bin_area = arguments.bin * arguments.bin
density = [[0.0] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        total = 0.0
        count = 0
        for r in range(max(row - 1, 0), min(row + 2, rows)):
            for c in range(max(column - 1, 0), min(column + 2, columns)):
                total += area[r][c]
                count += 1
        density[row][column] = total / count / bin_area

# Shade each pixel by the density around it
image = [bytearray(3 * width) for _ in range(height)]
for y in range(height):
    row_position = (height - 0.5 - y) / scale / arguments.bin - 0.5
    row = min(max(int(row_position), 0), rows - 2)
    row_weight = min(max(row_position - row, 0.0), 1.0)
    line = image[y]
    for x in range(width):
        column_position = (x + 0.5) / scale / arguments.bin - 0.5
        column = min(max(int(column_position), 0), columns - 2)
        column_weight = min(max(column_position - column, 0.0), 1.0)
        value = ((density[row][column] * (1 - column_weight) + density[row][column + 1] * column_weight) * (1 - row_weight)
                 + (density[row + 1][column] * (1 - column_weight) + density[row + 1][column + 1] * column_weight) * row_weight)
        level = round(min(value / 0.8, 1.0) * SHADES) / SHADES
        line[3 * x:3 * x + 3] = bytes(int(b + (s - b) * level) for b, s in zip(BACKGROUND, CELL_SHADE))

# Lay the power straps over the cells faintly
layers = set(arguments.straps.split()) - {"none"}
straps = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for special in net.getSWires():
        for wire in special.getWires():
            if wire.isVia() or wire.getTechLayer().getName() not in layers:
                continue
            x0, x1, y0, y1 = pixels(wire)
            for y in range(y0, y1):
                line = image[y]
                for x in range(x0, x1):
                    old = line[3 * x:3 * x + 3]
                    line[3 * x:3 * x + 3] = bytes(int(o + (s - o) * STRAP_ALPHA) for o, s in zip(old, STRAP_COLOUR))
            straps += 1
say(f"{straps} strap shapes on {' and '.join(sorted(layers)) or 'no layer'}")

# Paint the macros grey with a darker edge
for box in macros:
    x0, x1, y0, y1 = pixels(box)
    for y in range(y0, y1):
        line = image[y]
        for x in range(x0, x1):
            edge = x in (x0, x1 - 1) or y in (y0, y1 - 1)
            line[3 * x:3 * x + 3] = bytes(MACRO_EDGE if edge else MACRO_FILL)

# Frame the die
for x in range(width):
    image[0][3 * x:3 * x + 3] = bytes(OUTLINE)
    image[height - 1][3 * x:3 * x + 3] = bytes(OUTLINE)
for y in range(height):
    image[y][0:3] = bytes(OUTLINE)
    image[y][3 * width - 3:3 * width] = bytes(OUTLINE)


# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\x00" + bytes(line) for line in image)
with open(arguments.picture, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
say(f"written to {arguments.picture}")
