import argparse
import os
import re
import subprocess
import sys
import time

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_wires  # noqa: E402

parser = argparse.ArgumentParser(description="Router rule check of a metal-only revision around its patch nets.")
parser.add_argument("database")
parser.add_argument("nets", help="the patch nets, one odb name a line")
parser.add_argument("--report", required=True)
parser.add_argument("--markers", help="patch net markers, one a line, for the router's next round")
parser.add_argument("--tiles", default="13.1 17 21.3", help="gcell sizes in um, one check each")
parser.add_argument("--margin", type=float, default=2.0, help="um around the patch nets' shapes")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--base", help="the base database, whose markers among held nets are not the patch's")
parser.add_argument("--area", help="x1 y1 x2 y2 in database units, in place of the patch nets' area")
parser.add_argument("--dump", help="every marker, one a line, for the revision's check")
arguments = parser.parse_args(sys.argv[1:])

lines = []


def note(text):
    print(text, flush=True)
    lines.append(text)


def save():
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def broken(text):
    note(f"metal_check: cannot check, {text}")
    save()
    sys.exit(2)


started = time.time()
if not os.path.isfile(arguments.database):
    broken(f"{arguments.database} not found")
with open(arguments.nets) as channel:
    patch_names = set(channel.read().split())
if not patch_names:
    broken("the patch net list is empty")

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
openroad.set_thread_count(arguments.threads)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} metal_message") != "0":
        broken(f"{command.split()[0]}: {design.evalTclString('set metal_message')}")


# every net a plain routed net on all layers, without guides or slanted shapes
block.setMaxRoutingLayer(block.getDataBase().getTech().getRoutingLayerCount())
for net in block.getNets():
    net.setDoNotTouch(False)
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    net.setWireType("ROUTED")
    for swire in net.getSWires():
        for box in list(swire.getWires()):
            if box.getDirection() == odb.dbSBox.OCTILINEAR:
                odb.dbSBox_destroy(box)

# area
# The box holds every shape of the patch nets with a margin, since a marker
# between a patch net and a held net lies within a few nm of the former.
die = block.getDieArea()
if arguments.area:
    area = tuple(int(value) for value in arguments.area.split())
else:
    boxes = []
    for name in sorted(patch_names):
        net = block.findNet(name)
        if net is None:
            broken(f"patch net {name} is not in {arguments.database}")
        for shape in metal_wires.net_shapes(net):
            if shape[0] == "via":
                via = metal_wires.find_via(block, shape[1])
                for box in via.getBoxes():
                    boxes.append((box.xMin() + shape[2], box.yMin() + shape[3],
                                  box.xMax() + shape[2], box.yMax() + shape[3]))
            else:
                boxes.append(shape[1:])
        for iterm in net.getITerms():
            box = iterm.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        broken("the patch nets have no shapes")
    margin = int(arguments.margin * dbu)
    area = (max(die.xMin(), min(box[0] for box in boxes) - margin),
            max(die.yMin(), min(box[1] for box in boxes) - margin),
            min(die.xMax(), max(box[2] for box in boxes) + margin),
            min(die.yMax(), max(box[3] for box in boxes) + margin))
note(f"area {' '.join(f'{value / dbu:.3f}' for value in area)} um, patch nets {len(patch_names)}")

# one check for each gcell size, since a marker can hide at a tile's edge
if block.getGCellGrid() is None:
    odb.dbGCellGrid_create(block)
grid = block.getGCellGrid()
head = re.compile(r"violation type: (.+)$")
sources = re.compile(r"\tsrcs: (.*)$")
place = re.compile(r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
markers = {}
for tile in arguments.tiles.split():
    begun = time.time()
    step = min(int(float(tile) * dbu / 7), die.dx() // 2, die.dy() // 2)
    grid.resetGrid()
    grid.addGridPatternX(die.xMin(), die.dx() // step, step)
    grid.addGridPatternY(die.yMin(), die.dy() // step, step)
    category = "metal_check_" + tile.replace(".", "_")
    output = f"{arguments.report}.{tile}.rpt"
    if os.path.exists(output):
        os.remove(output)
    tcl(f"drt::check_drc -box {{{' '.join(str(value) for value in area)}}} -output_file {output} "
        f"-marker_name {category}")
    found = block.findMarkerCategory(category)
    expected = found.getMarkerCount() if found else 0
    if expected and not os.path.isfile(output):
        broken(f"check_drc wrote no {output}")
    text = open(output).read().splitlines() if os.path.isfile(output) else []
    if len(text) != 3 * expected:
        broken(f"{output} has {len(text)} lines for {expected} markers")
    for index in range(0, len(text), 3):
        kind = head.match(text[index])
        names = sources.match(text[index + 1])
        where = place.match(text[index + 2])
        if not (kind and names and where):
            broken(f"{output} line {index + 1} not understood")
        nets = tuple(sorted(set(re.findall(r"net:(\S+)", names.group(1)))))
        key = (kind.group(1), where.group(5), tuple(float(value) for value in where.groups()[:4]), nets)
        markers.setdefault(key, names.group(1))
    note(f"tile {tile} um: {expected} markers, {time.time() - begun:.0f} s")



def line(key):
    kind, layer, box, nets = key
    return f"{kind.replace(' ', '_')} {layer} {' '.join(str(round(value * dbu)) for value in box)} {' '.join(nets)}"


if arguments.dump:
    with open(arguments.dump, "w") as channel:
        channel.writelines(line(key) + "\n" for key in sorted(markers))
    note(f"markers {len(markers)}, check_time {time.time() - started:.0f} s")
    save()
    sys.exit(0)

# markers
patch_markers = sorted(key for key in markers if any(name in patch_names for name in key[3]))
held_markers = sorted(key for key in markers if key not in patch_markers)
note(f"markers {len(markers)}, on patch nets {len(patch_markers)}, among held nets only {len(held_markers)}")
for key in patch_markers:
    kind, layer, box, nets = key
    note(f"  {kind} {layer} ({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f}) {markers[key]}")
if arguments.markers:
    with open(arguments.markers, "w") as channel:
        channel.writelines(line(key) + "\n" for key in patch_markers)

# A patch wire can also raise a marker between two held shapes, as the
# parallel edge of an end-of-line rule, so those must all be the base's too.
new_held = []
if arguments.base:
    dump = f"{arguments.report}.base"
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-exit", "-no_splash", "-python", os.path.abspath(__file__),
               arguments.base, arguments.nets, "--report", f"{dump}.txt", "--dump", dump, "--tiles", arguments.tiles,
               "--threads", str(arguments.threads), "--area", " ".join(str(value) for value in area)]
    if subprocess.run(command).returncode or not os.path.isfile(dump):
        broken(f"the check of {arguments.base} failed")
    with open(dump) as channel:
        base_lines = set(channel.read().splitlines())
    new_held = [key for key in held_markers if line(key) not in base_lines]
    note(f"markers among held nets that the base lacks {len(new_held)}")
    for key in new_held:
        note(f"  {line(key)}")

note(f"check_time {time.time() - started:.0f} s")
if patch_markers or new_held:
    note(f"metal_check: FAIL, {len(patch_markers)} markers on patch nets, {len(new_held)} new among held nets")
else:
    note("metal_check: PASS, no marker on a patch net" + (" and none new among held nets" if arguments.base else ""))
save()
sys.exit(1 if patch_markers or new_held else 0)
