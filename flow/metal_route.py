import os
import re
import sys
import time

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_wires  # noqa: E402
from metal_session import Log, reports, results  # noqa: E402

round_number = int(os.environ.get("PCA_METAL_ROUND", "1"))
log = Log(f"{reports}/6_metal_route_{round_number}.txt")
note = log.note
fail = log.fail


# The router's session reads the patched DEF, since the router crashes in a
# session read from the flow's database.
started = time.time()
tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ.get("ADDITIONAL_LEFS", "").split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{results}/6_metal_patched.def")
block = design.getBlock()
db_tech = block.getDataBase().getTech()


def tcl(command):
    """A Tcl command of the session, which stops the script when it fails."""
    if design.evalTclString(f"catch {{{command}}} metal_message") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set metal_message')}")
    return design.evalTclString("set metal_message")


with open(f"{results}/6_metal_nets.txt") as channel:
    patch_names = set(channel.read().split())
patch_nets = []
for name in sorted(patch_names):
    net = block.findNet(name)
    if net is None:
        fail(f"patch net {name} is not in the patched DEF")
    if net.getWire():
        fail(f"patch net {name} still has a wire")
    patch_nets.append(net)



def hold_shapes(net, shapes):
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            odb.dbSBox_create(swire, metal_wires.find_via(block, shape[1]), shape[2], shape[3], "NONE")
        else:
            odb.dbSBox_create(swire, db_tech.findLayer(shape[0]), *shape[1:], "NONE")


# held nets
# Every other net becomes special with its own shapes as special wires, so
# that both routers see them as fixed and route nothing else.
held = 0
held_shapes = 0
for net in block.getNets():
    if net.getName() in patch_names or net.isSpecial():
        continue
    wire = net.getWire()
    if wire:
        shapes = metal_wires.wire_shapes(wire)
        hold_shapes(net, shapes)
        held_shapes += len(shapes)
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
note(f"held_nets {held} held_shapes {held_shapes} patch_nets {len(patch_nets)}")

# corner rule
# The router keeps the corner rule between its own nets only, never against
# special shapes, but it does keep spacing to them. In this session M2 and M3
# therefore ask for the corner rule's 20 nm wherever two shapes do not run
# side by side, and for their own 18 nm alongside.
dbu = block.getDbUnitsPerMicron()
for item in os.environ.get("PCA_METAL_CORNER_SPACING", "M2:0.020 M3:0.020").split():
    name, value = item.split(":")
    layer = db_tech.findLayer(name)
    if layer.hasV55SpacingRules():
        fail(f"{name} has a spacing table already")
    layer.initV55LengthIndex(2)
    layer.addV55LengthEntry(0)
    layer.addV55LengthEntry(1)
    layer.initV55WidthIndex(1)
    layer.addV55WidthEntry(0)
    layer.initV55SpacingTable(1, 2)
    layer.addV55SpacingTableEntry(0, 0, round(float(value) * dbu))
    layer.addV55SpacingTableEntry(0, 1, layer.getSpacing())
    note(f"corner spacing {name} {value} um")

# layers
# The patch routes on M2 to M4 unless a pin lies higher. A pin that has a
# shape on a routing layer at or below the top is reached from there.
routing_layers = [layer.getName() for layer in db_tech.getLayers() if layer.getType() == "ROUTING"]
bottom = os.environ.get("PCA_METAL_BOTTOM_LAYER", "M2")
top = os.environ.get("PCA_METAL_TOP_LAYER", "M4")
highest = os.environ.get("MAX_ROUTING_LAYER", "M7")
reasons = []


def pin_layers(net):
    for iterm in net.getITerms():
        layers = set()
        for mpin in iterm.getMTerm().getMPins():
            layers |= {box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer()}
        yield f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", layers
    for bterm in net.getBTerms():
        layers = set()
        for bpin in bterm.getBPins():
            layers |= {box.getTechLayer().getName() for box in bpin.getBoxes()}
        yield bterm.getName(), layers


