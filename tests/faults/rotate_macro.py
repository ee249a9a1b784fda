# deliberate test bug: turns one odd plate macro to R0, so its read pins face south
import re
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and re.search(r"(^|[./])u_line1_odd([./]|$)", inst.getName())]
if len(macros) != 1:
    sys.exit(f"{source}: {len(macros)} macros for line1_odd, not one")
macro = macros[0]
x, y = macro.getLocation()
print(f"{macro.getName()} {macro.getOrient()} to R0 at ({x}, {y})")
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setOrient("R0")
macro.setLocation(x, y)
macro.setPlacementStatus(status)

odb.write_db(db, target)
