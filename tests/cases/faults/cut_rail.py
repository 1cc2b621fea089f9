# deliberate test bug: every VDD shape along the supply rail nearest the core's centre row is removed
# (the M1 rail, the M2 rail above it and the vias between), so the cells of that row lose their supply.
# Run inside OpenROAD:
#   openroad -python -exit tests/cases/faults/cut_rail.py DATABASE DAMAGED_DATABASE
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
net = block.findNet("VDD")
if net is None:
    sys.exit(f"VDD not found in {source}")

core = block.getCoreArea()
centre = (core.yMin() + core.yMax()) // 2
rails = [box for wire in net.getSWires() for box in wire.getWires()
         if not box.isVia() and box.getTechLayer().getName() == "M1" and box.getDX() > box.getDY()]
if not rails:
    sys.exit(f"no M1 rail of VDD in {source}")
rail = min(rails, key=lambda box: abs((box.yMin() + box.yMax()) // 2 - centre))
low, high = rail.yMin(), rail.yMax()
removed = []
for wire in net.getSWires():
    for box in list(wire.getWires()):
        if box.yMin() >= low - 100 and box.yMax() <= high + 100:
            removed.append(box)
for box in removed:
    odb.dbSBox.destroy(box)
print(f"FAULT VDD: {len(removed)} shapes removed along the rail at y {low / block.getDbUnitsPerMicron():.3f} um")
odb.write_db(database, target)
