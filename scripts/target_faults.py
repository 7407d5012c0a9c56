# ----------------------------------------------------------------------------
# target_faults.py : level copy with SLVT and channel faults
# ----------------------------------------------------------------------------
# Usage: openroad -python -exit scripts/target_faults.py FINAL.odb FAULTY.odb

import re
import sys

import odb

SLVT_SHARE = 0.40
CHANNEL_UM = 12.0

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Cells swapped to their SLVT twin until 40% of the logic cells are SLVT
logic = [inst for inst in block.getInsts()
         if inst.getMaster().getType().startswith("CORE")
         and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
swapped = 0
for inst in logic:
    if slvt + swapped >= SLVT_SHARE * len(logic):
        break
    name = inst.getMaster().getName()
    twin = database.findMaster(re.sub(r"_(L|R)$", "_SL", name))
    if twin is not None and twin.getName() != name and inst.swapMaster(twin):
        swapped += 1
print(f"target_faults: {swapped} cells swapped to SLVT")

# Second partition copy moved north, so that its channel to the first is 12 um
copies = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "secy_port"),
                key=lambda inst: inst.getBBox().yMin())
if len(copies) >= 2:
    lower, upper = copies[0], copies[1]
    shift = int(round(CHANNEL_UM * dbu)) - (upper.getBBox().yMin() - lower.getBBox().yMax())
    x, y = upper.getLocation()
    status = upper.getPlacementStatus()
    upper.setPlacementStatus("PLACED")
    upper.setLocation(x, y + shift)
    upper.setPlacementStatus(status)
    print(f"target_faults: {upper.getName()} moved {shift / dbu:.3f} um north")

odb.write_db(database, sys.argv[2])
