# Move a cell of the scheduler into the central channel or a bank gap

import sys

import odb

source, target, where = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
region = block.findRegion("context_channel")
members = {inst.getName() for group in region.getGroups() for inst in group.getInsts()}

# Find the spot
if where == "channel":
    fence = region.getBoundaries()[0]
    x = (fence.xMin() + fence.xMax()) // 2
    y = (fence.yMin() + fence.yMax()) // 2
else:
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"),
                   key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    lower, upper = banks[0].getBBox(), banks[1].getBBox()
    x = (lower.xMin() + lower.xMax()) // 2
    y = lower.yMax() + 270

# Pick the first scheduler cell outside the fence group
stray = next(inst for inst in block.getInsts()
             if inst.getName().startswith("u_sched/") and inst.getName() not in members
             and not inst.getMaster().isBlock())
stray.setLocation(x - x % 54, y - y % 270)
odb.write_db(database, target)
print(f"Moved {stray.getName()} into the {where} in {target}")
