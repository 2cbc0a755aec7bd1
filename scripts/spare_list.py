#!/usr/bin/env python3
# usage: openroad -python -exit scripts/spare_list.py DATABASE SPARES.csv
# The free spares of each type go to SPARES_free.csv beside the list.
import csv
import os
import re
import sys

import odb
from flow_settings import flow_settings, spare_plan
from spare_distance import BUCKET, centre, largest_distances, physical

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["instance", "island", "type", "master", "x_um", "y_um", "orient", "tie_net", "clock_net", "use"]
FREE_COLUMNS = ["type", "master", "total", "used", "free", "largest_distance_um"]
DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


if len(sys.argv) != 3 or not sys.argv[2].endswith(".csv"):
    sys.exit("usage: spare_list.py DATABASE SPARES.csv")
free_path = sys.argv[2][:-len(".csv")] + "_free.csv"
settings = flow_settings(ROOT)
prefix = settings["PCA_SPARE_PREFIX"]
plan = spare_plan(settings)
cells = {cell: kind for cell, (kind, _) in plan.items()}

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
pattern = re.compile(rf"^{re.escape(prefix)}(\d{{3}})_(.+)$")

# A spare is used once a pin other than its clock leaves the island's tie net,
# or once its output is on any net. The tie cell's own output stays on the tie
# net while it is free.
rows, standard, free_places = [], [], {}
for inst in block.getInsts():
    match = pattern.match(inst.getName())
    if not match:
        if not physical(inst.getMaster()) and not inst.getName().startswith(prefix):
            standard.append((*centre(inst), inst.getName()))
        continue
    cell = match.group(2)
    tie_name = f"{prefix}{match.group(1)}_lo"
    tie_nets, clock_nets, used = set(), set(), []
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        net = iterm.getNet()
        if net is None or mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getSigType() == "CLOCK":
            clock_nets.add(net.getName())
        elif net.getName() == tie_name and (mterm.getIoType() == "INPUT" or cell == "tie"):
            tie_nets.add(net.getName())
        else:
            used.append(f"{mterm.getName()}:{net.getName()}")
    x, y = inst.getLocation()
    kind = cells.get(cell, "")
    rows.append([inst.getName(), match.group(1), kind, inst.getMaster().getName(),
                 f"{x / dbu:.3f}", f"{y / dbu:.3f}", DEF_ORIENTS[inst.getOrient()],
                 " ".join(sorted(tie_nets)), " ".join(sorted(clock_nets)),
                 " ".join(["used"] + sorted(used)) if used else "free"])
    if not used and plan.get(cell) == (kind, inst.getMaster().getName()):
        free_places.setdefault(kind, []).append(centre(inst))
if not rows:
    sys.exit(f"spare_list.py: no instance named {prefix}NNN_<cell> in {sys.argv[1]}")

rows.sort(key=lambda row: (row[1], row[0]))
with open(sys.argv[2], "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)

# free spares of each type and the farthest cell from them
kinds = {kind: master for kind, master in plan.values()}
worst = largest_distances(standard, {kind: free_places.get(kind, []) for kind in kinds}, BUCKET * dbu)
with open(free_path, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(FREE_COLUMNS)
    for kind, master in kinds.items():
        total = sum(1 for row in rows if row[2] == kind)
        used = sum(1 for row in rows if row[2] == kind and row[9] != "free")
        distance, farthest = worst[kind]
        writer.writerow([kind, master, total, used, total - used,
                         f"{distance / dbu:.2f}" if farthest is not None else "none"])

islands = len({row[1] for row in rows})
used = sum(1 for row in rows if row[9] != "free")
print(f"spare_list: {len(rows)} spare and tie cells in {islands} islands, {used} used, written to {sys.argv[2]}, "
      f"and the free spares of {len(kinds)} types to {free_path}")
