# Placed layout picture: macros in grey, standard cells coloured by their top-level unit
#
# openroad -python -exit flow/scripts/layout_image.py  (EQM_ODB and EQM_PNG name the files)
import os
import struct
import zlib

import odb

PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (90, 90, 160)]
WIDTH = 900

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["EQM_ODB"])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[(255, 255, 255)] * WIDTH for _ in range(height)]


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for row in pixels[max(y0, 0):min(y1, height)]:
        row[max(x0, 0):min(x1, WIDTH)] = [colour] * (min(x1, WIDTH) - max(x0, 0))


units = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = inst.getName()
    unit = name.split(".")[0] if "." in name else ""
    if unit not in units:
        units[unit] = PALETTE[len(units) % len(PALETTE)] if unit else (170, 170, 200)
    fill(inst.getBBox(), units[unit])
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (120, 120, 120))

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
with open(os.environ["EQM_PNG"], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)),
                       (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
        image.write(struct.pack(">I", len(data)) + kind + data)
        image.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print("units:", ", ".join(f"{unit or '(top level)'} {colour}" for unit, colour in units.items()))
