# Local cell density
#
# Shades nothing: it prints, for each database, how many tiles of 10 um
# hold standard cells (taps, fill and decap left out) above 60, 70 and 80%
# of their area, and the densest tiles with the units whose cells stand
# there. Clock and repair buffers at the top level are counted under their
# own name.
#
#   openroad -no_init -no_splash -exit -python scripts/cell_density.py [--ceiling=SHARE] DB [DB ...]
#
# With a ceiling it also counts the tiles above it, for the flow's record.

import sys
from collections import defaultdict

import odb

TILE = 10.0
SKIP = ("TAP", "FILL", "DECAP")


def fail(message):
    print(f"ERROR {message}", flush=True)
    sys.exit(1)


def main():
    paths = sys.argv[1:]
    ceiling = None
    if paths and paths[0].startswith("--ceiling="):
        ceiling = float(paths.pop(0).split("=", 1)[1])
    if not paths:
        fail("usage: cell_density.py [--ceiling=SHARE] DB [DB ...]")
    for path in paths:
        print(f"Reading {path}", flush=True)
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        if database.getChip() is None:
            fail(f"{path} holds no design")
        block = database.getChip().getBlock()
        units = block.getDbUnitsPerMicron()

        # Sum cell area by tile and unit
        area = defaultdict(float)
        by_unit = defaultdict(lambda: defaultdict(float))
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getName().startswith(SKIP):
                continue
            x, y = inst.getLocation()
            cell = master.getWidth() * master.getHeight() / units / units
            tile = (int(x / units // TILE), int(y / units // TILE))
            area[tile] += cell
            by_unit[tile][inst.getName().split("/")[0].split(".")[0]] += cell
        if not area:
            fail(f"{path} has no placed standard cell")

        # Report the densest tiles
        shares = sorted(((value / TILE / TILE, tile) for tile, value in area.items()), reverse=True)
        counts = [sum(1 for share, _ in shares if share > limit) for limit in (0.6, 0.7, 0.8)]
        print(f"{path}: {len(shares)} tiles of {TILE:.0f} um, above 60%: {counts[0]}, above 70%: {counts[1]}, above 80%: {counts[2]}")
        if ceiling is not None:
            above = sum(1 for share, _ in shares if share > ceiling)
            print(f"{path}: densest tile {shares[0][0]:.1%}, tiles above the ceiling of {ceiling:.0%}: {above}")
        for share, tile in shares[:8]:
            units_here = sorted(by_unit[tile].items(), key=lambda item: -item[1])[:3]
            names = ", ".join(f"{name} {value / TILE / TILE:.0%}" for name, value in units_here)
            print(f"  {share:5.1%} at ({tile[0] * TILE:.0f}, {tile[1] * TILE:.0f}) um: {names}")


main()
