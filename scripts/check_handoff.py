#!/usr/bin/env python3
# usage: scripts/check_handoff.py LEF NETLIST LIBERTY...
# The abstract's signal pins must be the netlist's ports, with their directions,
# and every Liberty view must have each port with its direction.
import re
import sys

TOP = "pca_top"


def lef_pins(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if not macro or macro.group(1) != TOP:
        sys.exit(f"check_handoff: FAIL no MACRO {TOP} in {path}")
    signals, supplies = {}, set()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(2), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", body).group(1).lower()
        use = re.search(r"USE (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            signals[name] = direction
    return signals, supplies


def netlist_ports(path):
    text = open(path).read()
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"check_handoff: FAIL no module {TOP} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def liberty_pins(path):
    text = open(path).read()
    cell = re.search(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    if not cell or cell.group(1) != TOP:
        sys.exit(f"check_handoff: FAIL no cell {TOP} in {path}")
    pins = {}
    for name, direction in re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[name] = direction
    return pins


def compare(label, expected, found):
    faults = []
    for name in sorted(set(expected) - set(found)):
        faults.append(f"{label}: port {name} is missing")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{label}: {name} is not a port of the netlist")
    for name in sorted(set(expected) & set(found)):
        if expected[name] != found[name]:
            faults.append(f"{label}: {name} is {found[name]}, the netlist has {expected[name]}")
    return faults


lef, netlist, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
if not libraries:
    sys.exit("usage: scripts/check_handoff.py LEF NETLIST LIBERTY...")

ports = netlist_ports(netlist)
signals, supplies = lef_pins(lef)
faults = compare(lef, ports, signals)
if not supplies:
    faults.append(f"{lef}: no supply pins")

# write_timing_model lists the supply pins as inputs
for library in libraries:
    pins = liberty_pins(library)
    for name in supplies:
        pins.pop(name, None)
    faults += compare(library, ports, pins)

for fault in faults[:40]:
    print(f"check_handoff: {fault}")
if faults:
    print(f"check_handoff: FAIL {len(faults)} mismatches")
    sys.exit(1)
print(f"check_handoff: PASS {len(ports)} port bits agree in the netlist, the abstract "
      f"(with supplies {' '.join(sorted(supplies))}) and {len(libraries)} Liberty views")
