#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/utilization.py [FINAL.odb]
import os
import sys

import odb

from check_floorplan import UTILIZATION_TARGET, UTILIZATION_TOLERANCE, utilization

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/asap7/cobia_part/base/6_final.odb"
if not os.path.isfile(path):
    sys.exit(f"utilization: {path} does not exist")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
if block is None or not any(inst.getMaster().isBlock() for inst in block.getInsts()):
    sys.exit(f"utilization: {path} holds no placed partition with macros")

# Taps are left out here, fill and decap cells everywhere. The placement check counts taps, so its
# figure is shown beside.
share = utilization(block, taps=False)
with_taps = utilization(block)
low, high = UTILIZATION_TARGET - UTILIZATION_TOLERANCE, UTILIZATION_TARGET + UTILIZATION_TOLERANCE
good = low <= share <= high
print(f"utilization {share:.1f}% of the core in standard cells and macros, fill, decap and tap cells left out "
      f"({with_taps:.1f}% with taps), target {low:g} to {high:g}%: {'PASS' if good else 'FAIL'} ({path})")
sys.exit(0 if good else 1)
