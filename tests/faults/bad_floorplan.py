# deliberate test bug: turns a table macro's pins to face its neighbour and moves a pin to the north edge
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["BAD_SOURCE"])
block = design.getBlock()
for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeram_256x64":
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0" if inst.getOrient() == "MY" else "MY")
        break

bterm = block.findBTerm("vq_valid")
old = next(iter(bterm.getBPins()))
layer = next(iter(old.getBoxes())).getTechLayer()
odb.dbBPin.destroy(old)
pin = odb.dbBPin_create(bterm)
top = block.getDieArea().yMax()
odb.dbBox_create(pin, layer, 10000, top - 100, 10024, top)
pin.setPlacementStatus("PLACED")
design.writeDb(os.environ["BAD_TARGET"])
