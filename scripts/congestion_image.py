# Global-route congestion map
#
# Draws the usage of the global-route cells that global_route stores in the
# database (5_1_grt.odb): each grid cell shows its usage over its capacity,
# summed over the signal layers M2 to M7. White is empty, yellow half
# full, orange 80%, red full and dark red over capacity; macros are grey
# outlines. It also prints, for each layer, its mean usage and the number of
# grid cells above 90% and above 100%.
#
#   openroad -no_init -no_splash -exit -python scripts/congestion_image.py DB PNG

import sys

import odb

WIDTH = 1600
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACRO = (90, 90, 90)
STOPS = [(0.0, (255, 255, 255)), (0.5, (255, 235, 120)), (0.8, (255, 150, 40)),
         (1.0, (220, 30, 30)), (1.2, (110, 0, 0))]


def colour(ratio):
    if ratio <= STOPS[0][0]:
        return STOPS[0][1]
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def write_png(path, width, height, pixels):
    import struct
    import zlib
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_image.py DATABASE PNG")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    tech = database.getTech()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("FAIL: the database holds no global-route grid")
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    die = block.getDieArea()
    xs.append(die.xMax())
    ys.append(die.yMax())

    cell_use = {}
    cell_cap = {}
    total_capacity = 0.0
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            sys.exit(f"FAIL: no layer {name}")
        used = capacity = above_90 = above_100 = 0
        for i in range(len(xs) - 1):
            for j in range(len(ys) - 1):
                cap = grid.getCapacity(layer, i, j)
                use = grid.getUsage(layer, i, j)
                capacity += cap
                used += use
                cell_use[(i, j)] = cell_use.get((i, j), 0) + use
                cell_cap[(i, j)] = cell_cap.get((i, j), 0) + cap
                if cap > 0:
                    ratio = use / cap
                elif use > 0:
                    ratio = 2.0
                else:
                    continue
                above_90 += ratio > 0.9
                above_100 += ratio > 1.0
        total_capacity += capacity
        mean = 100.0 * used / capacity if capacity else 0.0
        print(f"{name}: usage {mean:5.1f}% of capacity, {above_90} grid cells above 90%, {above_100} above 100%")
    if total_capacity == 0:
        sys.exit("FAIL: the global-route grid has no capacity; the database was not routed globally")

    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(bytes((255, 255, 255)) * (WIDTH * height))

    def fill(x1, y1, x2, y2, rgb):
        left = max(0, int((x1 - die.xMin()) * scale))
        right = min(WIDTH - 1, max(left, int((x2 - die.xMin()) * scale)))
        top = max(0, int((die.yMax() - y2) * scale))
        bottom = min(height - 1, max(top, int((die.yMax() - y1) * scale)))
        for row in range(top, bottom + 1):
            start = (row * WIDTH + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(rgb) * (right - left + 1)

    for (i, j), use in cell_use.items():
        cap = cell_cap[(i, j)]
        ratio = use / cap if cap else (2.0 if use else 0.0)
        fill(xs[i], ys[j], xs[i + 1], ys[j + 1], colour(ratio))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        line = max(1, int(1 / scale))
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMin() + line, MACRO)
        fill(box.xMin(), box.yMax() - line, box.xMax(), box.yMax(), MACRO)
        fill(box.xMin(), box.yMin(), box.xMin() + line, box.yMax(), MACRO)
        fill(box.xMax() - line, box.yMin(), box.xMax(), box.yMax(), MACRO)
    write_png(sys.argv[2], WIDTH, height, pixels)
    print(f"Wrote {sys.argv[2]}")


main()
