#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/layout_fault.py FAULT IN.odb OUT.odb
# Writes a copy of a database with one planted fault, as the bad input that a measurement must fail on.
import os
import sys

import odb

from check_floorplan import is_fill, is_tap

FAULTS = ("all_slvt", "half_macros", "wide_spine")

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: openroad -python -exit scripts/layout_fault.py {{{','.join(FAULTS)}}} IN.odb OUT.odb")
fault, source, target = sys.argv[1:]
if not os.path.isfile(source):
    sys.exit(f"layout_fault: {source} does not exist")
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# every standard cell that has an SLVT twin of the same footprint becomes one
if fault == "all_slvt":
    swapped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master) or is_tap(master) or master.getName().endswith("_SL"):
            continue
        twin = database.findMaster(master.getName().rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"layout_fault: {swapped} cells swapped to SLVT")

# every other macro leaves the partition
if fault == "half_macros":
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()][::2]
    for inst in macros:
        odb.dbInst.destroy(inst)
    print(f"layout_fault: {len(macros)} macros removed")

# the east column moves 0.576 um further east, three M4 to M6 pitches
if fault == "wide_spine":
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "cobia_part"]
    east = max(inst.getBBox().xMin() for inst in partitions)
    column = [inst for inst in partitions if inst.getBBox().xMin() == east]
    for inst in column:
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x + int(0.576 * micron), y)
        inst.setPlacementStatus(status)
    print(f"layout_fault: {len(column)} partitions of the east column moved east")

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
odb.write_db(database, target)
