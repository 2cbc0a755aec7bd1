#!/usr/bin/env python3
import colorsys
import os
import re
import sys

import klayout.db as kdb

import pictures

# openroad -python -exit flow/floorplan_picture.py DATABASE IMAGE
if len(sys.argv) != 3:
    sys.exit("usage: floorplan_picture.py DATABASE IMAGE")
database_path, image_path = sys.argv[1:]

IMAGE_WIDTH = 1000  # pixels
PHYSICAL = "clock, repair and physical cells"
# one colour a unit, in the alphabetical order of the unit names
PALETTE = [
    0x7b4173, 0xff7f0e, 0x1f77b4, 0xbcbd22, 0x2ca02c, 0x9467bd, 0xe377c2, 0x5254a3,
    0xad494a, 0xe7ba52, 0x17becf, 0x393b79, 0xd62728, 0xcedb9c, 0x8c564b, 0x637939,
]
GREY = 0xc4c4c4
SPARE = 0x000000
SPARE_PREFIX = "spare_"
SPARE_MARK = 3.0  # um, so that an island of 3 x 0.5 um shows

block = pictures.read_block(database_path, "floorplan_picture")
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return kdb.DBox(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


die = microns(block.getDieArea())
core = microns(block.getCoreArea())
srams = {}
for role, box in pictures.sram_boxes(block, "floorplan_picture").items():
    srams[role if role == "tracking" else role.upper()] = microns(box)

# The flow's own buffers (hold, repair, clock tree, I/O) carry the source type
# TIMING and the taps and fill DIST, whatever hierarchy they were put in. The
# few cells outside every unit (scan and SRAM clock buffers, reset inverters)
# join them in the grey group.
cells = {}
islands = {}
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        unplaced += 1
        continue
    if master.isBlock():
        continue
    name = inst.getName().replace("\\", "")
    if name.startswith(SPARE_PREFIX):
        islands.setdefault(name.split("_")[1], []).append(microns(inst.getBBox()))
        continue
    if str(inst.getSourceType()) in ("TIMING", "DIST") or "/" not in name:
        group = PHYSICAL
    else:
        group = name.split("/")[0]
    cells.setdefault(group, []).append(inst.getBBox())
if unplaced:
    sys.exit("floorplan_picture: %d instances not placed in %s" % (unplaced, database_path))
if len(cells) < 2:
    sys.exit("floorplan_picture: no placed standard cells in %s" % database_path)

# pins by interface and die edge
edges = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    interface = re.match(r"(s_axis_|m_axis_|ahb_|scan_)", name)
    interface = interface.group(1) + "*" if interface else re.sub(r"\[\d+\]$", "", name)
    for pin in bterm.getBPins():
        box = microns(pin.getBBox())
        if box.left <= die.left:
            edge = "west"
        elif box.right >= die.right:
            edge = "east"
        elif box.bottom <= die.bottom:
            edge = "south"
        elif box.top >= die.top:
            edge = "north"
        else:
            sys.exit("floorplan_picture: pin %s is off the die edge" % name)
        edges.setdefault(edge, {}).setdefault(interface, []).append(box.center())
if not edges:
    sys.exit("floorplan_picture: no signal pins in %s" % database_path)

# drawing
picture = pictures.Picture(block.getName(), dbu, 0.12)


def unit_label(group):
    match = re.match(r"g_\w+\[(\d+)\]\.u_(\w+)$", group)
    if match:
        return match.group(2), int(match.group(1))
    return re.sub(r"^u_", "", group), None


families = {}
for group in cells:
    if group != PHYSICAL:
        family, copy = unit_label(group)
        families.setdefault(family, []).append((copy, group))
if len(families) > len(PALETTE):
    sys.exit("floorplan_picture: %d units for %d colours" % (len(families), len(PALETTE)))


# copies of one unit share a hue and step down in lightness
def shade(color, step):
    red, green, blue = ((color >> shift & 0xff) / 255 for shift in (16, 8, 0))
    hue, lightness, saturation = colorsys.rgb_to_hls(red, green, blue)
    lightness = min(0.85, max(0.2, lightness + 0.14 - 0.09 * step))
    red, green, blue = colorsys.hls_to_rgb(hue, lightness, saturation)
    return int(red * 255) << 16 | int(green * 255) << 8 | int(blue * 255)


colors = {PHYSICAL: GREY}
for color, family in zip(PALETTE, sorted(families)):
    copies = sorted(families[family], key=lambda entry: entry[0] or 0)
    for step, (_, group) in enumerate(copies):
        colors[group] = color if len(copies) == 1 else shade(color, step)
legend = []
for family in sorted(families):
    copies = sorted(families[family], key=lambda entry: entry[0] or 0)
    label = family if len(copies) == 1 else "%s %d-%d" % (family, copies[0][0], copies[-1][0])
    legend.append((label, [colors[group] for _, group in copies]))

layer_shapes = {}
for group in [PHYSICAL] + sorted(group for group in cells if group != PHYSICAL):
    shapes = picture.layer(colors[group])
    layer_shapes[colors[group]] = shapes
    region = kdb.Region()
    for box in cells[group]:
        region.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    shapes.insert(region.merged())

# spare islands as squares over their cells
spare_marks = picture.layer(SPARE)
for boxes in islands.values():
    centre = boxes[0]
    for box in boxes[1:]:
        centre = centre + box
    centre = centre.center()
    half = SPARE_MARK / 2
    spare_marks.insert(picture.box(kdb.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)))
