# openroad -python -exit congestion_dump.py GRT.odb BLOCKAGE.odb OUT.npz
# Tracks of every gcell and routing layer: capacity, blocked (from the
# database that congestion_blockage.tcl routed without nets) and used.
import os
import sys

import numpy
import odb


def grid_of(path):
    if not os.path.isfile(path):
        sys.exit(f"congestion_dump: no database {path}")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        sys.exit(f"congestion_dump: cannot read {path}")
    block = database.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None or len(grid.getGridX()) < 2 or len(grid.getGridY()) < 2:
        sys.exit(f"congestion_dump: {path} holds no global route")
    return database, block, grid


database, block, grid = grid_of(sys.argv[1])
blockage_database, blockage_block, blockage_grid = grid_of(sys.argv[2])
columns, rows = len(grid.getGridX()), len(grid.getGridY())
if (len(blockage_grid.getGridX()), len(blockage_grid.getGridY())) != (columns, rows):
    sys.exit("congestion_dump: the two databases have different gcell grids")

names, directions = [], []
capacity, blocked, used = [], [], []
for layer in database.getTech().getLayers():
    if layer.getType() != "ROUTING":
        continue
    blockage_layer = blockage_database.getTech().findLayer(layer.getName())
    tracks = numpy.zeros((3, rows, columns))
    for x in range(columns):
        for y in range(rows):
            tracks[0, y, x] = grid.getCapacity(layer, x, y)
            tracks[1, y, x] = blockage_grid.getUsage(blockage_layer, x, y)
            tracks[2, y, x] = grid.getUsage(layer, x, y)
    if not tracks[0].any():
        continue
    # the routed database can give a layer some wrong-way tracks at pins
    other = numpy.array([[blockage_grid.getCapacity(blockage_layer, x, y) for x in range(columns)]
                         for y in range(rows)])
    if (tracks[0] != other).any():
        print(f"congestion_dump: {layer.getName()} capacity differs in {(tracks[0] != other).sum()} gcells, "
              f"the routed database's is used")
    names.append(layer.getName())
    directions.append(layer.getDirection())
    capacity.append(tracks[0])
    blocked.append(tracks[1])
    used.append(tracks[2])
if not names:
    sys.exit("congestion_dump: no routing layer has capacity")

scale = 1.0 / block.getDbUnitsPerMicron()
die = block.getDieArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
numpy.savez_compressed(sys.argv[3], capacity=numpy.array(capacity), blocked=numpy.array(blocked),
                       design=block.getName(), database=os.path.basename(sys.argv[1]),
                       macro_names=numpy.array([inst.getName().replace("\\", "") for inst in macros], dtype=str),
                       macro_boxes=numpy.array([[inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(),
                                                 inst.getBBox().yMax()] for inst in macros]).reshape(-1, 4) * scale,
                       used=numpy.array(used), layers=numpy.array(names), directions=numpy.array(directions),
                       grid_x=numpy.array(list(grid.getGridX()) + [die.xMax()]) * scale,
                       grid_y=numpy.array(list(grid.getGridY()) + [die.yMax()]) * scale,
                       die=numpy.array([die.xMin(), die.yMin(), die.xMax(), die.yMax()]) * scale)

print(f"congestion_dump: {columns} x {rows} gcells")
print(f"{'layer':6s} {'free':>10s} {'demand':>10s} {'usage':>7s}")
for number, name in enumerate(names):
    free = (capacity[number] - blocked[number]).clip(min=0).sum()
    demand = (used[number] - blocked[number]).clip(min=0).sum()
    print(f"{name:6s} {free:10.0f} {demand:10.0f} {100 * demand / max(free, 1):6.2f}%")
