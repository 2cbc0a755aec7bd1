# usage: openroad -python -exit scripts/database_digest.py DATABASE
# prints a count and a sha256 digest of the instances (name, master, place,
# orientation), the nets (name and instance pins) and the block pins (name and
# box), so two builds' databases can be compared without dates or file order
import hashlib
import sys

import odb

db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    sys.exit("database_digest: cannot read %s" % sys.argv[1])
block = db.getChip().getBlock()

instances = sorted("%s %s %s %s" % (inst.getName(), inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                   for inst in block.getInsts())
nets = sorted(net.getName() + " " + " ".join(sorted("%s/%s" % (term.getInst().getName(), term.getMTerm().getName())
                                                   for term in net.getITerms()))
              for net in block.getNets())
pins = sorted("%s %d %d %d %d" % (term.getName(), term.getBBox().xMin(), term.getBBox().yMin(),
                                  term.getBBox().xMax(), term.getBBox().yMax())
              for term in block.getBTerms())

for name, lines in (("instances", instances), ("nets", nets), ("pins", pins)):
    print(name, len(lines), hashlib.sha256("\n".join(lines).encode()).hexdigest())
