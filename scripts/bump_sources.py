# Bump feed points

# Prints the [power] sources of signoff/dts_common.toml for a bump array over
# the block, from the M9 straps of the power database.
#
#   openroad -no_init -no_splash -exit -python scripts/bump_sources.py DB
#
# Until the chip's bump map is known, the bumps stand on a square grid of
# 32.4 um (three M9 strap pitches), 12 columns by 7 rows centred on the die,
# and the rails alternate along every row and every column. A bump lands on
# the M9 strap of its rail under its centre through a pad 16 um across, so it
# feeds that strap at three points, 6 um apart, along the pad. A bump whose
# centre is more than 1 um from a strap of its rail, or whose pad leaves the
# die, stops the script with ERROR, since the grid and the array then
# disagree (doc/integration.rst, Supplies and bumps).

import sys

import odb

PITCH = 32.4
COLUMNS = 12
ROWS = 7
FIRST_VDD_X = 9.9
PAD_POINTS = (-6.0, 0.0, 6.0)
PAD_HALF = 8.0
REACH = 1.0

# A VSS strap lies 3.2 um west of every VDD strap, and the VSS bumps of a
# column take it. In the west column that pad would leave the die, so there
# they take the next VSS strap, 7.6 um east of the VDD strap.
VSS_WEST = 3.2
VSS_EAST = 7.6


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


def bumps(top):
    first_row = (top - (ROWS - 1) * PITCH) / 2
    sites = {"VDD": [], "VSS": []}
    for row in range(ROWS):
        y = first_row + row * PITCH
        for column in range(COLUMNS):
            x = FIRST_VDD_X + column * PITCH
            if (row + column) % 2 == 0:
                sites["VDD"].append((x, y))
            elif x - VSS_WEST < PAD_HALF:
                sites["VSS"].append((x + VSS_EAST, y))
            else:
                sites["VSS"].append((x - VSS_WEST, y))
    return sites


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

    # Land each bump on its strap
    for net_name, sites in bumps(top).items():
        rail = straps(block, net_name)
        points = []
        for column, row in sites:
            if not (PAD_HALF <= column <= right - PAD_HALF and PAD_HALF <= row <= top - PAD_HALF):
                fail(f"the {net_name} pad at ({column:.2f}, {row:.2f}) leaves the die")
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
        print(f"# {net_name}: {len(sites)} bumps, {len(points)} points", file=sys.stderr, flush=True)

        # Print three points to a line
        print(f"sources.{net_name} = [")
        for index in range(0, len(points), 3):
            line = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in points[index:index + 3])
            print(f"  {line},")
        print("]")


main()
