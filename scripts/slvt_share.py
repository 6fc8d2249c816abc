#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/slvt_share.py [FINAL.odb]
import os
import sys

import odb

from check_floorplan import is_fill, is_tap

SLVT_CAP_PERCENT = 32.0

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/asap7/cobia_part/base/6_final.odb"
if not os.path.isfile(path):
    sys.exit(f"slvt_share: {path} does not exist")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
if block is None:
    sys.exit(f"slvt_share: {path} holds no design")

# standard cells, without fill, decap and tap cells
cells = [inst.getMaster().getName() for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not is_fill(inst.getMaster()) and not is_tap(inst.getMaster())]
if not cells:
    sys.exit(f"slvt_share: {path} holds no standard cells")
slvt = sum(name.endswith("_ASAP7_75t_SL") for name in cells)
share = 100.0 * slvt / len(cells)
good = share <= SLVT_CAP_PERCENT
print(f"slvt_share {block.getName()} {slvt} of {len(cells)} standard cells, {share:.1f}%, "
      f"at most {SLVT_CAP_PERCENT:g}%: {'PASS' if good else 'FAIL'} ({path})")
sys.exit(0 if good else 1)
