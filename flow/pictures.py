import os
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay
import odb
from sram_roles import macro_role, macro_slice

ROLES = ("zc", "tracking", "e0", "e1", "e2", "e3")


def read_block(path, tool):
    if not os.path.isfile(path):
        sys.exit("%s: no database %s" % (tool, path))
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def sram_boxes(block, tool):
    """Each SRAM's box by role, with the slice number after the role where a role has several."""
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            role = macro_role(inst)
            if role is None or (role, macro_slice(inst)) in found:
                sys.exit("%s: no single role for SRAM %s" % (tool, inst.getName()))
            found[(role, macro_slice(inst))] = inst.getBBox()
    roles = [role for role, _ in found]
    missing = set(ROLES) - set(roles)
    if missing:
        sys.exit("%s: no SRAM for %s" % (tool, ", ".join(sorted(missing))))
    return {role if roles.count(role) == 1 else "%s %d" % (role, index): box
            for (role, index), box in sorted(found.items(), key=lambda item: (ROLES.index(item[0][0]), item[0][1]))}


# A KLayout layout drawn in microns, one layer for each colour in the order
# they are added, the last on top.
class Picture:
    def __init__(self, name, dbu, stroke):
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell(name)
        self.stroke = stroke
        self.layers = []

    # KLayout marks a text origin with a dot in the frame colour, so a layer
    # of text takes the colour under it as its frame to hide the dot.
    def layer(self, color, frame=None):
        number = len(self.layers) + 1
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0" % number
        properties.fill_color = color
        properties.frame_color = color if frame is None else frame
        properties.dither_pattern = 0
        self.layers.append(properties)
        return self.top.shapes(self.layout.layer(number, 0))

    def box(self, box):
        dbu = self.layout.dbu
        return kdb.Box(round(box.left / dbu), round(box.bottom / dbu), round(box.right / dbu), round(box.top / dbu))

    def frame(self, shapes, box, width):
        shapes.insert(kdb.Region(self.box(box)) - kdb.Region(self.box(box.enlarged(-width, -width))))

    # KLayout's stroke font 2 has lower case and is about 0.8 of its size a
    # character. Its strokes are one pixel, so each label is drawn three
    # times, the stroke apart, to make it bold enough to read.
    def text(self, shapes, string, x, y, height, halign="left", valign="bottom", rotate=False):
        rotation = kdb.DTrans.R90 if rotate else kdb.DTrans.R0
        for dx, dy in ((0.0, 0.0), (self.stroke, 0.0), (0.0, self.stroke)):
            label = kdb.DText(string, kdb.DTrans(rotation, kdb.DVector(x + dx, y + dy)))
            label.size = height
            label.font = 2
            label.halign = {"left": kdb.HAlign.HAlignLeft, "centre": kdb.HAlign.HAlignCenter}[halign]
            label.valign = {"bottom": kdb.VAlign.VAlignBottom, "centre": kdb.VAlign.VAlignCenter}[valign]
            shapes.insert(label)

    def view(self, background, ink, images=()):
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        for image in images:
            view.insert_image(image)
        for properties in self.layers:
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        settings = {
            "background-color": "#%06x" % background,
            "grid-visible": "false",
            "cell-box-visible": "false",
            "text-visible": "true",
            "apply-text-trans": "true",
            "text-color": "#%06x" % ink,
        }
        for name, value in settings.items():
            view.set_config(name, value)
        return view

    # extent in microns, three times oversampled
    def save(self, path, width, height, extent, background, ink):
        if os.path.exists(path):
            os.remove(path)
        self.view(background, ink).save_image_with_options(path, width, height, 0, 3, 0, extent, False)
        return os.path.isfile(path)


# KLayout's own PNG writer filters every row, which makes a picture of fine
# wires about twice as large, so these rows are written unfiltered.
def write_png(path, pixels, width, height):
    raw = bytearray()
    for line in range(height):
        raw.append(0)
        for column in range(width):
            raw += (pixels.pixel(column, line) & 0xffffff).to_bytes(3, "big")

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        image.write(chunk(b"IEND", b""))
