import argparse
import os
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_wires  # noqa: E402

parser = argparse.ArgumentParser(description="Holds a metal-only revision to its base, net by net.")
parser.add_argument("base")
parser.add_argument("revision")
parser.add_argument("nets", help="the patch nets, one odb name a line")
parser.add_argument("--report")
arguments = parser.parse_args(sys.argv[1:])

lines = []


def note(text):
    print(text, flush=True)
    lines.append(text)


def load(path):
    if not os.path.isfile(path):
        note(f"metal_compare: {path} not found")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


base = load(arguments.base)
revision = load(arguments.revision)
with open(arguments.nets) as channel:
    patch_names = set(channel.read().split())
if not patch_names:
    note("metal_compare: the patch net list is empty")
    sys.exit(2)
errors = []


# cells
# No cell may be added, removed, moved, flipped, resized or swapped.
def cells(block):
    found = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        found[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(),
                                 inst.getPlacementStatus())
    return found


base_cells = cells(base)
revision_cells = cells(revision)
for name in sorted(base_cells.keys() | revision_cells.keys()):
    if base_cells.get(name) != revision_cells.get(name):
        errors.append(f"cell {name}: {base_cells.get(name)} -> {revision_cells.get(name)}")
note(f"cells compared {len(base_cells)}, revision {len(revision_cells)}")


# ports
def ports(block):
    found = {}
    for bterm in block.getBTerms():
        boxes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                       for bpin in bterm.getBPins() for box in bpin.getBoxes())
        found[bterm.getName()] = (bterm.getNet().getName() if bterm.getNet() else None, boxes)
    return found


base_ports = ports(base)
revision_ports = ports(revision)
for name in sorted(base_ports.keys() | revision_ports.keys()):
    if base_ports.get(name) != revision_ports.get(name):
        errors.append(f"port {name} differs")


# nets
# A net differs when any wire, special wire or via shape, its pins, its
# special flag or its rule differs. Layers count the shapes that either side
# has and the other lacks.
def pins(net):
    return sorted([(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
                  + [("PIN", bterm.getName()) for bterm in net.getBTerms()])


def rule(net):
    ndr = net.getNonDefaultRule()
    return ndr.getName() if ndr else None


# A changed M1 shape inside a cell's own M1 pin leaves the M1 mask as it was.
def placed(inst, box):
    transform = inst.getTransform()
    x, y = transform.getOffset()
    xs, ys = (box[0], box[2]), (box[1], box[3])
    if transform.getOrient() in ("MY", "R180"):
        xs = (-xs[1], -xs[0])
    if transform.getOrient() in ("MX", "R180"):
        ys = (-ys[1], -ys[0])
    return (xs[0] + x, ys[0] + y, xs[1] + x, ys[1] + y)


def m1_boxes(shape, block):
    if shape[0] == "M1":
        return [shape[1:]]
    if shape[0] != "via":
        return []
    via = metal_wires.find_via(block, shape[1])
    return [(box.xMin() + shape[2], box.yMin() + shape[3], box.xMax() + shape[2], box.yMax() + shape[3])
            for box in via.getBoxes() if box.getTechLayer().getName() == "M1"]


def inside_pins(box, net):
    left = [box]
    for iterm in net.getITerms():
        for mpin in iterm.getMTerm().getMPins():
            for pin in mpin.getGeometry():
                if pin.getTechLayer() is None or pin.getTechLayer().getName() != "M1":
                    continue
                cut = placed(iterm.getInst(), (pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()))
                left = [piece for part in left for piece in metal_wires.subtract(part, cut)]
    return not left


changed = set()
layers = {"removed": Counter(), "added": Counter()}
m1_inside = 0
m1_outside = []
held_shapes = 0
base_names = {net.getName() for net in base.getNets()}
revision_names = {net.getName() for net in revision.getNets()}
for name in sorted(base_names | revision_names):
    old = base.findNet(name)
    new = revision.findNet(name)
    if old is None or new is None:
        changed.add(name)
        side = "added" if new else "removed"
        for shape in metal_wires.net_shapes(new or old):
            for layer in metal_wires.shape_layers(shape, (new or old).getBlock()):
                layers[side][layer] += 1
        continue
    old_shapes = metal_wires.net_shapes(old)
    new_shapes = metal_wires.net_shapes(new)
    same = (old_shapes == new_shapes and pins(old) == pins(new) and old.isSpecial() == new.isSpecial()
            and rule(old) == rule(new) and old.getSigType() == new.getSigType())
    if same:
        held_shapes += len(old_shapes)
        continue
    changed.add(name)
    removed = Counter(old_shapes) - Counter(new_shapes)
    added = Counter(new_shapes) - Counter(old_shapes)
    for side, shapes, net in (("removed", removed, old), ("added", added, new)):
        for shape, count in shapes.items():
            for layer in metal_wires.shape_layers(shape, net.getBlock()):
                layers[side][layer] += count
            for box in m1_boxes(shape, net.getBlock()):
                if inside_pins(box, net):
                    m1_inside += count
                else:
                    m1_outside.append((name, box))

note(f"nets compared {len(base_names | revision_names)}, held identical "
     f"{len((base_names | revision_names) - changed)} with {held_shapes} shapes")
note(f"changed nets {len(changed)}")
for name in sorted(changed):
    note(f"  changed {name}" + ("" if name in patch_names else "  NOT IN THE PATCH"))
for name in sorted(patch_names - changed):
    errors.append(f"patch net {name} is unchanged")
for name in sorted(changed - patch_names):
    errors.append(f"net {name} changed but is not a patch net")

tech = revision.getDataBase().getTech()
order = [layer.getName() for layer in tech.getLayers()]
for side in ("removed", "added"):
    note(f"layers with {side} shapes: "
         + (" ".join(f"{layer}:{layers[side][layer]}" for layer in order if layers[side][layer]) or "none"))
touched = layers["removed"] + layers["added"]
note("layers unchanged: " + " ".join(layer for layer in order if not touched[layer]))
note(f"changed M1 shapes inside the cells' M1 pins {m1_inside}, outside {len(m1_outside)}")
for name, box in m1_outside[:20]:
    note(f"  M1 outside a pin: {name} {box}")

for error in errors[:100]:
    note(f"error: {error}")
if errors:
    note(f"metal_compare: FAIL, {len(errors)} differences outside the patch")
else:
    note(f"metal_compare: PASS, the changed nets are exactly the {len(patch_names)} patch nets")
if arguments.report:
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
sys.exit(1 if errors else 0)
