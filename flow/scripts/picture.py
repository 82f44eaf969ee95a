# =============================================================================
# picture.py : small PNG of a placed or routed level
# =============================================================================

# Run as: openroad -python -exit flow/scripts/picture.py DATABASE PNG
# Standard cells are drawn as a density map, macros and blocks as filled
# boxes, the die as a frame.
import struct
import sys
import zlib

import odb

database_path, png_path = sys.argv[-2], sys.argv[-1]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = 700.0 / max(die.dx(), die.dy())
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1

# Density of standard-cell area in bins of a few pixels
bin_size = 6
bin_columns = width // bin_size + 1
bin_rows = height // bin_size + 1
density = [[0.0] * bin_columns for _ in range(bin_rows)]
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.isFiller() or master.getName().startswith("TAPCELL"):
        continue
    column = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale) // bin_size
    row = int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale) // bin_size
    if 0 <= column < bin_columns and 0 <= row < bin_rows:
        density[row][column] += box.getDX() * box.getDY() * (scale / bin_size) ** 2

pixels = [[(255, 255, 255)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        level = min(1.0, density[row // bin_size][column // bin_size])
        if level > 0:
            shade = int(235 - 175 * level)
            pixels[row][column] = (shade, shade, 235)

for box in macros:
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = int((box.yMax() - die.yMin()) * scale)
    for row in range(max(0, y0), min(height, y1 + 1)):
        for column in range(max(0, x0), min(width, x1 + 1)):
            edge = row in (y0, y1) or column in (x0, x1)
            pixels[row][column] = (40, 40, 40) if edge else (230, 170, 90)

for column in range(width):
    pixels[0][column] = pixels[height - 1][column] = (0, 0, 0)
for row in range(height):
    pixels[row][0] = pixels[row][width - 1] = (0, 0, 0)

# PNG rows run from the top, the die's y from the bottom
raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel)
               for row in reversed(range(height)))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
