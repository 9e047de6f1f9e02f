# Layout picture: cells coloured by unit, macros, blockages and pins
# Fill cells and taps are left out.

import struct
import sys
import zlib

import odb

WIDTH = 1600
BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
MACRO = (90, 90, 90)
BLOCKAGE = (240, 190, 60)
PIN = (200, 40, 30)
UNIT_COLORS = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
               (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207),
               (0, 0, 128), (128, 128, 0), (0, 128, 128), (128, 0, 128), (250, 128, 114), (0, 200, 100)]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (WIDTH * height))


# Fill a rectangle given in database units
def fill(x1, y1, x2, y2, color):
    left = max(0, int((x1 - die.xMin()) * scale))
    right = min(WIDTH - 1, max(left, int((x2 - die.xMin()) * scale)))
    top = max(0, int((die.yMax() - y2) * scale))
    bottom = min(height - 1, max(top, int((die.yMax() - y1) * scale)))
    for row in range(top, bottom + 1):
        start = (row * WIDTH + left) * 3
        pixels[start:start + (right - left + 1) * 3] = bytes(color) * (right - left + 1)


core = block.getCoreArea()
fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), CORE)

# Draw the soft blockages
for blockage in block.getBlockages():
    box = blockage.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), BLOCKAGE)

# Draw standard cells by unit, and macros
units = {}
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
        continue
    if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP"):
        continue
    name = inst.getName()
    unit = name.split("/")[0] if "/" in name else "top"
    color = units.setdefault(unit, UNIT_COLORS[len(units) % len(UNIT_COLORS)])
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), color)

# Draw the signal pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), PIN)

write_png(sys.argv[2], WIDTH, height, pixels)
for unit, color in sorted(units.items()):
    print(f"{unit:24s} #{color[0]:02x}{color[1]:02x}{color[2]:02x}")
print(f"Wrote {sys.argv[2]}")
