#!/usr/bin/env python3
# usage: scripts/liberty_pg_pins.py RAW_LIBERTY LIBERTY
# write_timing_model lists VDD and VSS as plain input pins. This rewrites them
# as pg_pin groups on the library's voltage map and relates every signal pin to them.
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def fail(message):
    sys.exit(f"liberty_pg_pins: FAIL {message}")


if len(sys.argv) != 3:
    sys.exit("usage: scripts/liberty_pg_pins.py RAW_LIBERTY LIBERTY")
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

voltage = re.search(r"^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;\n", text, re.M)
if not voltage:
    fail(f"no nom_voltage in {source}")
indent = voltage.group(1)
voltage_map = f"{indent}voltage_map (VDD, {voltage.group(2)});\n{indent}voltage_map (VSS, 0);\n"
text = text[:voltage.end()] + voltage_map + text[voltage.end():]

for name, kind in SUPPLIES.items():
    pattern = re.compile(r'^(\s*)pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}\n' % name, re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{source} has {len(found)} plain pins {name} without arcs, expected 1")
    text = pattern.sub(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n'
                       f'{match.group(1)}  voltage_name : {name};\n'
                       f'{match.group(1)}  pg_type : {kind};\n'
                       f'{match.group(1)}}}\n', text)

related = 0


def relate(match):
    global related
    related += 1
    return (f"{match.group(0)}{match.group(2)}  related_power_pin : VDD;\n"
            f"{match.group(2)}  related_ground_pin : VSS;\n")


text = re.sub(r'^((\s*)pin\("[^"]+"\) \{\n)', relate, text, flags=re.M)
if related == 0:
    fail(f"no signal pins in {source}")

comment = re.search(r'^(\s*comment\s*:\s*)"";', text, re.M)
if not comment:
    fail(f"no empty comment attribute in {source}")
note = "written by write_timing_model, pg_pin groups by scripts/liberty_pg_pins.py"
text = text[:comment.start()] + f'{comment.group(1)}"{note}";' + text[comment.end():]

with open(target, "w") as output:
    output.write(f"/* {note} */\n")
    output.write(text)
print(f"liberty_pg_pins: {target}: pg_pin VDD and VSS, {related} signal pins related to them")
