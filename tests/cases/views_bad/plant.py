#!/usr/bin/env python3
# usage: tests/cases/views_bad/plant.py KIND SOURCE TARGET
# Copies the SS func views (FF func for the two-instance top) and pca_instance.sdc from SOURCE to TARGET with one
# fault of the given kind.
import re
import shutil
import sys

kind, source, target = sys.argv[1:4]
late, early = "pca_slow_func_late.lib", "pca_slow_func_early.lib"
if kind == "fast_early_outputs_late":
    late, early = "pca_fast_func_late.lib", "pca_fast_func_early.lib"
for name in (late, early, "pca_instance.sdc"):
    shutil.copy(f"{source}/{name}", f"{target}/{name}")


def edit(name, pin, timing_type, change):
    """Applies change to the text of the first timing group of timing_type on pin."""
    path = f"{target}/{name}"
    text = open(path).read()
    start = text.index(f'pin ("{pin}")')
    found = re.compile(r"timing \(\) \{\n((?:(?!\n\s*timing \(\)).)*?)timing_type : " + timing_type + r";.*?\n      \}\n",
                       re.S).search(text, start)
    if not found:
        sys.exit(f"plant: no {timing_type} group on {pin} in {path}")
    text = text[:found.start()] + change(found.group(0)) + text[found.end():]
    open(path, "w").write(text)


def shift(picoseconds, table):
    def change(group):
        return re.sub(rf'({table} \((?:scalar|load|slew)\) \{{\n\s*values \(")([^"]+)"',
                      lambda match: match.group(1) + ", ".join(f"{float(value) + picoseconds:.4f}"
                                                               for value in match.group(2).split(",")) + '"', group)
    return change


if kind == "late_output_early":
    edit(late, "m_axis_tlast", "rising_edge", shift(-20, "cell_(?:rise|fall)"))
elif kind == "early_output_late":
    edit(early, "m_axis_tlast", "rising_edge", shift(20, "cell_(?:rise|fall)"))
elif kind == "setup_loose":
    edit(late, "s_axis_tlast", "setup_rising", shift(-20, "(?:rise|fall)_constraint"))
elif kind == "hold_loose":
    edit(early, "s_axis_tlast", "hold_rising", shift(-20, "(?:rise|fall)_constraint"))
elif kind == "reset_loose":
    path = f"{target}/pca_instance.sdc"
    text = open(path).read()
    text, count = re.subn(r"set_max_delay ([0-9.]+) (-ignore_clock_latency -to \[get_pins \$pca_instance/rst_n\])",
                          lambda match: f"set_max_delay {float(match.group(1)) + 20:.1f} {match.group(2)}", text)
    if count != 1:
        sys.exit(f"plant: no bound on rst_n in {path}")
    open(path, "w").write(text)
elif kind == "fast_early_outputs_late":
    path = f"{target}/{early}"
    text = open(path).read()
    text, count = re.subn(r'(cell_(?:rise|fall) \(load\) \{\n\s*values \(")([^"]+)"',
                          lambda match: match.group(1) + ", ".join(f"{float(value) + 30:.4f}"
                                                                   for value in match.group(2).split(",")) + '"', text)
    if count == 0:
        sys.exit(f"plant: no clock-to-output table in {path}")
    open(path, "w").write(text)
elif kind == "missing_arc":
    for name in (late, early):
        edit(name, "irq", "rising_edge", lambda group: "")
else:
    sys.exit(f"plant: unknown kind {kind}")
