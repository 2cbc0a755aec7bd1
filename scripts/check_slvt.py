#!/usr/bin/env python3
# usage: scripts/check_slvt.py [NETLIST [TOP]]   (default: the final netlist of the flow, top pca_top)
# Tap, filler and decap cells are physical only and are left out of the count.
import json
import os
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PREFIX = "spare_"
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.S)


def fail(message):
    print(f"check_slvt: FAIL {message}")
    sys.exit(1)


root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design = os.path.join(root, os.environ.get("PCA_DESIGN") or "design.json")
try:
    macros = set(json.load(open(design))["macros"])
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the macro list of {design}: {error}")

netlist = sys.argv[1] if len(sys.argv) > 1 else f"build/flow/results/asap7/pca/{os.environ.get('PCA_VARIANT') or 'base'}/6_final.v"
top = sys.argv[2] if len(sys.argv) > 2 else "pca_top"
try:
    text = open(netlist).read()
except OSError as error:
    fail(f"cannot read {netlist}: {error.strerror}")

# instances per module
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
modules = {}
spares = {}
for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
    name, body = match.group(1).lstrip("\\"), match.group(2)
    instances = Counter()
    spare = Counter()
    for statement in body.split(";")[1:]:
        found = STATEMENT.match(statement)
        if found and found.group(1) not in KEYWORDS:
            instances[found.group(1).lstrip("\\")] += 1
            if found.group(2).lstrip("\\").startswith(SPARE_PREFIX):
                spare[found.group(1).lstrip("\\")] += 1
    modules[name] = instances
    spares[name] = spare
if top not in modules:
    fail(f"no module {top} in {netlist}")

# flattened count of each cell below the top, spare cells apart
cells = Counter()
spare_cells = Counter()
unknown = set()
stack = [(top, 1)]
while stack:
    module, copies = stack.pop()
    for master, count in spares[module].items():
        spare_cells[master] += copies * count
    for master, count in modules[module].items():
        if master in modules:
            stack.append((master, copies * count))
        elif CELL.match(master):
            cells[master] += copies * count
        elif master not in macros:
            unknown.add(master)
if unknown:
    fail(f"instances of unknown masters {sorted(unknown)[:5]}")

physical = sum(count for master, count in cells.items() if PHYSICAL.match(master))


def flavours_of(counts):
    flavours = Counter()
    for master, count in counts.items():
        if not PHYSICAL.match(master):
            flavours[CELL.match(master).group(1)] += count
    return flavours


flavours = flavours_of(cells)
logic = flavours - flavours_of(spare_cells)
total = sum(flavours.values())
logic_total = sum(logic.values())
if logic_total == 0:
    fail(f"no standard cells in {netlist}")

# The spares are LVT, so the limit is judged on the logic without them.
share = 100.0 * flavours["SL"] / total
logic_share = 100.0 * logic["SL"] / logic_total
print(f"{netlist}: {total} standard cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}"
      f" ({physical} tap, filler and decap cells left out)")
print(f"{total - logic_total} spare cells; SLVT {share:.2f}% with them, {logic_share:.2f}% of the {logic_total} other cells")
if logic_share > LIMIT_PCT:
    fail(f"SLVT is {logic_share:.2f}% of standard cells without the spares, limit {LIMIT_PCT:.0f}%")
print(f"check_slvt: PASS SLVT is {logic_share:.2f}% of standard cells without the spares ({share:.2f}% with), limit {LIMIT_PCT:.0f}%")
