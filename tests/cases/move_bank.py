# Move context bank 1 down onto bank 0

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"),
               key=lambda inst: inst.getBBox().yMin())
lower, upper = banks[0], banks[1]
x = upper.getLocation()[0]
upper.setPlacementStatus("PLACED")
upper.setLocation(x, lower.getBBox().yMax())
upper.setPlacementStatus("FIRM")
odb.write_db(database, target)
print(f"Moved {upper.getName()} onto {lower.getName()} in {target}")
