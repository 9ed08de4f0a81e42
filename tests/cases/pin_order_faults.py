#!/usr/bin/env python3
# openroad -python -exit tests/cases/pin_order_faults.py LEVEL DATABASE OUT_DIR
# Writes a copy of a routed database with one pin moved two tracks along its
# own edge, on its own layer, for the pin order check of scripts/check_floorplan.py.

import pathlib
import sys

import odb

PINS = {"kolda_slice": "cmd_valid", "kolda_lsu": "req_valid"}


def main():
    level, source, out = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    database = odb.read_db(odb.dbDatabase.create(), source)
    if database is None or database.getChip() is None:
        sys.exit(f"pin_order_faults: can't read {source}")
    block = database.getChip().getBlock()

    bterm = block.findBTerm(PINS[level])
    bpin = list(bterm.getBPins())[0]
    box = list(bpin.getBoxes())[0]
    layer = box.getTechLayer()
    edges = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    die = block.getDieArea()
    vertical_edge = box.xMin() == die.xMin() or box.xMax() == die.xMax()
    step = 2 * layer.getPitchY() if vertical_edge else 2 * layer.getPitchX()
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    x0, y0, x1, y1 = edges
    if vertical_edge:
        odb.dbBox_create(bpin, layer, x0, y0 + step, x1, y1 + step)
    else:
        odb.dbBox_create(bpin, layer, x0 + step, y0, x1 + step, y1)
    bpin.setPlacementStatus("PLACED")

    target = out / f"{level}_pin_moved.odb"
    odb.write_db(database, str(target))
    print(f"{target}: {bterm.getName()} moved {step / block.getDbUnitsPerMicron():.3f} um along its edge on "
          f"{layer.getName()}", flush=True)


main()
