# Bump feed points

# Prints the [power] sources of signoff/dts.toml for a bump array over the
# block, from the M9 straps of the power database.
#
#   openroad -no_init -no_splash -exit -python scripts/bump_sources.py DB
#
# Until the chip's bump map is known, each rail has a bump every 43.2 um
# across and every 47 um up the block, and the two rails alternate 18.4 um
# apart. A bump lands on the M9 strap of its rail under its centre through
# a pad 16 um across, so it feeds that strap at three points, 6 um apart,
# along the pad. Only bumps whose pads lie inside the die are kept. A bump
# whose centre is more than 1 um from a strap of its rail stops the script
# with ERROR, since the grid and the array then disagree.

import sys

import odb

PITCH_X = 43.2
PITCH_Y = 47.0
FIRST_X = {"VDD": 9.9, "VSS": 28.3}
FIRST_Y = 24.0
PAD_POINTS = (-6.0, 0.0, 6.0)
PAD_HALF = 8.0
REACH = 1.0


def fail(message):
    print(f"ERROR {message}", flush=True)
    sys.exit(1)


def straps(block, net_name):
    units = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if box.isVia() or layer is None or layer.getName() != "M9":
                continue
            found.append((box.xMin() / units, box.yMin() / units,
                          box.xMax() / units, box.yMax() / units))
    if not found:
        fail(f"{net_name} has no M9 strap")
    return found


def main():
    if len(sys.argv) != 2:
        fail("usage: bump_sources.py DB")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    right = die.xMax() / units
    top = die.yMax() / units

    # Place the bumps and land each on its strap
    for net_name in ("VDD", "VSS"):
        rail = straps(block, net_name)
        points = []
        column = FIRST_X[net_name]
        while column + PAD_HALF <= right:
            row = FIRST_Y
            while row + PAD_HALF <= top:
                near = [box for box in rail
                        if box[0] - REACH <= column <= box[2] + REACH
                        and box[1] <= row <= box[3]]
                if not near:
                    fail(f"no {net_name} M9 strap under the bump at ({column:.2f}, {row:.2f})")
                box = near[0]
                centre = (box[0] + box[2]) / 2
                for offset in PAD_POINTS:
                    along = min(max(row + offset, box[1]), box[3])
                    points.append((centre, along))
                row += PITCH_Y
            column += PITCH_X
        print(f"# {net_name}: {len(points)} points", file=sys.stderr, flush=True)
        print(f"sources.{net_name} = [")
        for index in range(0, len(points), 3):
            line = ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for x, y in points[index:index + 3])
            print(f"  {line},")
        print("]")


main()
