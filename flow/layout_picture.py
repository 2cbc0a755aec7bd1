#!/usr/bin/env python3
import math
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay
import odb

# openroad -python -exit flow/layout_picture.py DATABASE IMAGE
if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py DATABASE IMAGE")
database_path, image_path = sys.argv[1:]
if not os.path.isfile(database_path):
    sys.exit("layout_picture: no database %s" % database_path)

IMAGE_WIDTH = 1600  # pixels, about
BACKGROUND = 0x111318
SRAM_FILL = 0x2a2e37
INK = 0xf4f4f4
# signal layers from the lowest, each drawn over the ones below at its opacity
METALS = [
    ("M2", 0x4aa8ff, 0.5), ("M3", 0xff4a4a, 0.5), ("M4", 0x3ad16f, 0.6),
    ("M5", 0xffd23c, 0.8), ("M6", 0xff5cf4, 0.8), ("M7", 0xff9a1f, 0.8),
]
# A pixel takes the full opacity of its layer once wire covers 30% of it, in
# half steps. Finer steps make the image over 1 MB.
SATURATION = 0.3
STEPS = 2

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())


def um(value):
    return round(value * dbu)


# SRAM roles, by the same names as flow/macros.tcl
def macro_role(inst):
    name = inst.getName().lower()
    master = inst.getMaster().getName()
    if master == "fakeram_256x128":
        if "zc" in name:
            return "zc"
        if "track" in name:
            return "tracking"
    if master == "fakeram_256x64":
        match = re.search(r"(?:^|[^a-z])e([0-3])(?![0-9])", name) or re.search(r"\[([0-3])\\?\]", name)
        if match:
            return "e" + match.group(1)
    return None


srams = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        role = macro_role(inst)
        if role is None or role in srams:
            sys.exit("layout_picture: no single role for SRAM %s" % inst.getName())
        box = inst.getBBox()
        srams[role] = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
missing = {"zc", "tracking", "e0", "e1", "e2", "e3"} - set(srams)
if missing:
    sys.exit("layout_picture: no SRAM for %s" % ", ".join(sorted(missing)))

