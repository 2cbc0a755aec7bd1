#!/usr/bin/env python3
# usage: openroad -python -exit scripts/hold_classes.py DATABASE [REPORT]
# Counts the hold buffers (names hold*, eco_hold_*) by the endpoint that each
# chain of them ends on. A chain is followed through buffers only.
import collections
import re
import sys

import odb

HOLD_NAME = re.compile(r"(^|/)(hold\d+|eco_hold_\d+)$")
ESTIMATE_SRAM = re.compile(r"^u_estimate_buffer/g_macro\[\d\]\.u_sram/(g_slice\[\d+\]\.)?u_macro$")

if len(sys.argv) not in (2, 3):
    sys.exit("usage: hold_classes.py DATABASE [REPORT]")
database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"hold_classes: cannot read {sys.argv[1]}")
block = database.getChip().getBlock()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def endpoint_class(iterm):
    inst = iterm.getInst()
    pin = iterm.getMTerm().getName()
    if inst.getMaster().isBlock():
        sram = "estimate SRAM" if ESTIMATE_SRAM.match(inst.getName().replace("\\", "")) else "other SRAM"
        kind = "write data" if pin.startswith("wd_in") else "address and enables"
        return f"{sram} {kind}"
    if pin == "SI":
        return "scan input"
    if inst.getName().startswith("scan_out_buffer"):
        return "scan port"
    return "functional"


buffers = [inst for inst in block.getInsts() if HOLD_NAME.search(inst.getName())]
heads = []
names = {inst.getName() for inst in buffers}
for inst in buffers:
    # the head of a chain is driven by something other than a hold buffer
    driver = None
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            for other in iterm.getNet().getITerms():
                if other.isOutputSignal():
                    driver = other.getInst()
    if driver is None or driver.getName() not in names:
        heads.append(inst)

by_class = collections.Counter()
chains = collections.Counter()
# a chain can run through a plain buffer into the head of another, and each
# hold buffer counts once, with the first chain that reaches it
counted = set()
for head in heads:
    seen = set()
    net = output_net(head)
    members = 0 if head.getName() in counted else 1
    counted.add(head.getName())
    stack = [net] if net is not None else []
    ends = []
    while stack:
        current = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for port in current.getBTerms():
            ends.append("output port")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in names:
                if inst.getName() not in counted:
                    counted.add(inst.getName())
                    members += 1
                out = output_net(inst)
                if out is not None:
                    stack.append(out)
            elif inst.getMaster().getName().startswith("BUF"):
                out = output_net(inst)
                if out is not None:
                    stack.append(out)
            else:
                ends.append(endpoint_class(iterm))
    if not ends:
        sys.exit(f"hold_classes: the chain from {head.getName()} ends on no endpoint")
    # a chain that feeds several classes is counted under the first in this order
    for kind in ("estimate SRAM write data", "estimate SRAM address and enables", "other SRAM write data",
                 "other SRAM address and enables", "scan input", "scan port", "output port", "functional"):
        if kind in ends:
            by_class[kind] += members
            chains[kind] += 1
            break

total = sum(by_class.values())
if total != len(buffers):
    sys.exit(f"hold_classes: {total} buffers reached from chain heads, {len(buffers)} hold buffers in the database")
lines = [f"hold_buffers {len(buffers)} chains {len(heads)}"]
for kind, count in sorted(by_class.items(), key=lambda item: -item[1]):
    lines.append(f"class {kind.replace(' ', '_')} buffers {count} chains {chains[kind]}")
text = "\n".join(lines) + "\n"
print(text, end="")
if len(sys.argv) == 3:
    with open(sys.argv[2], "w") as report:
        report.write(text)
