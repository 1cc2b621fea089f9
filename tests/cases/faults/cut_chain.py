# deliberate test bug: the scan input of the middle flop of chain 3 is tied to its own QN,
# so the chain no longer carries a pattern through. Run inside OpenROAD:
#   openroad -python -exit tests/cases/faults/cut_chain.py DATABASE CHAIN_RECORD DAMAGED_DATABASE
import sys

import odb

CHAIN = 3

source, record, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

members = []
current = None
with open(record) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
        elif words and current == CHAIN:
            members.append(words[0])
if not members:
    sys.exit(f"chain {CHAIN} not found in {record}")

name = members[len(members) // 2]
flop = block.findInst(name)
if flop is None:
    sys.exit(f"{name} not found in {source}")
scan_input = flop.findITerm("SI")
output = flop.findITerm("QN").getNet()
scan_input.disconnect()
scan_input.connect(output)
print(f"FAULT chain {CHAIN}: flop {len(members) // 2} of {len(members)} ({name}) takes SI from its own QN")
odb.write_db(database, target)
