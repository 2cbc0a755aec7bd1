#!/usr/bin/env python3
# usage: openroad -no_splash -python -exit scripts/clock_leaves.py DATABASE [REPORT]
# A leaf is a buffer or inverter of the clk or hclk tree whose output drives a
# flip-flop or SRAM clock pin. Points are the centres of the clock pins and of
# the leaf's output pin. REPORT, if given, is a CSV with one row per leaf.
import collections
import math
import os
import statistics
import sys

import odb
from database_file import read_database

if len(sys.argv) not in (2, 3):
    sys.exit("usage: clock_leaves.py DATABASE [REPORT]")
database_path = sys.argv[1]


def fail(message):
    print(f"clock_leaves: FAIL {message}")
    sys.exit(1)


database = read_database(database_path, fail)
block = database.getChip().getBlock()
if block is None:
    fail(f"{database_path} holds no block")
micron = block.getDbUnitsPerMicron()


def centre(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        return None
    return x / micron, y / micron


def is_sink(iterm):
    inst = iterm.getInst()
    return (inst.getMaster().isSequential() and iterm.getMTerm().getSigType() == "CLOCK"
            and not inst.getMaster().getName().startswith("ICG"))


# walk each tree down from its port
leaves = []
for clock in ("clk", "hclk"):
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        fail(f"no {clock} port or net in {database_path}")
    stack = [port.getNet()]
    seen = set()
    found = 0
    while stack:
        net = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if is_sink(iterm):
                continue
            if not master.startswith(("BUF", "INV", "ICG")):
                fail(f"{inst.getName()} ({master}) on the {clock} tree is no buffer, clock gate or register")
            outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
            for output in outputs:
                stack.append(output.getNet())
                sinks = [load for load in output.getNet().getITerms() if load.isInputSignal() and is_sink(load)]
                if sinks and not master.startswith("ICG"):
                    leaves.append((clock, inst, output, sinks))
                    found += 1
    if found == 0:
        fail(f"the {clock} tree has no leaf")

# spread of each leaf
rows = []
for clock, inst, output, sinks in leaves:
    points = [centre(sink) for sink in sinks if sink.getInst().isPlaced()]
    points = [point for point in points if point is not None]
    if not points:
        fail(f"leaf {inst.getName()} has no placed sink")
    if len(points) < len(sinks):
        print(f"clock_leaves: {len(sinks) - len(points)} sinks of {inst.getName()} are not placed")
    diameter = max(math.dist(first, second) for first in points for second in points)
    corners = points + [point for point in [centre(output)] if point is not None]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
    rows.append((clock, inst.getName(), inst.getMaster().getName(), len(sinks), diameter, half_perimeter))


def percentile(values, fraction):
    # nearest rank
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def summary(label, group):
    diameters = [row[4] for row in group]
    perimeters = [row[5] for row in group]
    print(f"clock_leaves: {label} leaves {len(group)} sinks_max {max(row[3] for row in group)} "
          f"diameter_um median {statistics.median(diameters):.1f} p95 {percentile(diameters, 0.95):.1f} "
          f"max {max(diameters):.1f} half_perimeter_um median {statistics.median(perimeters):.1f} "
          f"max {max(perimeters):.1f}")


by_master = collections.defaultdict(list)
for row in rows:
    by_master[row[2]].append(row)
for master in sorted(by_master):
    summary(master, by_master[master])
for clock in ("clk", "hclk"):
    summary(f"{clock}_tree", [row for row in rows if row[0] == clock])
summary("all", rows)

if len(sys.argv) == 3:
    partial = sys.argv[2] + ".partial"
    with open(partial, "w") as report:
        report.write("clock,leaf,master,sinks,diameter_um,half_perimeter_um\n")
        for row in sorted(rows, key=lambda row: -row[4]):
            report.write(f"{row[0]},{row[1]},{row[2]},{row[3]},{row[4]:.2f},{row[5]:.2f}\n")
    os.replace(partial, sys.argv[2])
