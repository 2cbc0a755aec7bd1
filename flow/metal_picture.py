#!/usr/bin/env python3
import math
import os
import re
import sys
from collections import Counter

import klayout.db as kdb
import klayout.lay as klay
import odb

import metal_wires
import pictures

# openroad -python -exit flow/metal_picture.py REVISION BASE NETS PATCH IMAGE
if len(sys.argv) != 6:
    sys.exit("usage: metal_picture.py REVISION BASE NETS PATCH IMAGE")
revision_path, base_path, nets_path, patch_path, image_path = sys.argv[1:]

IMAGE_WIDTH = 1800  # pixels, about
ZOOM_HEIGHT = 1.8  # of the die
INK = 0x000000
CELL = 0xe4e4e4
SRAM_FILL = 0xf2f2f2
SRAM_FRAME = 0xa0a0a0
WIRE = 0x9c9c9c
ISLAND = 0x000000
USED = 0xff7f0e
REGISTERS = 0xbcbd22
ZOOM_FRAME = 0x505050
# M2 to M7 as in the routed picture
METALS = {
    "M1": 0x9467bd, "M2": 0x4aa8ff, "M3": 0xff4a4a, "M4": 0x3ad16f, "M5": 0xffd23c,
    "M6": 0xff5cf4, "M7": 0xff9a1f, "M8": 0x17becf, "M9": 0x8c564b,
}
REGISTER_PREFIX = "u_core_regs/"
SPARE_PREFIX = "spare_"


def fail(text):
    sys.exit("metal_picture: " + text)


