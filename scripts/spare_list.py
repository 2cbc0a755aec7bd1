#!/usr/bin/env python3
# usage: openroad -python -exit scripts/spare_list.py DATABASE SPARES.csv
import csv
import os
import re
import sys

import odb
from flow_settings import read_settings, spare_plan

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["instance", "island", "type", "master", "x_um", "y_um", "orient", "tie_net", "clock_net"]
DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


if len(sys.argv) != 3:
    sys.exit("usage: spare_list.py DATABASE SPARES.csv")
settings = read_settings(f"{ROOT}/flow/config.mk")
prefix = settings["PCA_SPARE_PREFIX"]
cells = {cell: kind for cell, (kind, _) in spare_plan(settings).items()}

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
pattern = re.compile(rf"^{re.escape(prefix)}(\d{{3}})_(.+)$")

# Every input but the flop's clock pin goes on the tie net, so the nets are
# listed as found and the hand-off check compares them with the plan.
rows = []
for inst in block.getInsts():
    match = pattern.match(inst.getName())
    if not match:
        continue
    tie_nets, clock_nets = set(), set()
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        net = iterm.getNet()
        if net is None or mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getSigType() == "CLOCK":
            clock_nets.add(net.getName())
        elif mterm.getIoType() == "INPUT" or match.group(2) == "tie":
            tie_nets.add(net.getName())
    x, y = inst.getLocation()
    rows.append([inst.getName(), match.group(1), cells.get(match.group(2), ""), inst.getMaster().getName(),
                 f"{x / dbu:.3f}", f"{y / dbu:.3f}", DEF_ORIENTS[inst.getOrient()],
                 " ".join(sorted(tie_nets)), " ".join(sorted(clock_nets))])
if not rows:
    sys.exit(f"spare_list.py: no instance named {prefix}NNN_<cell> in {sys.argv[1]}")

rows.sort(key=lambda row: (row[1], row[0]))
with open(sys.argv[2], "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)
islands = len({row[1] for row in rows})
print(f"spare_list: {len(rows)} spare and tie cells in {islands} islands written to {sys.argv[2]}")
