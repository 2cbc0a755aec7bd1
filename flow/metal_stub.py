import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_wires  # noqa: E402

revision, nets, output = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, revision)
block = db.getChip().getBlock()
layer = db.getTech().findLayer("M3")
with open(nets) as channel:
    patch_names = sorted(channel.read().split())

# M3 shapes of every net, by 1 um bins
size = block.getDbUnitsPerMicron()
bins = {}
for net in block.getNets():
    for shape in metal_wires.net_shapes(net):
        if shape[0] == "via":
            via = metal_wires.find_via(block, shape[1])
            boxes = [(box.xMin() + shape[2], box.yMin() + shape[3], box.xMax() + shape[2], box.yMax() + shape[3])
                     for box in via.getBoxes() if box.getTechLayer() and box.getTechLayer().getName() == "M3"]
        elif shape[0] == "M3":
            boxes = [shape[1:]]
        else:
            boxes = []
        for box in boxes:
            for x in range(box[0] // size, box[2] // size + 1):
                for y in range(box[1] // size, box[3] // size + 1):
                    bins.setdefault((x, y), []).append((net.getName(), box))


def near(area):
    found = set()
    for x in range(area[0] // size, area[2] // size + 1):
        for y in range(area[1] // size, area[3] // size + 1):
            for name, box in bins.get((x, y), []):
                if box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]:
                    found.add((name, box))
    return found


# A stub of the first patch net starts on the next track, 5 nm above the top
# end of an upright held wire with nothing else near: corners 18.7 nm apart,
# where the rule asks for 20.
stub_net = block.findNet(patch_names[0])
pitch = layer.getPitch()
for name, box in sorted({item for items in bins.values() for item in items}):
    if name in patch_names or box[2] - box[0] != layer.getWidth() or box[3] - box[1] < 200:
        continue
    # a via at the end reaches past the wire
    top = max(part[3] for other, part in near((box[0], box[3] - 1, box[2], box[3] + 40)) if other == name)
    stub = (box[2] + pitch - layer.getWidth(), top + 5, box[2] + pitch, top + 105)
    room = near((stub[0] - 20, top - 40, stub[2] + 20, stub[3] + 40))
    if all(other == name and part[0] >= box[0] and part[2] <= box[2] and part[3] <= top for other, part in room):
        break
else:
    sys.exit("metal_stub: no room for a stub")

# The stub joins the net's own wire: the router's check skips the corner
# rule against special wires.
steps = metal_wires.decode(stub_net.getWire())
kind = next(step[3] for step in steps if step[0] == "path")
middle = (stub[0] + stub[2]) // 2
half = layer.getWidth() // 2
odb.dbWire_destroy(stub_net.getWire())
metal_wires.encode(stub_net, steps + [("path", -1, "M3", kind), ("point", -2, middle, stub[1] + half),
                                      ("point", -3, middle, stub[3] - half)])
if ("M3", *stub) not in metal_wires.wire_shapes(stub_net.getWire()):
    sys.exit(f"metal_stub: the stub of {stub_net.getName()} is not {stub}")
print(f"metal_stub: {stub_net.getName()} on M3 at {stub}, beside the end of {name}")
odb.write_db(db, output)
