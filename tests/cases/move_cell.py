# Move a cell of the scheduler into the gap above the southmost context bank

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Find the spot
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"),
               key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
lower = banks[0].getBBox()
x = (lower.xMin() + lower.xMax()) // 2
y = lower.yMax() + 270

# Pick the first scheduler cell
stray = next(inst for inst in block.getInsts()
             if inst.getName().startswith("u_sched/") and not inst.getMaster().isBlock())
stray.setLocation(x - x % 54, y - y % 270)
odb.write_db(database, target)
print(f"Moved {stray.getName()} into the bank gap in {target}")
