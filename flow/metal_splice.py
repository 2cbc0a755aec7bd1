import os
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_wires  # noqa: E402

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
started = time.time()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


patched = load(f"{results}/6_metal_patched.odb")
routed = load(f"{results}/6_metal_routed.odb")
with open(f"{results}/6_metal_nets.txt") as channel:
    patch_names = set(channel.read().split())

errors = []


def pins(net):
    return sorted([(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
                  + [("PIN", bterm.getName()) for bterm in net.getBTerms()])


# The router's session must have seen every held shape, and changed none.
held = 0
for net in patched.getNets():
    name = net.getName()
    other = routed.findNet(name)
    if other is None:
        errors.append(f"{name} is missing from the router's session")
        continue
    if pins(net) != pins(other):
        errors.append(f"{name} has other pins in the router's session")
    if name in patch_names:
        continue
    if metal_wires.net_shapes(net) != metal_wires.net_shapes(other):
        errors.append(f"held net {name} differs in the router's session")
    held += 1
if len(list(routed.getNets())) != len(list(patched.getNets())):
    errors.append("the router's session has another number of nets")

# patch nets
copied = 0
for name in sorted(patch_names):
    net = patched.findNet(name)
    source = routed.findNet(name)
    if net is None or source is None:
        errors.append(f"patch net {name} is missing")
        continue
    if net.getWire():
        errors.append(f"patch net {name} has a wire before the splice")
        continue
    if source.getWire() is None:
        if len(pins(source)) > 1:
            errors.append(f"patch net {name} was not routed")
        continue
    # pin references of the router's wire are left out, as in a DEF
    steps = [step for step in metal_wires.decode(source.getWire()) if step[0] not in ("iterm", "bterm")]
    metal_wires.encode(net, steps, routed)
    if metal_wires.net_shapes(net) != metal_wires.net_shapes(source):
        errors.append(f"patch net {name} differs after the splice")
    copied += 1

with open(f"{reports}/6_metal_splice.txt", "w") as report:
    report.write(f"held_nets {held}\npatch_nets_spliced {copied}\n")
    for error in errors:
        report.write(f"error: {error}\n")
for error in errors[:50]:
    print(f"error: {error}")
if errors:
    print(f"metal_splice: {len(errors)} errors, no revision written")
    sys.exit(1)

odb.write_db(patched.getDataBase(), f"{results}/6_1_fill.odb")
print(f"metal_splice: {held} held nets as in the router's session, {copied} patch nets spliced, "
      f"{time.time() - started:.0f} s")
