import sys

import odb

ISLAND_WITHOUT_FLOP = "spare_010"
ISLAND_REMOVED = "spare_050"
DRIVING_SPARE = "spare_020_inv0"
MOVED_SPARE = "spare_030_nand0"

if len(sys.argv) != 3:
    sys.exit("usage: damage.py PLACED_DATABASE DAMAGED_DATABASE")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()


def find(name, kind):
    found = block.findInst(name) if kind == "instance" else block.findNet(name)
    if found is None:
        sys.exit(f"damage.py: no {kind} {name} in {sys.argv[1]}")
    return found


# a functional net with a driver and a load
functional = None
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getName().startswith("spare_") or net.isDoNotTouch():
        continue
    iterms = list(net.getITerms())
    if any(iterm.isOutputSignal() for iterm in iterms) and any(iterm.isInputSignal() for iterm in iterms):
        functional = net
        break
if functional is None:
    sys.exit("damage.py: no functional net found")

# One flop and one whole island are removed. dont_touch refuses every edit, so
# it is cleared on what changes here and set again afterwards.
flop = find(ISLAND_WITHOUT_FLOP + "_ff0", "instance")
flop_tie = find(ISLAND_WITHOUT_FLOP + "_lo", "net")
flop.setDoNotTouch(False)
flop_tie.setDoNotTouch(False)
odb.dbInst.destroy(flop)
flop_tie.setDoNotTouch(True)
tie_net = find(ISLAND_REMOVED + "_lo", "net")
tie_net.setDoNotTouch(False)
removed = [inst for inst in block.getInsts() if inst.getName().startswith(ISLAND_REMOVED + "_")]
for inst in removed:
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
odb.dbNet.destroy(tie_net)

# an output on the functional net and an input taken off its tie net
driving = find(DRIVING_SPARE, "instance")
driving.setDoNotTouch(False)
driving.findITerm("Y").connect(functional)
driving.setDoNotTouch(True)
moved = find(MOVED_SPARE, "instance")
moved_tie = find(MOVED_SPARE.rsplit("_", 1)[0] + "_lo", "net")
moved.setDoNotTouch(False)
moved_tie.setDoNotTouch(False)
moved.findITerm("A").disconnect()
moved.findITerm("A").connect(functional)
moved.setDoNotTouch(True)
moved_tie.setDoNotTouch(True)

odb.write_db(database, sys.argv[2])
print(f"damage.py: {ISLAND_WITHOUT_FLOP}_ff0 and the {len(removed)} cells of {ISLAND_REMOVED} removed, "
      f"{DRIVING_SPARE}/Y and {MOVED_SPARE}/A on {functional.getName()}")
