#!/usr/bin/env python3
import colorsys
import struct
import sys
import zlib

boxes_path, image_path = sys.argv[1], sys.argv[2]
scale = 8  # pixels per um

rows = [line.split() for line in open(boxes_path)]
die = next(row for row in rows if row[0] == "die")
width = int(float(die[3]) * scale) + 1
height = int(float(die[4]) * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

groups = sorted({row[5] for row in rows if row[0] == "cell"})
colors = {}
for index, group in enumerate(groups):
    red, green, blue = colorsys.hsv_to_rgb(index / len(groups), 0.75, 0.9)
    colors[group] = bytes((int(red * 255), int(green * 255), int(blue * 255)))


def paint(x1, y1, x2, y2, color, outline=False):
    left, right = int(x1 * scale), max(int(x2 * scale), int(x1 * scale) + 1)
    bottom, top = int(y1 * scale), max(int(y2 * scale), int(y1 * scale) + 1)
    for y in range(max(bottom, 0), min(top, height)):
        line = pixels[height - 1 - y]
        for x in range(max(left, 0), min(right, width)):
            if not outline or y in (bottom, top - 1) or x in (left, right - 1):
                line[3 * x:3 * x + 3] = color


for kind in ("macro", "cell", "blockage", "pin"):
    for row in rows:
        if row[0] != kind:
            continue
        x1, y1, x2, y2 = map(float, row[1:5])
        if kind == "macro":
            paint(x1, y1, x2, y2, b"\x50\x50\x50")
        elif kind == "cell":
            paint(x1, y1, x2, y2, colors[row[5]])
        elif kind == "blockage":
            paint(x1, y1, x2, y2, b"\x00\x00\x00", outline=True)
        else:
            paint(x1 - 0.3, y1 - 0.3, x2 + 0.3, y2 + 0.3, b"\x00\x00\xff")


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


raw = b"".join(b"\x00" + bytes(line) for line in pixels)
with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    image.write(chunk(b"IEND", b""))
for group in groups:
    print("%-28s #%s" % (group, colors[group].hex()))