# routed signal wires, without the supply grid
wires = {name: kdb.Region() for name, _, _ in METALS}
lengths = dict.fromkeys(wires, 0)
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer in wires:
                wires[layer].insert(kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                lengths[layer] += abs(shape.getDX() - shape.getDY())
if not any(lengths.values()):
    sys.exit("layout_picture: no routed signal wires in %s" % database_path)

# pixel size
margin = um(4.0)
pixel = max(1, round((die.width() + 2 * margin) / IMAGE_WIDTH))

# frames and text, drawn by KLayout over the wires
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(block.getName())
frames = top.shapes(layout.layer(1, 0))
legend_labels = top.shapes(layout.layer(2, 0))
sram_labels = top.shapes(layout.layer(3, 0))
fills = kdb.Region()


# KLayout's stroke font 2 has lower case and is about 0.75 of its size a
# character. Its strokes are one pixel, so each label is drawn three times,
# a pixel apart, to make it bold enough to read.
def text(labels, string, x, y, height, centre=False, rotate=False):
    rotation = kdb.DTrans.R90 if rotate else kdb.DTrans.R0
    for dx, dy in ((0, 0), (pixel, 0), (0, pixel)):
        label = kdb.DText(string, kdb.DTrans(rotation, kdb.DVector((x + dx) / dbu, (y + dy) / dbu)))
        label.size = height
        label.font = 2
        label.halign = kdb.HAlign.HAlignCenter if centre else kdb.HAlign.HAlignLeft
        label.valign = kdb.VAlign.VAlignCenter if centre else kdb.VAlign.VAlignBottom
        labels.insert(label)


def frame(box, width):
    frames.insert(kdb.Region(box) - kdb.Region(box.enlarged(-width, -width)))


frame(die, um(0.4))
for role, box in srams.items():
    fills.insert(box)
    frame(box, um(0.5))
    rotate = len(role) * 0.75 * 7.0 > box.width() / dbu - 3.0
    text(sram_labels, role, box.center().x, box.center().y, 7.0, True, rotate)

# legend under the die, a swatch of each layer as it is drawn
columns = 3
column_width = (die.width() + 2 * margin) // columns
row_pitch = um(6.5)
swatch = kdb.Box(0, 0, um(7.0), um(3.5))
legend_left = die.left - margin + um(2.0)
legend_top = die.bottom - margin - um(2.0)
for index, (name, _, _) in enumerate(METALS):
    x = legend_left + index % columns * column_width
    y = legend_top - (index // columns + 1) * row_pitch
    wires[name].insert(swatch.moved(x, y))
    direction = block.getTech().findLayer(name).getDirection().lower()
    text(legend_labels, "%s %s, %.1f mm" % (name, direction, lengths[name] / dbu / 1000), x + um(9.0), y, 3.5)
y = legend_top - ((len(METALS) - 1) // columns + 2) * row_pitch
fills.insert(swatch.moved(legend_left, y))
frame(swatch.moved(legend_left, y), um(0.5))
text(legend_labels, "SRAM, by role", legend_left + um(9.0), y, 3.5)
text(legend_labels, "supply grid not drawn", legend_left + column_width + um(9.0), y, 3.5)
text(legend_labels, "%s, die %.2f x %.2f um, signal wires of %s by flow/layout_picture.py" % (
    block.getName(), die.width() / dbu, die.height() / dbu, os.path.basename(database_path)),
    legend_left, y - row_pitch, 3.2)
legend_bottom = y - row_pitch - um(2.5)

# wire density
extent = kdb.Box(die.left - margin, legend_bottom, die.right + margin, die.top + margin)
width = extent.width() // pixel
height = extent.height() // pixel
extent = kdb.Box(extent.p1, extent.p1 + kdb.Vector(width * pixel, height * pixel))


def coverage(region):
    areas = region.merged().rasterize(
        extent.p1, kdb.Vector(pixel, pixel), kdb.Vector(pixel, pixel), width, height)
    return [area / pixel ** 2 for line in areas for area in line]


def rgb(color):
    return tuple((color >> shift & 0xff) / 255 for shift in (16, 8, 0))


paints = [(coverage(fills), rgb(SRAM_FILL), 1.0, 1.0)]
paints += [(coverage(wires[name]), rgb(color), opacity, SATURATION) for name, color, opacity in METALS]
styles = [paint[1:] for paint in paints]
background = rgb(BACKGROUND)
red, green, blue = [], [], []
for values in zip(*(paint[0] for paint in paints)):
    pixel_red, pixel_green, pixel_blue = background
    for value, ((paint_red, paint_green, paint_blue), opacity, saturation) in zip(values, styles):
        if value:
            alpha = min(STEPS, math.ceil(value / saturation * STEPS)) / STEPS * opacity
            pixel_red += (paint_red - pixel_red) * alpha
            pixel_green += (paint_green - pixel_green) * alpha
            pixel_blue += (paint_blue - pixel_blue) * alpha
    red.append(pixel_red)
    green.append(pixel_green)
    blue.append(pixel_blue)
raster = klay.Image(width, height, kdb.DCplxTrans(pixel / dbu, 0, False, kdb.DVector(extent.left / dbu, extent.bottom / dbu)),
                    red, green, blue)

# drawing
view = klay.LayoutView()
view.show_layout(layout, False)
view.insert_image(raster)

# KLayout marks a text origin with a dot in the frame colour, which is set to
# the colour under the text to hide it
for source, color, frame_color in (("1/0", 0xd8dce3, 0xd8dce3), ("2/0", INK, BACKGROUND), ("3/0", INK, SRAM_FILL)):
    properties = klay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = frame_color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
settings = {
    "background-color": "#%06x" % BACKGROUND,
    "grid-visible": "false",
    "cell-box-visible": "false",
    "text-visible": "true",
    "apply-text-trans": "true",
    "text-color": "#%06x" % INK,
}
for name, value in settings.items():
    view.set_config(name, value)
pixels = view.get_pixels_with_options(width, height, 0, 1, 0, kdb.DBox(extent) * (1.0 / dbu))

# KLayout's own PNG writer filters every row, which makes this image about
# twice as large, so the rows are written here unfiltered.
raw = bytearray()
for line in range(height):
    raw.append(0)
    for column in range(width):
        raw += (pixels.pixel(column, line) & 0xffffff).to_bytes(3, "big")


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    image.write(chunk(b"IEND", b""))
print("layout_picture: %s, %d x %d pixels, %d kB, signal wire %s" % (
    image_path, width, height, os.path.getsize(image_path) // 1000,
    ", ".join("%s %.1f mm" % (name, lengths[name] / dbu / 1000) for name, _, _ in METALS)))
