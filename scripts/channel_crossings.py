# Nets across the east context-bank column

# Counts the nets that join a cell in the central channel, or a pin of a
# west bank, to a cell east of the east bank column, grouped by driver.
#
#   openroad -no_init -no_splash -exit -python scripts/channel_crossings.py DB

import collections
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# Find the bank columns
banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"]
if len(banks) != 4:
    print(f"ERROR expected 4 context banks, found {len(banks)}")
    sys.exit(1)
west_edge = min(inst.getBBox().xMin() for inst in banks)
west = [inst for inst in banks if inst.getBBox().xMin() == west_edge]
east = [inst for inst in banks if inst.getBBox().xMin() != west_edge]
channel_left = max(inst.getBBox().xMax() for inst in west)
channel_right = min(inst.getBBox().xMin() for inst in east)
east_edge = max(inst.getBBox().xMax() for inst in east)
bottom = min(inst.getBBox().yMin() for inst in banks)
top = max(inst.getBBox().yMax() for inst in banks)

# Sort every crossing net by its driver
drivers = collections.Counter()
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    near = far = False
    driver = "macro or port"
    for iterm in net.getITerms():
        inst = iterm.getInst()
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            near = near or inst in west
            continue
        middle = (box.xMin() + box.xMax()) // 2
        near = near or (channel_left <= middle <= channel_right and bottom <= box.yMin() <= top)
        far = far or middle > east_edge
        if iterm.isOutputSignal():
            driver = re.sub(r"\d+", "N", inst.getName())
    if near and far:
        drivers[driver] += 1

print(f"{sum(drivers.values())} nets from the channel or the west banks to cells east of the east column")
for driver, count in drivers.most_common(12):
    print(f"{count:6d}  {driver}")
