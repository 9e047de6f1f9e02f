# Move rx_out[0] to the north edge

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
bpin = block.findBTerm("rx_out[0]").getBPins()[0]
box = bpin.getBoxes()[0]
layer = block.getTech().findLayer("M5")
odb.dbBox.destroy(box)
middle = (die.xMin() + die.xMax()) // 2
odb.dbBox_create(bpin, layer, middle, die.yMax() - 240, middle + 24, die.yMax())
odb.write_db(database, sys.argv[2])
print(f"Moved rx_out[0] to the north edge in {sys.argv[2]}")
