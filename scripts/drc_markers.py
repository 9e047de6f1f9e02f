# Detailed-route violation map
#
# Reads the violation report that detailed_route writes (-output_drc) and the
# routed database, and draws where the violations lie: each tile of TILE um
# is shaded by its count of violations (white none, yellow a few, red the
# most), macros are grey outlines. It prints the count by type and layer, and
# for the worst tiles their count, the placed standard-cell area share, the
# number of cell pins and the units whose cells stand there, so that the
# violations can be set against cell and pin density.
#
#   openroad -no_init -no_splash -exit -python scripts/drc_markers.py REPORT DB PNG
#
# A line of the report that it cannot read stops it with FAIL.

import re
import sys
from collections import Counter, defaultdict

import odb

TILE = 10.0
WIDTH = 1600
MACRO = (90, 90, 90)

TYPE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SRCS = re.compile(r"^\s*srcs:")
BBOX = re.compile(r"^\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)\s*$")


def read_report(path):
    markers = []
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            if SRCS.match(line):
                continue
            match = BBOX.match(line)
            if match and kind is not None:
                x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            sys.exit(f"FAIL: {path} line {number} not understood: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"FAIL: {path} ends inside a violation of type {kind}")
    return markers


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


def shade(share):
    # white to yellow to red
    if share <= 0:
        return (255, 255, 255)
    if share < 0.5:
        t = share / 0.5
        return (255, int(255 - 20 * t), int(255 - 135 * t))
    t = (share - 0.5) / 0.5
    return (int(255 - 35 * t), int(235 - 205 * t), int(120 - 90 * t))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drc_markers.py REPORT DATABASE PNG")
    markers = read_report(sys.argv[1])
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[2])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_w = die.dx() / dbu
    die_h = die.dy() / dbu
    columns = int(die_w // TILE) + 1
    rows = int(die_h // TILE) + 1

    print(f"{len(markers)} violations in {sys.argv[1]}")
    by_kind = Counter((kind, layer) for kind, layer, _, _ in markers)
    for (kind, layer), count in sorted(by_kind.items(), key=lambda item: -item[1])[:25]:
        print(f"  {count:8d}  {kind:<28s} {layer}")

    tiles = Counter()
    for _, _, x, y in markers:
        tiles[(min(columns - 1, int(x // TILE)), min(rows - 1, int(y // TILE)))] += 1

    cell_area = defaultdict(float)
    pins = Counter()
    units = defaultdict(Counter)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        box = inst.getBBox()
        key = (min(columns - 1, int((box.xMin() + box.xMax()) / 2 / dbu // TILE)), min(rows - 1, int((box.yMin() + box.yMax()) / 2 / dbu // TILE)))
        cell_area[key] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
        pins[key] += sum(1 for term in inst.getITerms() if term.getNet() is not None and term.getSigType() not in ("POWER", "GROUND"))
        name = inst.getName()
        units[key][name.split("/")[0] if "/" in name else "(top)"] += 1

    print(f"Worst tiles of {TILE:.0f} x {TILE:.0f} um (lower left corner, violations, cell area share, signal pins, main units):")
    for (i, j), count in tiles.most_common(15):
        top = ", ".join(f"{unit} {n}" for unit, n in units[(i, j)].most_common(3))
        print(f"  ({i * TILE:6.1f}, {j * TILE:6.1f})  {count:6d}  {100 * cell_area[(i, j)] / TILE / TILE:5.1f}%  {pins[(i, j)]:5d}  {top}")

    # Tiles grouped by cell area share: violations per tile
    bands = defaultdict(lambda: [0, 0])
    for key in set(cell_area) | set(tiles):
        band = min(9, int(cell_area[key] / TILE / TILE * 10))
        bands[band][0] += 1
        bands[band][1] += tiles[key]
    print("Violations per tile by placed cell area share:")
    for band in sorted(bands):
        count, total = bands[band]
        print(f"  {10 * band:3d} to {10 * band + 10:3d}%: {count:5d} tiles, {total / count:8.1f} violations a tile")

    worst = max(tiles.values()) if tiles else 1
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

    for (i, j), count in tiles.items():
        x1 = int(i * TILE * dbu)
        y1 = int(j * TILE * dbu)
        fill(x1, y1, x1 + int(TILE * dbu), y1 + int(TILE * dbu), shade(count / worst))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        line = max(1, int(1 / scale))
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMin() + line, MACRO)
        fill(box.xMin(), box.yMax() - line, box.xMax(), box.yMax(), MACRO)
        fill(box.xMin(), box.yMin(), box.xMin() + line, box.yMax(), MACRO)
        fill(box.xMax() - line, box.yMin(), box.xMax(), box.yMax(), MACRO)
    write_png(sys.argv[3], WIDTH, height, pixels)
    print(f"Wrote {sys.argv[3]} (darkest tile {worst} violations)")


main()