for net in patch_nets:
    for pin, layers in pin_layers(net):
        lowest = min((routing_layers.index(layer) for layer in layers if layer in routing_layers), default=None)
        if lowest is not None and lowest > routing_layers.index(top):
            top = routing_layers[lowest]
            reasons.append(f"pin {pin} of {net.getName()} lies on {top}")


def local_guides(net):
    """Guides over the pins on M1 to M3 for a net that global routing gave none."""
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x, y))
    if len(points) + len(net.getBTerms()) < 2 or net.getGuides():
        return False
    step = 570
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    box = odb.Rect(min(xs) // step * step - step, min(ys) // step * step - step,
                   (max(xs) // step + 2) * step, (max(ys) // step + 2) * step)
    for name in ("M1", "M2", "M3"):
        layer = db_tech.findLayer(name)
        odb.dbGuide_create(net, layer, layer, box, False)
    return True


def routed(net):
    terminals = len(net.getITerms()) + len(net.getBTerms())
    return terminals < 2 or net.getWire() is not None


drc_file = f"{reports}/6_metal_route_drc.rpt"
openroad.set_thread_count(int(os.environ.get("NUM_CORES", "8")))
note(f"threads {openroad.thread_count()}")


def route(nets):
    """Global and detailed route of the nets, with every other net fixed."""
    global top
    # in a list of several names, STA finds a bus bit only without odb's escapes
    quoted = " ".join("{" + net.getName().replace("\\[", "[").replace("\\]", "]") + "}" for net in nets)
    while True:
        note(f"layers {bottom}-{top}" + (f" ({'; '.join(reasons)})" if reasons else ""))
        for net in nets:
            if net.getWire():
                odb.dbWire_destroy(net.getWire())
            net.clearGuides()
        tcl(f"set_routing_layers -signal {bottom}-{top} -clock {bottom}-{top}")
        tcl(f"set_nets_to_route {{{quoted}}}")
        tcl("global_route -verbose")
        added = sum(local_guides(net) for net in nets)
        note(f"local_guides {added}")

        begun = time.time()
        if os.path.exists(drc_file):
            os.remove(drc_file)
        tcl(f"detailed_route -output_drc {drc_file} -output_maze {results}/6_metal_maze.log -verbose 1")
        markers = 0
        held_markers = 0
        if os.path.exists(drc_file):
            text = open(drc_file).read()
            for sources in re.findall(r"srcs: ([^\n]*)", text):
                names = re.findall(r"net:(\S+)", sources)
                if any(name in patch_names for name in names):
                    markers += 1
                else:
                    held_markers += 1
        unrouted = [net.getName() for net in nets if not routed(net)]
        note(f"detailed_route {time.time() - begun:.0f} s, markers on patch nets {markers}, "
             f"markers among held nets {held_markers}, unrouted {len(unrouted)}")
        if not markers and not unrouted:
            break
        if top == highest:
            fail(f"the patch does not route clean up to {highest}")
        reason = f"{markers} markers and {len(unrouted)} unrouted nets with {top} on top"
        top = routing_layers[routing_layers.index(top) + 1]
        reasons.append(reason)


# corner keep-outs
# A few corners still pass the spacing table and are found only by the check
# after splicing. Each such marker between a patch net and a held net gets an
# obstruction over the held corner, 5 nm into the shape and 10 nm out of it,
# and the router's spacing to the obstruction keeps the patch net's corner
# clear.
reach = round(0.005 * dbu)


def held_boxes(net, layer):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    if part.getTechLayer() and part.getTechLayer().getName() == layer:
                        yield (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
            elif box.getTechLayer().getName() == layer:
                yield (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def keep_out(layer, marker, held_names):
    """An obstruction at the held corner nearest to the marker, or over the marker."""
    center = ((marker[0] + marker[2]) / 2, (marker[1] + marker[3]) / 2)
    best = None
    for name in held_names:
        net = block.findNet(name)
        if net is None:
            continue
        for box in held_boxes(net, layer):
            for x in (box[0], box[2]):
                for y in (box[1], box[3]):
                    gap = max(marker[0] - x, x - marker[2], 0) + max(marker[1] - y, y - marker[3], 0)
                    if best is None or gap < best[0]:
                        best = (gap, x, y)
    if best is None or best[0] > reach:
        box = (marker[0] - reach, marker[1] - reach, marker[2] + reach, marker[3] + reach)
    else:
        _, x, y = best
        xs = sorted((x - reach if center[0] > x else x + reach, x + 2 * reach if center[0] > x else x - 2 * reach))
        ys = sorted((y - reach if center[1] > y else y + reach, y + 2 * reach if center[1] > y else y - 2 * reach))
        box = (xs[0], ys[0], xs[1], ys[1])
    odb.dbObstruction_create(block, db_tech.findLayer(layer), *box)
    return box


def hold(nets):
    """Patch nets that stay as they are become special, like the held nets."""
    kept = {}
    for net in nets:
        wire = net.getWire()
        if wire is None:
            continue
        kept[net.getName()] = metal_wires.decode(wire)
        hold_shapes(net, metal_wires.wire_shapes(wire))
        odb.dbWire_destroy(wire)
        net.clearGuides()
        net.setSpecial()
    return kept


def release(kept):
    for name, steps in kept.items():
        net = block.findNet(name)
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        metal_wires.encode(net, steps)


def read_markers(number):
    with open(f"{results}/6_metal_markers_{number}.txt") as channel:
        return [(fields[0], fields[1], tuple(int(value) for value in fields[2:6]), fields[6:])
                for fields in (line.split() for line in channel)]


# later rounds
# Patch nets without a marker in the last round keep their wires from it and
# are held like the other nets. The keep-outs of every earlier round stay.
to_route = patch_nets
kept = {}
if round_number > 1:
    last = read_markers(round_number - 1)
    names = {name for marker in last for name in marker[3] if name in patch_names}
    to_route = [net for net in patch_nets if net.getName() in names]
    earlier = odb.dbDatabase.create()
    odb.read_db(earlier, f"{results}/6_metal_routed.odb")
    for net in patch_nets:
        source = earlier.getChip().getBlock().findNet(net.getName())
        if net in to_route or source.getWire() is None:
            continue
        steps = [step for step in metal_wires.decode(source.getWire()) if step[0] not in ("iterm", "bterm")]
        metal_wires.encode(net, steps, earlier.getChip().getBlock())
    kept = hold([net for net in patch_nets if net not in to_route])
    for number in range(1, round_number):
        for kind, layer, box, nets in read_markers(number):
            # a marker between two nets that are routed again is the router's own
            fixed = [name for name in nets if block.findNet(name) and block.findNet(name).isSpecial()]
            if fixed:
                obstruction = keep_out(layer, box, fixed)
                note(f"keep-out {layer} {' '.join(str(value) for value in obstruction)} for {kind} of {' '.join(nets)}")
note(f"round {round_number}: routing {len(to_route)} patch nets, holding {len(kept)}")

route(to_route)
release(kept)

# wire per layer of the patch nets, in um
lengths = {}
for net in patch_nets:
    if net.getWire():
        for shape in metal_wires.wire_shapes(net.getWire()):
            if shape[0] != "via":
                length = max(shape[3] - shape[1], shape[4] - shape[2])
                lengths[shape[0]] = lengths.get(shape[0], 0) + length
note("patch_wire_um " + " ".join(f"{layer}:{length / dbu:.2f}" for layer, length in sorted(lengths.items())))
note(f"top_layer {top}")
note(f"route_time {time.time() - started:.0f} s")
design.writeDb(f"{results}/6_metal_routed.odb")
