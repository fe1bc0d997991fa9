# Placement picture of a database: registers coloured by unit, other cells light grey, macros grey.
# Usage: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE.png [WIDTH]
import struct
import sys
import zlib

import numpy
import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1

palette = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
]
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
units = {}


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    image[y0:y1, x0:x1] = colour


# Units by the instance name, which only registers keep after flat synthesis
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    unit = instance.getName().replace("\\", "").split(".")[0]
    if not unit.startswith("u_"):
        paint(instance.getBBox(), (205, 205, 205))
        continue
    if unit not in units:
        units[unit] = palette[len(units) % len(palette)]
    paint(instance.getBBox(), units[unit])

# Macros and hardened blocks on top
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        paint(instance.getBBox(), (150, 150, 150))

# Die outline
image[0, :] = 0
image[-1, :] = 0
image[:, 0] = 0
image[:, -1] = 0

rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in (
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(rows, 9)),
        (b"IEND", b""),
    ):
        picture.write(struct.pack(">I", len(data)) + kind + data)
        picture.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"wrote {picture_path}: {width} x {height}, {len(units)} units")
