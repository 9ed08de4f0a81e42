#!/usr/bin/env python3
# openroad -python -exit tests/cases/floorplan_faults.py LEVEL DATABASE OUT_DIR
# Writes copies of a database with one fault each, for scripts/check_floorplan.py.

import pathlib
import sys

import odb

FAULTS = ("turned_macro", "moved_pin", "stripe_wire", "slvt_cells", "wrong_outline")


def load(path):
    database = odb.read_db(odb.dbDatabase.create(), str(path))
    if database is None or database.getChip() is None:
        sys.exit(f"floorplan_faults: can't read {path}")
    return database, database.getChip().getBlock()


def turned_macro(database, block, level):
    if level == "kolda_slice":
        inst = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())[0]
    else:
        inst = block.findInst("u_slice1")
    before = inst.getOrient()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0" if before != "R0" else "MY")
    inst.setPlacementStatus(status)
    return f"{inst.getName()} turned from {before} to {inst.getOrient()}"


def moved_pin(database, block, level):
    name = "rsp_data[0]" if level == "kolda_slice" else "ahb_hsel"
    bterm = block.findBTerm(name)
    bpin = list(bterm.getBPins())[0]
    box = list(bpin.getBoxes())[0]
    layer, width, height = box.getTechLayer(), box.xMax() - box.xMin(), box.yMax() - box.yMin()
    die = block.getDieArea()
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    middle = (die.xMin() + die.xMax()) // 2
    if level == "kolda_slice":
        odb.dbBox_create(bpin, layer, middle, die.yMax() - height, middle + width, die.yMax())
        edge = "north"
    else:
        odb.dbBox_create(bpin, layer, middle, die.yMin(), middle + width, die.yMin() + height)
        edge = "bottom"
    bpin.setPlacementStatus("PLACED")
    return f"{name} moved to the {edge} edge"


def stripe_wire(database, block, level):
    m6 = database.getTech().findLayer("M6")
    die = block.getDieArea()
    stripes = sorted((obstruction.getBBox() for obstruction in block.getObstructions()
                      if obstruction.getBBox().getTechLayer() == m6
                      and obstruction.getBBox().xMin() <= die.xMin() and obstruction.getBBox().xMax() >= die.xMax()),
                     key=lambda box: box.yMin())
    stripe = stripes[len(stripes) // 2]
    net = next(net for net in block.getNets()
               if net.getSigType() == "SIGNAL" and len(net.getITerms()) > 1)
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(m6, "ROUTED")
    y = (stripe.yMin() + stripe.yMax()) // 2
    x = die.xMin() + (die.xMax() - die.xMin()) // 4
    encoder.addPoint(x, y)
    encoder.addPoint(x + 2000, y)
    encoder.end()
    return f"a 1 um M6 wire of {net.getName()} drawn at y = {y / block.getDbUnitsPerMicron():.3f} um"


def slvt_cells(database, block, level):
    swapped = 0
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and inst.getMaster().getName().endswith("_L")]
    for index, inst in enumerate(cells):
        if index % 3:
            continue
        master = database.findMaster(inst.getMaster().getName()[:-2] + "_SL")
        if master is not None and inst.swapMaster(master):
            swapped += 1
    return f"{swapped} of {len(cells)} LVT cells swapped to SLVT"


# the core grown by a quarter in y, as a floorplan sized for a lower target
def wrong_outline(database, block, level):
    die = block.getDieArea()
    core = block.getCoreArea()
    growth = (core.yMax() - core.yMin()) // 4
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + growth))
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() + growth))
    return f"die and core {growth / block.getDbUnitsPerMicron():.2f} um taller"


def main():
    level, source, out = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    for fault in FAULTS:
        if fault == "wrong_outline" and level != "kolda_slice":
            continue
        database, block = load(source)
        change = globals()[fault](database, block, level)
        target = out / f"{level}_{fault}.odb"
        odb.write_db(database, str(target))
        print(f"{target}: {change}", flush=True)


main()
