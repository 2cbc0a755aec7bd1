import bisect
import os
import sys
import time
from collections import defaultdict

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import metal_wires  # noqa: E402

started = time.time()


def fail(text):
    print(f"m1_pads: {text}", file=sys.stderr, flush=True)
    sys.exit(2)


if len(sys.argv) != 5:
    fail("usage: openroad -python -exit scripts/m1_pads.py REVISION.odb BASE.odb NETS.txt REPORT.txt")
revision_path, base_path, nets_path, report_path = sys.argv[1:]
for path in (revision_path, base_path, nets_path):
    if not os.path.isfile(path):
        fail(f"{path} not found")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


revision = load(revision_path)
base = load(base_path)
with open(nets_path) as channel:
    patch_names = channel.read().split()
if not patch_names:
    fail(f"{nets_path} names no net")
missing = [name for name in patch_names if revision.findNet(name) is None]
if missing:
    fail(f"{len(missing)} patch nets not in the revision: {' '.join(missing[:10])}")

tech = revision.getDataBase().getTech()
nm_per_dbu = 1000.0 / revision.getDbUnitsPerMicron()


def um(value):
    return f"{value / revision.getDbUnitsPerMicron():.3f}"


def box_um(box):
    return " ".join(um(value) for value in box)


def nm(value):
    return f"{value * nm_per_dbu:g}"


# placed geometry
ORIENTS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x),
}


def placed(inst, box):
    transform = inst.getTransform()
    turn = ORIENTS[transform.getOrient()]
    x, y = transform.getOffset()
    low, high = turn(box[0], box[1]), turn(box[2], box[3])
    return (min(low[0], high[0]) + x, min(low[1], high[1]) + y,
            max(low[0], high[0]) + x, max(low[1], high[1]) + y)


