#!/usr/bin/env python3
import bisect
import os
import sys

import klayout.db as kdb

import pictures

# openroad -python -exit flow/congestion_map.py DATABASE IMAGE [REFERENCE_DATABASE]
if len(sys.argv) not in (3, 4):
    sys.exit("usage: congestion_map.py DATABASE IMAGE [REFERENCE_DATABASE]")
image_path = sys.argv[2]
database_paths = sys.argv[1:2] + sys.argv[3:]

PANEL_WIDTH = 1000  # pixels
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# usage bins, each above the limit of the one before and up to its own
BINS = [
    (0.5, 0xe3e7ed, "up to 50%"),
    (0.7, 0xa6d96a, "50 to 70%"),
    (0.85, 0xfee08b, "70 to 85%"),
    (1.0, 0xf46d43, "85 to 100%"),
    (None, 0xa50026, "over 100%"),
]
# GCells over these are counted for each layer
LIMITS = [0.7, 0.85, 1.0]


# the folder that holds flow/results, or else the database's own folder
def build_name(path):
    folders = os.path.abspath(path).split(os.sep)[:-1]
    if "results" in folders:
        folders = folders[:len(folders) - folders[::-1].index("results") - 1]
        if folders[-1] == "flow":
            folders.pop()
    return folders[-1]


def spans(edges, low, high):
    first = max(0, bisect.bisect_right(edges, low) - 1)
    return range(first, min(len(edges) - 1, bisect.bisect_left(edges, high)))


def congestion(path):
    block = pictures.read_block(path, "congestion_map")
    grid = block.getGCellGrid()
    if grid is None or not grid.getGridX() or not grid.getGridY():
        sys.exit("congestion_map: no GCell grid in %s" % path)

    # GCell edges, the last GCell of a row or column reaching the die edge
    die = block.getDieArea()
    columns = sorted(grid.getGridX())
    rows = sorted(grid.getGridY())
    if columns[-1] < die.xMax():
        columns.append(die.xMax())
    if rows[-1] < die.yMax():
        rows.append(die.yMax())
    width = len(columns) - 1
    height = len(rows) - 1
    size = width * height

    # tracks across each GCell row (horizontal layers) or column (vertical)
    tracks = []
    for name in LAYERS:
        layer = block.getTech().findLayer(name)
        track_grid = block.findTrackGrid(layer) if layer else None
        if track_grid is None:
            sys.exit("congestion_map: no %s tracks in %s" % (name, path))
        horizontal = layer.getDirection() == "HORIZONTAL"
        positions = sorted(track_grid.getGridY() if horizontal else track_grid.getGridX())
        edges = rows if horizontal else columns
        counts = [bisect.bisect_left(positions, high) - bisect.bisect_left(positions, low)
                  for low, high in zip(edges, edges[1:])]
        if min(counts) == 0:
            sys.exit("congestion_map: a GCell without %s tracks in %s" % (name, path))
        tracks.append((horizontal, counts))

    # nets a GCell, a net counted once however many of its guides cover it
    levels = {name: level for level, name in enumerate(LAYERS)}
    nets = [0] * (len(LAYERS) * size)
    guides = 0
    for net in block.getNets():
        covered = set()
        for guide in net.getGuides():
            level = levels.get(guide.getLayer().getName())
            if level is None:
                continue
            guides += 1
            box = guide.getBox()
            across = spans(columns, box.xMin(), box.xMax())
            for row in spans(rows, box.yMin(), box.yMax()):
                start = level * size + row * width
                covered.update(range(start + across.start, start + across.stop))
        for cell in covered:
            nets[cell] += 1
    if not guides:
        sys.exit("congestion_map: no global-route guides on %s to %s in %s" % (LAYERS[0], LAYERS[-1], path))

    usage = []
    for level, (horizontal, counts) in enumerate(tracks):
        start = level * size
        usage.append([nets[start + row * width + column] / counts[row if horizontal else column]
                      for row in range(height) for column in range(width)])
    return {
        "title": build_name(path),
        "file": os.path.basename(path),
        "block": block,
        "columns": columns,
        "rows": rows,
        "usage": usage,
        "largest": [max(values) for values in zip(*usage)],
        "srams": pictures.sram_boxes(block, "congestion_map"),
    }


def bin_of(value):
    return sum(value > limit for limit, _, _ in BINS[:-1])


def summary(title, name, values):
    over = ", ".join("%d over %d%%" % (sum(value > limit for value in values), round(limit * 100))
                     for limit in LIMITS)
    print("congestion_map: %s %s mean %.1f%%, GCells %s" % (
        title, name, 100 * sum(values) / len(values), over))


maps = [congestion(path) for path in database_paths]
for congestion_map in maps:
    for name, values in zip(LAYERS, congestion_map["usage"]):
        summary(congestion_map["title"], name, values)
    summary(congestion_map["title"], "largest", congestion_map["largest"])