# patch nets and used spares
for path in (nets_path, patch_path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
with open(nets_path) as channel:
    patch_names = channel.read().split()
if not patch_names:
    fail("no patch nets in %s" % nets_path)
used = {}
with open(patch_path) as channel:
    for line in channel:
        match = re.match(r"#\s*spare\s+(\S+)\s+(\S+)", line)
        if match:
            used[match.group(1)] = match.group(2)
if not used:
    fail("no spare named in %s" % patch_path)
match = re.search(r"(\d+)_(\d+)\.patch$", patch_path)
revision_name = "metal revision %s.%s" % match.groups() if match else "metal revision of %s" % os.path.basename(patch_path)

revision = pictures.read_block(revision_path, "metal_picture")
base = pictures.read_block(base_path, "metal_picture")
dbu = revision.getDbUnitsPerMicron()
tech = revision.getDataBase().getTech()
die = revision.getDieArea()
die = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
base_die = base.getDieArea()
if base.getDbUnitsPerMicron() != dbu or kdb.Box(base_die.xMin(), base_die.yMin(), base_die.xMax(), base_die.yMax()) != die:
    fail("%s and %s differ in die or database units" % (revision_path, base_path))


def um(value):
    return round(value * dbu)


def box_of(shape):
    return kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# patch wires by layer, with the metal of each via as a pad
patch = {}
lengths = {}
pads = {}
missing = []
bare = []
for name in patch_names:
    net = revision.findNet(name)
    if net is None:
        missing.append(name)
        continue
    if net.getWire() is None:
        bare.append(name)
        continue
    # a base net that keeps its wire shows only what the patch added
    try:
        shapes = metal_wires.net_shapes(net)
        old = base.findNet(name)
        if old is not None:
            shapes = sorted((Counter(shapes) - Counter(metal_wires.net_shapes(old))).elements())
    except metal_wires.WireError as error:
        fail(str(error))
    if not shapes:
        bare.append(name)
    for shape in shapes:
        if shape[0] == "via":
            for box in metal_wires.find_via(revision, shape[1]).getBoxes():
                layer = box.getTechLayer()
                if layer.getType() == "ROUTING":
                    patch.setdefault(layer.getName(), kdb.Region()).insert(box_of(box).moved(shape[2], shape[3]))
                    pads[layer.getName()] = pads.get(layer.getName(), 0) + 1
        else:
            layer, box = shape[0], kdb.Box(*shape[1:])
            patch.setdefault(layer, kdb.Region()).insert(box)
            lengths[layer] = lengths.get(layer, 0) + abs(box.width() - box.height())
if missing:
    fail("patch nets not in %s: %s" % (revision_path, " ".join(missing)))
if bare:
    fail("patch nets without a wire in %s: %s" % (revision_path, " ".join(bare)))
layers = sorted(patch, key=lambda name: tech.findLayer(name).getRoutingLevel())
unknown = [name for name in layers if name not in METALS]
if unknown:
    fail("no colour for layer %s" % " ".join(unknown))

absent = []
for name, master in sorted(used.items()):
    inst = revision.findInst(name)
    if not name.startswith(SPARE_PREFIX):
        fail("%s in %s is not a spare cell" % (name, patch_path))
    if inst is None:
        absent.append(name)
    elif inst.getMaster().getName() != master:
        fail("spare %s is a %s in %s, the patch names %s" % (name, inst.getMaster().getName(), revision_path, master))
if absent:
    fail("spares not in %s: %s" % (revision_path, " ".join(absent)))

# spare islands, used spares and the register block
islands = {}
used_boxes = []
registers = kdb.Box()
register_count = 0
for inst in revision.getInsts():
    name = inst.getName().replace("\\", "")
    if name.startswith(SPARE_PREFIX):
        number = name.split("_")[1]
        islands[number] = islands.get(number, kdb.Box()) + box_of(inst.getBBox())
        if inst.getName() in used:
            used_boxes.append(box_of(inst.getBBox()))
    elif name.startswith(REGISTER_PREFIX) and inst.isPlaced():
        registers += box_of(inst.getBBox())
        register_count += 1
if not islands:
    fail("no spare islands in %s" % revision_path)
if not register_count:
    fail("no placed instances under %s in %s" % (REGISTER_PREFIX, revision_path))
used_islands = sorted({name.split("_")[1] for name in used})

# The window holds the patch wires and the used islands. It is drawn right
# of the die, enlarged to ZOOM_HEIGHT times the die's height.
window = kdb.Box()
for number in used_islands:
    window += islands[number]
for region in patch.values():
    window += region.bbox()
window = window.enlarged(um(2.0), um(2.0)) & die
window_region = kdb.Region(window)
magnification = ZOOM_HEIGHT * die.height() / window.height()
zoom_left = die.right + um(12.0)
zoom = kdb.ICplxTrans(magnification, 0, False, zoom_left - round(window.left * magnification),
                      die.top - round(window.top * magnification))
zoom_box = window.transformed(zoom)


def zoomed(region):
    return (region & window_region).transformed(zoom)


# base cells and signal wires, without the supply grid
cells = kdb.Region()
zoom_cells = kdb.Region()
for inst in base.getInsts():
    if inst.isPlaced() and not inst.getMaster().isBlock():
        box = box_of(inst.getBBox())
        cells.insert(box)
        if box.overlaps(window):
            zoom_cells.insert(box)
srams = kdb.Region()
sram_roles = {}
for role, box in pictures.sram_boxes(base, "metal_picture").items():
    sram_roles[role] = box_of(box)
    srams.insert(box_of(box))
wires = kdb.Region()
zoom_wires = kdb.Region()
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in base.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            if not path_shape.shape.isVia():
                box = box_of(path_shape.shape)
                wires.insert(box)
                if box.overlaps(window):
                    zoom_wires.insert(box)
if wires.is_empty():
    fail("no routed signal wires in %s" % base_path)

# extent
row_pitch = um(7.5)
legend_top = die.bottom - um(4.0)
legend_bottom = legend_top - (len(layers) + 5) * row_pitch
footer_y = min(legend_bottom, zoom_box.bottom) - um(6.0)
extent = kdb.Box(die.left - um(4.0), footer_y - um(3.0), zoom_box.right + um(4.0), die.top + um(18.0))
pixel = max(1, math.ceil(extent.width() / IMAGE_WIDTH))
width = extent.width() // pixel
height = extent.height() // pixel
extent = kdb.Box(extent.p1, extent.p1 + kdb.Vector(width * pixel, height * pixel))
swatch = kdb.Box(0, 0, um(6.0), um(4.0))


def legend_corner(index):
    return kdb.Vector(die.left, legend_top - (index + 1) * row_pitch)


def frame(box, thickness):
    return kdb.Region(box) - kdb.Region(box.enlarged(-thickness, -thickness))


# dimmed base, drawn as pixels by its cover in both panels
def coverage(*regions):
    total = [0.0] * (width * height)
    for region in regions:
        areas = region.merged().rasterize(
            extent.p1, kdb.Vector(pixel, pixel), kdb.Vector(pixel, pixel), width, height)
        index = 0
        for line in areas:
            for area in line:
                total[index] += area / pixel ** 2
                index += 1
    return total


def rgb(color):
    return tuple((color >> shift & 0xff) / 255 for shift in (16, 8, 0))


base_swatch = swatch.moved(legend_corner(len(layers) + 4))
wire_swatch = kdb.Box(base_swatch.center().x, base_swatch.bottom, base_swatch.right, base_swatch.top)
# Cover is drawn in quarter steps, to keep the image small. Wire takes its
# full opacity at 60% cover.
paints = [
    (coverage(cells, zoomed(zoom_cells), kdb.Region(base_swatch)), rgb(CELL), 1.0, 1.0),
    (coverage(srams, zoomed(srams)), rgb(SRAM_FILL), 1.0, 1.0),
    (coverage(wires, zoomed(zoom_wires), kdb.Region(wire_swatch)), rgb(WIRE), 0.6, 0.6),
]
shades = {}
red, green, blue = [], [], []
for values in zip(*(paint[0] for paint in paints)):
    steps = tuple(min(4, math.ceil(value / paint[2] * 4)) for value, paint in zip(values, paints))
    if steps not in shades:
        color = [1.0, 1.0, 1.0]
        for step, (_, paint_color, _, opacity) in zip(steps, paints):
            alpha = step / 4 * opacity
            color = [channel + (paint_channel - channel) * alpha for channel, paint_channel in zip(color, paint_color)]
        shades[steps] = color
    color = shades[steps]
    red.append(color[0])
    green.append(color[1])
    blue.append(color[2])
raster = klay.Image(width, height, kdb.DCplxTrans(pixel / dbu, 0, False, kdb.DVector(extent.left / dbu, extent.bottom / dbu)),
                    red, green, blue)

# marks and patch wires, drawn by KLayout over the base
picture = pictures.Picture(revision.getName(), dbu, pixel / dbu)
register_shapes = picture.layer(REGISTERS)
island_shapes = picture.layer(ISLAND)
layer_shapes = {}
for name in sorted(layers, key=lambda name: bool(lengths.get(name)), reverse=True):
    layer_shapes[name] = picture.layer(METALS[name])
used_shapes = picture.layer(USED)
frames = picture.layer(SRAM_FRAME)
zoom_frames = picture.layer(ZOOM_FRAME)
ink = picture.layer(INK, 0xffffff)
sram_ink = picture.layer(0x707070, SRAM_FILL)

register_shapes.insert(frame(registers, 2 * pixel) + zoomed(frame(registers, round(2 * pixel / magnification))))
for box in islands.values():
    island_shapes.insert(frame(box, pixel))
    if box.overlaps(window):
        island_shapes.insert(frame(box.transformed(zoom), pixel))
for box in used_boxes:
    used_shapes.insert(kdb.Region(box).sized(pixel // 2) + kdb.Region(box.transformed(zoom)).sized(pixel // 2))

# Patch wires are some 20 nm wide, under a pixel even in the window, so they
# are drawn a pixel wider. A layer with pads only (M1 under each V1) is
# drawn over the wires in marks of three pixels, to show the pins reached.
for name in layers:
    region = patch[name].merged()
    widening = pixel // 2 if lengths.get(name) else pixel
    layer_shapes[name].insert(region.sized(widening) + region.transformed(zoom).sized(widening))

frames.insert(frame(die, 2 * pixel))
for role, box in sram_roles.items():
    frames.insert(frame(box, pixel))
    label = role if role == "tracking" else role.upper()
    rotate = len(label) * 0.8 * 6.0 > box.width() / dbu - 2.0
    picture.text(sram_ink, label, box.center().x / dbu, box.center().y / dbu, 6.0, "centre", "centre", rotate)
zoom_frames.insert(frame(window, pixel) + frame(zoom_box, 2 * pixel))

# titles and labels
picture.text(ink, "%s %s: %d patch nets, %d spare cells in %d islands" % (
    revision.getName(), revision_name, len(patch_names), len(used), len(used_islands)),
    die.left / dbu, (die.top + um(10.0)) / dbu, 6.0)
picture.text(ink, "whole die", die.left / dbu, (die.top + um(2.0)) / dbu, 4.0)
picture.text(ink, "window at the patch, x%.1f" % magnification, zoom_box.left / dbu, (zoom_box.top + um(2.0)) / dbu, 4.0)
for number in used_islands:
    box = islands[number].transformed(zoom)
    x = box.right + um(1.5)
    if x + um(len(number) * 0.8 * 4.0) > zoom_box.right:
        x = box.left - um(1.5 + len(number) * 0.8 * 4.0)
    picture.text(ink, number, x / dbu, box.center().y / dbu, 4.0, "left", "centre")
scale_left = zoom_box.left + um(4.0)
scale_bottom = zoom_box.bottom + um(4.0)
zoom_frames.insert(kdb.Box(scale_left, scale_bottom, scale_left + round(um(10.0) * magnification), scale_bottom + 2 * pixel))
picture.text(ink, "10 um", scale_left / dbu, (scale_bottom + um(1.5)) / dbu, 4.0)

# legend under the die
legend = []
for name in layers:
    direction = tech.findLayer(name).getDirection().lower()
    if lengths.get(name):
        label = "%s %s, %.0f um of patch wire" % (name, direction, lengths[name] / dbu)
    else:
        label = "%s via pads (%d)" % (name, pads.get(name, 0))
    legend.append((label, layer_shapes[name], kdb.Region(swatch)))
legend.append(("used spare cells (%d)" % len(used), used_shapes, kdb.Region(swatch)))
legend.append(("spare islands (%d)" % len(islands), island_shapes, frame(swatch, pixel)))
legend.append(("register block %s (%d cells)" % (REGISTER_PREFIX.rstrip("/"), register_count), register_shapes,
               frame(swatch, 2 * pixel)))
legend.append(("SRAM, by role", frames, frame(swatch, pixel)))
legend.append(("base cells and signal wires, dimmed", None, None))
for index, (label, shapes, mark) in enumerate(legend):
    corner = legend_corner(index)
    if shapes is not None:
        shapes.insert(mark.moved(corner))
    picture.text(ink, label, (corner.x + um(9.0)) / dbu, corner.y / dbu, 4.5)
footer = "%s, die %.2f x %.2f um, patch nets of %s over base %s by flow/metal_picture.py" % (
    revision.getName(), die.width() / dbu, die.height() / dbu, os.path.basename(revision_path), os.path.basename(base_path))
picture.text(ink, footer, die.left / dbu, footer_y / dbu, 3.5)

# image
view = picture.view(0xffffff, INK, [raster])
pixels = view.get_pixels_with_options(width, height, 0, 1, 0, kdb.DBox(extent) * (1.0 / dbu))
pictures.write_png(image_path, pixels, width, height)
print("metal_picture: %s, %d x %d pixels, %d kB, %d patch nets, %d spares in islands %s" % (
    image_path, width, height, os.path.getsize(image_path) // 1000, len(patch_names), len(used), " ".join(used_islands)))
