# openroad -python -exit layout_dump.py DATABASE OUT.json
# Rectangles for the layout picture, in um: die, standard cells, macros,
# the reserved M6 stripes and signal pins.
import json
import sys

import odb

database = odb.dbDatabase.create()
database = odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()


def rect(box):
    return [box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale]


shapes = {"die": [rect(block.getDieArea())], "cells": [], "macros": [], "stripes": [], "pins": []}
for inst in block.getInsts():
    if inst.isPlaced():
        shapes["macros" if inst.getMaster().isBlock() else "cells"].append(rect(inst.getBBox()))
die = block.getDieArea()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "M6" and box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
        shapes["stripes"].append(rect(box))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes["pins"].append(rect(box))
with open(sys.argv[2], "w") as out:
    json.dump(shapes, out)
