# openroad -python -exit layout_dump.py DATABASE OUT.json
# Rectangles for the placement picture, in um: die, macros, standard cells by
# unit, the reserved M6 stripes and the signal pins.
import collections
import json
import os
import re
import sys

import odb

if not os.path.isfile(sys.argv[1]):
    sys.exit(f"layout_dump: no database {sys.argv[1]}")
database = odb.dbDatabase.create()
database = odb.read_db(database, sys.argv[1])
if database is None or database.getChip() is None:
    sys.exit(f"layout_dump: cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()


def rect(box):
    return [box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale]


# cell kinds the flow adds, by name
clock_tree = re.compile(r"^(clkbuf|clkload|delaybuf|sram_clkbuf|cts|u_slice\d+_clkbuf)")
hold = re.compile(r"^(hold\d|scan_hold_)")
repair = re.compile(r"^(place\d|rebuffer\d|split\d|wire\d|load_slew\d|max_length\d|input\d|output\d|"
                    r"scan_in_buffer_|scan_out_buffer_|scan_enable_inverter)")
generated = re.compile(r"^_\d+_$")
# the floorplan splits the writeback's OR of the slice responses into these
response_merge = re.compile(r"^rsp_merge_")


def unit_of(name):
    plain = name.replace("\\", "")
    head = plain.split(".")[0]
    if head == plain:
        return None
    return re.sub(r"\[\d+\]", "[*]", head)


# seed units: cells named after their RTL instance
kind = {}
unit = {}
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
        continue
    name = inst.getName()
    cells.append(inst)
    if clock_tree.match(name):
        kind[inst.getId()] = "clock tree"
    elif hold.match(name):
        kind[inst.getId()] = "hold delay cells"
    elif repair.match(name):
        kind[inst.getId()] = "repair and port buffers"
    elif response_merge.match(name):
        unit[inst.getId()] = "u_writeback"
        continue
    if inst.getId() in kind or generated.match(name):
        continue
    unit[inst.getId()] = unit_of(name) or "top level"

# Synthesis flattened the netlist and left the logic unnamed, so a logic cell
# takes the unit of its net's name where the net keeps one, and otherwise the
# unit most of its neighbours have, spread out from the named registers.
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName().startswith("clknet"):
        continue
    members = [iterm.getInst() for iterm in net.getITerms()]
    members = [inst for inst in members
               if not inst.getMaster().isBlock() and kind.get(inst.getId()) != "clock tree"]
    net_unit = unit_of(net.getName())
    if net_unit:
        for iterm in net.getITerms():
            owner = iterm.getInst()
            if iterm.isOutputSignal() and owner.getId() not in unit and not owner.getMaster().isBlock() \
                    and kind.get(owner.getId()) != "clock tree":
                unit[owner.getId()] = net_unit
    if len(members) > 64:
        continue
    for inst in members:
        for other in members:
            if other is not inst:
                neighbours[inst.getId()].append(other.getId())

open_cells = [inst.getId() for inst in cells if inst.getId() not in unit and kind.get(inst.getId()) != "clock tree"]
for round_number in range(100):
    found = {}
    for cell in open_cells:
        votes = collections.Counter(unit[other] for other in neighbours[cell] if other in unit)
        if votes:
            found[cell] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
    if not found:
        break
    unit.update(found)
    open_cells = [cell for cell in open_cells if cell not in found]

shapes = collections.defaultdict(list)
for inst in cells:
    category = kind.get(inst.getId()) or unit.get(inst.getId(), "unconnected")
    shapes[category].append(rect(inst.getBBox()))

# macros, with the span of their signal pins along each edge
macros = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    outline = rect(inst.getBBox())
    pin_edges = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        x0, y0, x1, y1 = rect(iterm.getBBox())
        distances = {"west": x0 - outline[0], "east": outline[2] - x1,
                     "south": y0 - outline[1], "north": outline[3] - y1}
        side = min(distances, key=distances.get)
        low, high = (y0, y1) if side in ("west", "east") else (x0, x1)
        span = pin_edges.setdefault(side, [low, high, 0])
        span[0], span[1], span[2] = min(span[0], low), max(span[1], high), span[2] + 1
    macros.append({"name": inst.getName().replace("\\", ""), "master": inst.getMaster().getName(),
                   "orient": inst.getOrient(), "box": outline, "pin_edges": pin_edges})

die = block.getDieArea()
stripes = []
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6" and box.getDX() > 20 * box.getDY():
        stripes.append(rect(box))

pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pins.append([box.getTechLayer().getName()] + rect(box))

with open(sys.argv[2], "w") as out:
    json.dump({"design": block.getName(), "database": os.path.basename(sys.argv[1]),
               "die": rect(die), "core": rect(block.getCoreArea()), "macros": macros,
               "cells": shapes, "stripes": stripes, "pins": pins}, out)
print(f"layout_dump: {len(cells)} cells, {len(macros)} macros, {len(stripes)} stripes, {len(pins)} pins")
for category, boxes in sorted(shapes.items(), key=lambda item: -len(item[1])):
    print(f"  {category:28s} {len(boxes)}")
