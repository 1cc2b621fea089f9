# deliberate test bug: two of every five LVT and RVT logic cells become their SLVT twins,
# well past the SLVT bar. Run inside OpenROAD:
#   openroad -python -exit tests/cases/faults/slvt_swap.py DATABASE DAMAGED_DATABASE
import re
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

candidates = 0
swapped = 0
for inst in block.getInsts():
    match = re.match(r"^(\w+_ASAP7_75t_)(L|R)$", inst.getMaster().getName())
    if not match or re.match(r"^(TAPCELL|FILLER|DECAP)", match.group(1)):
        continue
    candidates += 1
    if candidates % 5 >= 2:
        continue
    twin = database.findMaster(match.group(1) + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"FAULT {swapped} of {candidates} LVT and RVT cells swapped to SLVT")
odb.write_db(database, target)
