import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_wires  # noqa: E402

revision, nets, output = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, revision)
block = db.getChip().getBlock()
with open(nets) as channel:
    patch_names = set(channel.read().split())

# the first held signal net with a wire moves up by one M2 track
pitch = db.getTech().findLayer("M2").getPitch()
for net in block.getNets():
    if net.getName() in patch_names or net.isSpecial() or net.getSigType() != "SIGNAL" or not net.getWire():
        continue
    steps = metal_wires.decode(net.getWire())
    odb.dbWire_destroy(net.getWire())
    metal_wires.encode(net, [step for step in steps if step[0] not in ("iterm", "bterm")], shift=(0, pitch))
    print(f"metal_shift: {net.getName()} moved by {pitch} in y")
    break
odb.write_db(db, output)