# bins GCell by GCell
if len(maps) == 2:
    new, reference = maps
    if new["columns"] != reference["columns"] or new["rows"] != reference["rows"]:
        print("congestion_map: GCell grids differ, maps not compared GCell by GCell")
    else:
        steps = [bin_of(value) - bin_of(other) for value, other in zip(new["largest"], reference["largest"])]
        print("congestion_map: %d of %d GCells in a higher bin in %s than in %s, %d in a lower one" % (
            sum(step > 0 for step in steps), len(steps), new["title"], reference["title"],
            sum(step < 0 for step in steps)))

# drawing
block = maps[0]["block"]
dbu = block.getDbUnitsPerMicron()
picture = pictures.Picture(block.getName(), dbu, 0.12)
bin_shapes = [picture.layer(color) for _, color, _ in BINS]
outline = picture.layer(0x000000)
ink = picture.layer(0x000000, 0xffffff)
sram_ink = picture.layer(0x000000, BINS[0][1])

gap = 20.0
title_height = 6.0
left = 0.0
for congestion_map in maps:
    columns = congestion_map["columns"]
    rows = congestion_map["rows"]
    width = len(columns) - 1
    shift = kdb.Vector(round(left * dbu) - columns[0], 0)

    # runs of GCells of one bin along each row
    regions = [kdb.Region() for _ in BINS]
    for row in range(len(rows) - 1):
        bins = [bin_of(value) for value in congestion_map["largest"][row * width:(row + 1) * width]]
        first = 0
        for column in range(1, width + 1):
            if column == width or bins[column] != bins[first]:
                box = kdb.Box(columns[first], rows[row], columns[column], rows[row + 1])
                regions[bins[first]].insert(box.moved(shift))
                first = column
    for shapes, region in zip(bin_shapes, regions):
        shapes.insert(region.merged())

    die = kdb.DBox(left, rows[0] / dbu, left + (columns[-1] - columns[0]) / dbu, rows[-1] / dbu)
    picture.frame(outline, die, 0.6)
    for role, box in congestion_map["srams"].items():
        sram = kdb.DBox(box.xMin(), box.yMin(), box.xMax(), box.yMax()) * (1.0 / dbu)
        sram = sram.moved(left - columns[0] / dbu, 0)
        picture.frame(outline, sram, 0.5)
        rotate = len(role) * 0.8 * 5.0 > sram.width() - 2.0
        picture.text(sram_ink, role, sram.center().x, sram.center().y, 5.0, "centre", "centre", rotate)
    picture.text(ink, congestion_map["title"], die.center().x, die.top + 3.0, title_height, "centre")
    left = die.right + gap
right = left - gap
bottom = min(congestion_map["rows"][0] for congestion_map in maps) / dbu
top = max(congestion_map["rows"][-1] for congestion_map in maps) / dbu

# legend under the maps
margin = 4.0
row_pitch = 6.5
legend_columns = 3 * len(maps)
column_width = (right + 2 * margin) / legend_columns
legend = [(label, shapes) for (_, _, label), shapes in zip(BINS, bin_shapes)] + [("SRAM", None)]
for index, (label, shapes) in enumerate(legend):
    x = -margin + 2.0 + index % legend_columns * column_width
    y = bottom - margin - (index // legend_columns + 1) * row_pitch
    swatch = kdb.DBox(x, y, x + 6.0, y + 4.0)
    if shapes is None:
        picture.frame(outline, swatch, 0.5)
    else:
        shapes.insert(picture.box(swatch))
    picture.text(ink, label, x + 8.0, y, 4.0)
legend_bottom = bottom - margin - ((len(legend) - 1) // legend_columns + 1) * row_pitch

sides = [" (left)", " (right)"] if len(maps) == 2 else [""]
sources = " and ".join("%s of %s%s" % (congestion_map["file"], congestion_map["title"], side)
                       for congestion_map, side in zip(maps, sides))
gcell = (maps[0]["columns"][1] - maps[0]["columns"][0]) / dbu
footers = [
    "largest usage of %s to %s in each GCell of %.2f um, as nets over tracks" % (LAYERS[0], LAYERS[-1], gcell),
    "%s, guides of %s by flow/congestion_map.py" % (block.getName(), sources),
]
for line, footer in enumerate(footers):
    picture.text(ink, footer, -margin + 2.0, legend_bottom - 6.0 - 5.0 * line, 3.2)

# image
extent = kdb.DBox(-margin, legend_bottom - 14.0, right + margin, top + 3.0 + title_height + margin)
image_width = PANEL_WIDTH * len(maps)
image_height = round(image_width * extent.height() / extent.width())
if not picture.save(image_path, image_width, image_height, extent, 0xffffff, 0x000000):
    sys.exit("congestion_map: no image written to %s" % image_path)
print("congestion_map: %s, %d x %d pixels" % (image_path, image_width, image_height))