def pin_boxes(iterm):
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for shape in mpin.getGeometry():
            if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "M1":
                boxes.append(placed(iterm.getInst(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return boxes


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def outside(box, cuts):
    left = [box]
    for cut in cuts:
        left = [piece for part in left for piece in metal_wires.subtract(part, cut)]
    return left


def distance(x, y, box):
    return max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0)


# The overhang is the farthest that a point of the shape lies from the pin,
# taken as the larger of the x and y gaps and sampled on the database grid.
def overhang(box, cuts):
    worst = 0
    for piece in outside(box, cuts):
        for x in range(piece[0], piece[2] + 1):
            for y in range(piece[1], piece[3] + 1):
                worst = max(worst, min(distance(x, y, cut) for cut in cuts) if cuts else 0)
    return worst


def inside(box, cuts):
    return not outside(box, cuts)


# m1 shapes of a net
def m1_shapes(net):
    block = net.getBlock()
    shapes = []
    for shape in metal_wires.net_shapes(net):
        if shape[0] == "M1":
            shapes.append({"box": shape[1:], "kind": "M1 wire", "cuts": [], "at": None})
        elif shape[0] == "via":
            via = metal_wires.find_via(block, shape[1])
            if via.getBottomLayer() is None or via.getBottomLayer().getName() != "M1":
                continue
            x, y = shape[2], shape[3]
            boxes = [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                     for box in via.getBoxes()]
            cut_layer = via.getBottomLayer().getUpperLayer()
            cuts = [box[1:] for box in boxes if box[0] == cut_layer.getName()]
            for box in boxes:
                if box[0] == "M1":
                    shapes.append({"box": box[1:], "kind": via.getName(), "cuts": cuts, "at": (x, y), "via": via})
    unique = {}
    for shape in shapes:
        unique.setdefault(shape["box"], shape)
    return list(unique.values())


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def landing(shape, net):
    """The pin of the net under the shape's cut (or the shape itself), with its M1 boxes."""
    probe = shape["cuts"] or [shape["box"]]
    best = None
    for iterm in net.getITerms():
        boxes = pin_boxes(iterm)
        area = sum(overlap(part, box) for part in probe for box in boxes)
        if area and (best is None or area > best[0]):
            best = (area, iterm, boxes)
    return (best[1], best[2]) if best else (None, [])


# base shapes at the same place
# Only the base nets that share a name or a pin with a patch net can have
# had metal where a patch pad now sits, since any other net there would
# short to the pin.
base_nets = {}
for name in patch_names:
    net = base.findNet(name)
    if net is not None:
        base_nets[net.getName()] = net
    for iterm in revision.findNet(name).getITerms():
        inst = base.findInst(iterm.getInst().getName())
        old = inst.findITerm(iterm.getMTerm().getName()) if inst else None
        if old is not None and old.getNet() is not None:
            base_nets[old.getNet().getName()] = old.getNet()
base_boxes = defaultdict(set)
for name, net in base_nets.items():
    for shape in m1_shapes(net):
        base_boxes[shape["box"]].add(name)

revision_boxes = set()
pads = []
held = 0
for name in patch_names:
    net = revision.findNet(name)
    for shape in m1_shapes(net):
        revision_boxes.add(shape["box"])
        if shape["box"] in base_boxes:
            held += 1
            continue
        shape["net"] = name
        shape["iterm"], shape["pin"] = landing(shape, net)
        pads.append(shape)
if not pads:
    fail(f"no M1 shape of the {len(patch_names)} patch nets differs from the base")

removed = []
base_pads = defaultdict(list)
for name, net in base_nets.items():
    for shape in m1_shapes(net):
        iterm, boxes = landing(shape, net)
        reaches = not boxes or not inside(shape["box"], boxes)
        if iterm is not None:
            base_pads[pin_name(iterm)].append((shape["box"], reaches, overhang(shape["box"], boxes) if reaches else 0))
        if shape["box"] not in revision_boxes and (name in patch_names or revision.findNet(name) is None):
            removed.append((name, shape, iterm, reaches))


# tracks
def tracks(block, layer_name):
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == layer_name:
            return sorted(grid.getGridY()) if grid.getTechLayer().getDirection() == "HORIZONTAL" \
                else sorted(grid.getGridX())
    return []


m2_tracks = tracks(revision, "M2")
m1_tracks = set(tracks(revision, "M1"))


# stored access points
# odb's Python binding returns dbMPin::getPinAccess and dbAccessPoint::getVias
# as bare pointers, so the pin access index of an access point cannot be read.
# Three sets are used instead: the pin's preferred point, the preferred
# points of every instance of the master with the same pin access index, and
# every stored point of the master pin that falls on this pin's own shape.
def access_lookup(block):
    by_mpin = defaultdict(list)
    for point in block.getAccessPoints():
        if point.getMPin() is not None:
            by_mpin[point.getMPin().getId(), point.getMPin().getMaster().getName()].append(point)
    masters = {pad["iterm"].getInst().getMaster().getName() for pad in pads if pad["iterm"] is not None}
    by_class = defaultdict(dict)
    for inst in block.getInsts():
        if inst.getMaster().getName() not in masters:
            continue
        for iterm in inst.getITerms():
            for point in iterm.getPrefAccessPoints():
                key = (inst.getMaster().getName(), inst.getPinAccessIdx(), iterm.getMTerm().getName())
                by_class[key][point.getId()] = point
    return by_mpin, by_class, len(block.getAccessPoints())


revision_access = access_lookup(revision)
base_access = access_lookup(base)


def default_via():
    for via in tech.getVias():
        if via.isDefault() and via.getBottomLayer() is not None and via.getBottomLayer().getName() == "M1":
            return via
    fail("the technology has no default via from M1")


def via_pad(via, x, y):
    pad = cuts = None
    for box in via.getBoxes():
        placed_box = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
        if box.getTechLayer().getName() == "M1":
            pad = placed_box
        elif box.getTechLayer() == via.getBottomLayer().getUpperLayer():
            cuts = (cuts or []) + [placed_box]
    return pad, cuts or []


def access_answer(pad, block, lookup):
    by_mpin, by_class, _ = lookup
    inst = block.findInst(pad["iterm"].getInst().getName())
    iterm = inst.findITerm(pad["iterm"].getMTerm().getName()) if inst else None
    if iterm is None:
        return {}, None
    via = pad.get("via") or default_via()
    low_x, low_y = inst.getLocation()
    # an access point is stored relative to the instance's lower left corner
    master = inst.getMaster().getName()
    sets = {
        "preferred": iterm.getPrefAccessPoints(),
        "class": list(by_class[master, inst.getPinAccessIdx(), iterm.getMTerm().getName()].values()),
        "pin": [point for mpin in iterm.getMTerm().getMPins() for point in by_mpin[mpin.getId(), master]],
    }
    counts = {}
    found = None
    for source, points in sets.items():
        good = total = 0
        for point in points:
            if point.getLayer().getName() != "M1":
                continue
            x, y = point.getPoint()
            x, y = x + low_x, y + low_y
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in pad["pin"]):
                continue
            total += 1
            box, cuts = via_pad(via, x, y)
            if inside(box, pad["pin"]) and all(inside(cut, pad["pin"]) for cut in cuts):
                good += 1
                if found is None or (found[0] == source and found[3] and x in m1_tracks):
                    found = (source, x, y, x not in m1_tracks)
        counts[source] = (good, total)
    return counts, found


# geometric test
def geometric_answer(pad):
    via = pad.get("via") or default_via()
    if not m2_tracks or not pad["pin"]:
        return None
    pin = pad["pin"]
    low_y, high_y = min(box[1] for box in pin), max(box[3] for box in pin)
    centre = pad["at"] or ((pad["box"][0] + pad["box"][2]) // 2, (pad["box"][1] + pad["box"][3]) // 2)
    best = None
    for y in m2_tracks[bisect.bisect_left(m2_tracks, low_y):bisect.bisect_right(m2_tracks, high_y)]:
        for pin_box in pin:
            for x in range(pin_box[0], pin_box[2] + 1):
                box, cuts = via_pad(via, x, y)
                if not inside(box, pin) or not all(inside(cut, pin) for cut in cuts):
                    continue
                cost = (x not in m1_tracks, abs(x - centre[0]) + abs(y - centre[1]))
                if best is None or cost < best[0]:
                    best = (cost, x, y)
    return best and (best[1], best[2], best[1] in m1_tracks)


# report
def position(x, y, off_track):
    return f"{um(x)} {um(y)}" + (" off the M1 track" if off_track else "")


lines = []
rows = []
for pad in sorted(pads, key=lambda pad: (pad["iterm"] is None, pad["iterm"] and pin_name(pad["iterm"]), pad["box"])):
    where = pin_name(pad["iterm"]) if pad["iterm"] is not None else "no pin"
    row = {"pad": pad, "past": pad["iterm"] is None or not inside(pad["box"], pad["pin"]), "base": []}
    text = f"{where:40} {pad['net']:28} {pad['kind']:7} {box_um(pad['box'])}"
    if pad["iterm"] is None:
        text += "  not on a pin of the net"
    elif not row["past"]:
        text += "  inside"
    else:
        text += f"  past {nm(overhang(pad['box'], pad['pin']))} nm"
        counts, found = access_answer(pad, revision, revision_access)
        source = "revision"
        if not any(total for good, total in counts.values()):
            counts, found = access_answer(pad, base, base_access)
            source = "base"
        row["access"] = found
        text += "  access point " + (f"yes: {found[0]} {position(*found[1:])}" if found else "no")
        text += f" ({source} " + ", ".join(f"{name} {good}/{total}" for name, (good, total) in counts.items()) + ")"
        geometric = geometric_answer(pad)
        row["geometric"] = geometric
        text += "  geometric " + (f"yes: {position(*geometric[:2], not geometric[2])}" if geometric else "no")
        before = base_pads.get(where, [])
        row["base"] = before
        text += "  base " + ("; ".join(f"{box_um(box)} " + (f"past {nm(amount)} nm" if reaches else "inside")
                                      for box, reaches, amount in before) or "none")
    rows.append(row)
    lines.append(text)

removed_lines = []
for name, shape, iterm, reaches in sorted(removed, key=lambda entry: (entry[0], entry[1]["box"])):
    where = pin_name(iterm) if iterm is not None else "no pin"
    answer = f"past {nm(overhang(shape['box'], pin_boxes(iterm)))} nm" if iterm is not None and reaches else \
        "inside" if iterm is not None else "not on a pin of the net"
    removed_lines.append(f"{where:40} {name:28} {shape['kind']:7} {box_um(shape['box'])}  {answer}")

past = [row for row in rows if row["past"]]


def count(test):
    return sum(1 for row in past if test(row))


def pins(test):
    return len({pin_name(row["pad"]["iterm"]) for row in past if row["pad"]["iterm"] is not None and test(row)})


totals = [
    f"patch nets {len(patch_names)}, their M1 shapes that the base has at the same place {held}",
    f"pads {len(rows)}, inside {len(rows) - len(past)}, past {len(past)}",
    f"past with an inside access point {count(lambda row: row.get('access'))} "
    f"(preferred {count(lambda row: row.get('access') and row['access'][0] == 'preferred')}, "
    f"class {count(lambda row: row.get('access') and row['access'][0] == 'class')}, "
    f"pin {count(lambda row: row.get('access') and row['access'][0] == 'pin')}), "
    f"past without {count(lambda row: not row.get('access'))}",
    f"past with an inside on-track position {count(lambda row: row.get('geometric'))} "
    f"(on the M1 track too {count(lambda row: row.get('geometric') and row['geometric'][2])}), "
    f"past without {count(lambda row: not row.get('geometric'))}",
    f"pins past {pins(lambda row: True)}, without an inside access point {pins(lambda row: not row.get('access'))}, "
    f"without an inside on-track position {pins(lambda row: not row.get('geometric'))}",
    f"past at pins where the base had a pad past the pin {count(lambda row: any(pad[1] for pad in row['base']))}, "
    f"only inside {count(lambda row: row['base'] and not any(pad[1] for pad in row['base']))}, "
    f"no pad {count(lambda row: not row['base'])}",
    f"base M1 shapes of these nets that the revision lacks {len(removed)}, past a pin "
    f"{sum(1 for entry in removed if entry[3])}",
    f"access points stored: revision {revision_access[2]}, base {base_access[2]}",
    "access sets, each point tested with its pad inside the pin: preferred from dbITerm.getPrefAccessPoints, class from the preferred "
    "points of the master's instances with the same pin access index, pin from every dbAccessPoint of the "
    "master pin, each placed at the instance's lower left corner with the pad's own via",
    f"run time {time.time() - started:.0f} s",
]
header = f"{'pin':40} {'net':28} {'shape':7} box (um) and answer"
with open(report_path, "w") as channel:
    channel.write("\n".join(["new M1 shapes", header] + lines + ["", "base M1 shapes removed", header] + removed_lines
                            + [""] + totals) + "\n")
for text in totals:
    print(text, flush=True)
