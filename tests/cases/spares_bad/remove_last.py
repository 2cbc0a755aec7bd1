import re
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: remove_last.py PLACED_DATABASE DAMAGED_DATABASE")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

numbers = [int(match.group(1)) for match in (re.match(r"^spare_(\d{3})_", inst.getName()) for inst in block.getInsts())
           if match]
if not numbers:
    sys.exit(f"remove_last.py: no spare island in {sys.argv[1]}")
island = f"spare_{max(numbers):03d}"

# the last island and its tie net, dont_touch cleared first
tie_net = block.findNet(island + "_lo")
if tie_net is None:
    sys.exit(f"remove_last.py: no net {island}_lo in {sys.argv[1]}")
tie_net.setDoNotTouch(False)
removed = [inst for inst in block.getInsts() if inst.getName().startswith(island + "_")]
for inst in removed:
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
odb.dbNet.destroy(tie_net)

odb.write_db(database, sys.argv[2])
print(f"remove_last.py: the {len(removed)} cells of {island}, the last island, removed")
