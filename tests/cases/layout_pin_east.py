# =============================================================================
# layout_pin_east.py    Copy of a placed design with desc0_valid moved east
# =============================================================================
#
# openroad -python -exit -no_init tests/cases/layout_pin_east.py IN.odb OUT.odb

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()

bterm = block.findBTerm("desc0_valid")
for bpin in list(bterm.getBPins()):
    box = bpin.getBoxes()[0]
    layer, depth = box.getTechLayer(), box.xMax() - box.xMin()
    low, high = box.yMin(), box.yMax()
    odb.dbBPin_destroy(bpin)
    moved = odb.dbBPin_create(bterm)
    odb.dbBox_create(moved, layer, die.xMax() - depth, low, die.xMax(), high)
    moved.setPlacementStatus("FIRM")

odb.write_db(database, sys.argv[2])