if islands:
    legend.append(("spare islands (%d)" % len(islands), [SPARE]))
    layer_shapes[SPARE] = spare_marks

sram_fill = picture.layer(0xf2f2f2)
outline = picture.layer(0x000000)
core_outline = picture.layer(0x808080)
pins = picture.layer(0xc00000)

ink = picture.layer(0x000000, 0xffffff)
sram_ink = picture.layer(0x000000, 0xf2f2f2)

picture.frame(outline, die, 0.6)
picture.frame(core_outline, core, 0.3)
for role, box in srams.items():
    sram_fill.insert(picture.box(box))
    picture.frame(outline, box, 0.5)
    if len(role) * 0.8 * 6.0 > box.width() - 2.0:
        picture.text(sram_ink, role, box.center().x + 3.0, box.center().y, 6.0, "centre", rotate=True)
    else:
        picture.text(sram_ink, role, box.center().x, box.center().y - 3.0, 6.0, "centre")

# pin ticks, and a label for each edge that lists its interfaces along the edge
tick = 2.0
gap = 2.5
label_height = 5.0
for edge, interfaces in edges.items():
    vertical = edge in ("west", "east")
    positions = []
    order = []
    for interface, points in interfaces.items():
        along = sorted(point.y if vertical else point.x for point in points)
        positions += along
        order.append((along[0], interface))
        for point in points:
            if edge == "west":
                marker = kdb.DBox(die.left - tick, point.y - 0.15, die.left, point.y + 0.15)
            elif edge == "east":
                marker = kdb.DBox(die.right, point.y - 0.15, die.right + tick, point.y + 0.15)
            elif edge == "south":
                marker = kdb.DBox(point.x - 0.15, die.bottom - tick, point.x + 0.15, die.bottom)
            else:
                marker = kdb.DBox(point.x - 0.15, die.top, point.x + 0.15, die.top + tick)
            pins.insert(picture.box(marker))
    string = ", ".join(interface for _, interface in sorted(order))
    positions.sort()
    half = len(string) * 0.8 * label_height / 2
    low, high = (die.bottom, die.top) if vertical else (die.left, die.right)
    middle = min(max(positions[len(positions) // 2], low + half), high - half)
    if edge == "west":
        picture.text(ink, string, die.left - tick - gap, middle, label_height, "centre", rotate=True)
    elif edge == "east":
        picture.text(ink, string, die.right + tick + gap + label_height, middle, label_height, "centre", rotate=True)
    elif edge == "south":
        picture.text(ink, string, middle, die.bottom - tick - gap - label_height, label_height, "centre")
    else:
        picture.text(ink, string, middle, die.top + tick + gap, label_height, "centre")
margin = tick + gap + label_height + 2.0

# legend under the die, the grey group on a row of its own
columns = 3
row_pitch = 6.5
legend_height = 4.0
column_width = (die.width() + 2 * margin) / columns
legend_left = die.left - margin + 2.0
legend_top = die.bottom - margin - 2.0
slots = [(index % columns, index // columns) for index in range(len(legend))]
slots.append((0, (len(legend) - 1) // columns + 1))
for (label, swatches), (column, row) in zip(legend + [(PHYSICAL, [GREY])], slots):
    x = legend_left + column * column_width
    y = legend_top - (row + 1) * row_pitch
    stripe = 6.0 / len(swatches)
    for step, color in enumerate(swatches):
        swatch = kdb.DBox(x + step * stripe, y, x + (step + 1) * stripe, y + 4.0)
        layer_shapes[color].insert(picture.box(swatch))
    picture.text(ink, label, x + 8.0, y, legend_height)
legend_bottom = legend_top - (slots[-1][1] + 1) * row_pitch

footer = "%s, die %.2f x %.2f um, drawn from %s by flow/floorplan_picture.py" % (
    block.getName(), die.width(), die.height(), os.path.basename(database_path))
picture.text(ink, footer, legend_left, legend_bottom - 6.0, 3.2)

# image
extent = kdb.DBox(die.left - margin, legend_bottom - 9.0, die.right + margin, die.top + margin)
height = round(IMAGE_WIDTH * extent.height() / extent.width())
if not picture.save(image_path, IMAGE_WIDTH, height, extent, 0xffffff, 0x000000):
    sys.exit("floorplan_picture: no image written to %s" % image_path)
print("floorplan_picture: %s, %d x %d pixels, %d units" % (image_path, IMAGE_WIDTH, height, len(families)))
