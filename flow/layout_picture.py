#!/usr/bin/env python3
import math
import os
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

import pictures

# openroad -python -exit flow/layout_picture.py DATABASE IMAGE
if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py DATABASE IMAGE")
database_path, image_path = sys.argv[1:]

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

block = pictures.read_block(database_path, "layout_picture")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())


def um(value):
    return round(value * dbu)


def microns(box):
    return kdb.DBox(box.left / dbu, box.bottom / dbu, box.right / dbu, box.top / dbu)


srams = {}
for role, box in pictures.sram_boxes(block, "layout_picture").items():
    srams[role] = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())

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

# frames and text, drawn by KLayout over the wires, with text strokes a pixel apart
picture = pictures.Picture(block.getName(), dbu, pixel / dbu)
frames = picture.layer(0xd8dce3)
legend_labels = picture.layer(INK, BACKGROUND)
sram_labels = picture.layer(INK, SRAM_FILL)
fills = kdb.Region()
picture.frame(frames, microns(die), 0.4)
for role, box in srams.items():
    fills.insert(box)
    picture.frame(frames, microns(box), 0.5)
    rotate = len(role) * 0.75 * 7.0 > box.width() / dbu - 3.0
    picture.text(sram_labels, role, box.center().x / dbu, box.center().y / dbu, 7.0, "centre", "centre", rotate)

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
    label = "%s %s, %.1f mm" % (name, direction, lengths[name] / dbu / 1000)
    picture.text(legend_labels, label, (x + um(9.0)) / dbu, y / dbu, 3.5)
y = legend_top - ((len(METALS) - 1) // columns + 2) * row_pitch
fills.insert(swatch.moved(legend_left, y))
picture.frame(frames, microns(swatch.moved(legend_left, y)), 0.5)
picture.text(legend_labels, "SRAM, by role", (legend_left + um(9.0)) / dbu, y / dbu, 3.5)
picture.text(legend_labels, "supply grid not drawn", (legend_left + column_width + um(9.0)) / dbu, y / dbu, 3.5)
footer = "%s, die %.2f x %.2f um, signal wires of %s by flow/layout_picture.py" % (
    block.getName(), die.width() / dbu, die.height() / dbu, os.path.basename(database_path))
picture.text(legend_labels, footer, legend_left / dbu, (y - row_pitch) / dbu, 3.2)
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
view = picture.view(BACKGROUND, INK, [raster])
pixels = view.get_pixels_with_options(width, height, 0, 1, 0, kdb.DBox(extent) * (1.0 / dbu))
pictures.write_png(image_path, pixels, width, height)
print("layout_picture: %s, %d x %d pixels, %d kB, signal wire %s" % (
    image_path, width, height, os.path.getsize(image_path) // 1000,
    ", ".join("%s %.1f mm" % (name, lengths[name] / dbu / 1000) for name, _, _ in METALS)))
