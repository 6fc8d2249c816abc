#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/channel_widths.py [FINAL.odb]
import os
import sys

import odb

CHANNEL_MAX_UM = 12.0
PARTITION = "cobia_part"
COLUMNS = 2
ROWS = 4

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/asap7/cobia_prs/base/6_final.odb"
if not os.path.isfile(path):
    sys.exit(f"channel_widths: {path} does not exist")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
if block is None:
    sys.exit(f"channel_widths: {path} holds no design")
micron = block.getDbUnitsPerMicron()

partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION]
unplaced = [inst.getName() for inst in partitions if not inst.isPlaced()]
if len(partitions) != COLUMNS * ROWS or unplaced:
    sys.exit(f"channel_widths: {len(partitions)} {PARTITION} instances, {len(unplaced)} of them unplaced, "
             f"not {COLUMNS * ROWS} placed in {COLUMNS} columns and {ROWS} rows")

# columns from west to east, rows from south to north, each by the partitions' lower edges
west_edges = sorted({inst.getBBox().xMin() for inst in partitions})
south_edges = sorted({inst.getBBox().yMin() for inst in partitions})
if len(west_edges) != COLUMNS or len(south_edges) != ROWS:
    sys.exit(f"channel_widths: the partitions stand in {len(west_edges)} columns and {len(south_edges)} rows")
grid = {(west_edges.index(inst.getBBox().xMin()), south_edges.index(inst.getBBox().yMin())): inst
        for inst in partitions}

channels = []
for column in range(COLUMNS):
    for row in range(ROWS - 1):
        lower, upper = grid[column, row], grid[column, row + 1]
        channels.append(("row channel", lower, upper, upper.getBBox().yMin() - lower.getBBox().yMax()))
for row in range(ROWS):
    west, east = grid[0, row], grid[1, row]
    channels.append(("spine", west, east, east.getBBox().xMin() - west.getBBox().xMax()))

good = True
for kind, first, second, gap in channels:
    width = gap / micron
    fits = 0 < width <= CHANNEL_MAX_UM
    good = good and fits
    print(f"channel_widths {kind} between {first.getName()} and {second.getName()}: {width:.3f} um"
          f"{'' if fits else ', FAIL'}")
for kind in ("row channel", "spine"):
    widest = max(gap for name, _, _, gap in channels if name == kind) / micron
    narrowest = min(gap for name, _, _, gap in channels if name == kind) / micron
    print(f"channel_widths {kind}s {narrowest:.3f} to {widest:.3f} um wide, at most {CHANNEL_MAX_UM:g} um")
print(f"channel_widths: {'PASS' if good else 'FAIL'} ({path})")
sys.exit(0 if good else 1)
