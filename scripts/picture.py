# Layout picture of a placed database
import struct
import sys
import zlib

import odb

database_path, picture_path = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0

# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units * scale) + 1
height = int(die.dy() / units * scale) + 1
print(f"picture: {width} x {height} pixels from {database_path}")

# Count standard-cell area in each pixel
density = [[0.0] * width for _ in range(height)]
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) / units * scale)
    y = int(((box.yMin() + box.yMax()) / 2 - die.yMin()) / units * scale)
    density[height - 1 - y][x] += box.getDX() * box.getDY() / units / units

# Paint macros grey and cells by density, darkest where fullest
pixel_area = 1.0 / scale / scale
rows = []
for row_index, row in enumerate(density):
    pixels = bytearray()
    for value in row:
        level = min(1.0, value / pixel_area)
        pixels += bytes((int(255 * (1 - level)), int(255 * (1 - 0.6 * level)), 255))
    rows.append(pixels)
for box in macros:
    x0 = int((box.xMin() - die.xMin()) / units * scale)
    x1 = int((box.xMax() - die.xMin()) / units * scale)
    y0 = int((box.yMin() - die.yMin()) / units * scale)
    y1 = int((box.yMax() - die.yMin()) / units * scale)
    for y in range(max(y0, 0), min(y1, height)):
        for x in range(max(x0, 0), min(x1, width)):
            line = rows[height - 1 - y]
            line[3 * x:3 * x + 3] = b"\x90\x90\x90"

# Write the PNG
raw = b"".join(b"\x00" + bytes(line) for line in rows)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"picture: {len(macros)} macros, written to {picture_path}")
