"""Placement of every slice instance in a top database, as JSON on standard output.

usage: openroad -no_init -threads 1 -python -exit scripts/slice_placements.py build/ddf_top/6_final.odb
"""
import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[-1])
block = database.getChip().getBlock()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()

# column from west to east by x, row by the side of the die's middle
slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "ddf_slice"]
columns = sorted({inst.getBBox().xMin() for inst in slices})
middle = (die.yMin() + die.yMax()) / 2
placements = {}
for inst in slices:
    box = inst.getBBox()
    placements[inst.getName().replace("\\", "")] = {
        "column": columns.index(box.xMin()),
        "row": "north" if (box.yMin() + box.yMax()) / 2 > middle else "south",
        "orientation": inst.getOrient(),
        "origin_um": [box.xMin() / um, box.yMin() / um],
        "placed": inst.isPlaced(),
    }
print(json.dumps({"die_um": [die.dx() / um, die.dy() / um], "slices": placements}))
