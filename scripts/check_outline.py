#!/usr/bin/env python3
# usage: openroad -python -no_splash -threads 1 -exit scripts/check_outline.py DATABASE [SETTINGS [SYNTH_REPORT]]
# DATABASE is an .odb or a .def. SETTINGS defaults to flow/config.mk with the settings of the variant that
# PCA_VARIANT names, and SYNTH_REPORT to that build's synth_stat.txt.
import json
import os
import re
import sys

import odb
from flow_settings import flow_settings, read_settings, results_folder

ASPECT = 1.5
UTILIZATION_TOLERANCE = 0.5  # percentage points


def fail(message):
    print(f"check_outline: FAIL {message}")
    sys.exit(1)


def design_macros():
    design = os.path.join(root, os.environ.get("PCA_DESIGN") or "design.json")
    try:
        return json.load(open(design))["macros"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the macro list of {design}: {error}")


if len(sys.argv) < 2:
    fail("no database given")
database_path = sys.argv[1]
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
settings_path = sys.argv[2] if len(sys.argv) > 2 else "flow/config.mk" + (
    f" and flow/{os.environ['PCA_VARIANT']}.mk" if os.environ.get("PCA_VARIANT") else "")
report_path = sys.argv[3] if len(sys.argv) > 3 else results_folder("reports") + "/synth_stat.txt"
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
for path in [database_path, report_path] + ([settings_path] if len(sys.argv) > 2 else []):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")

# layout
database = odb.dbDatabase.create()
if database_path.endswith(".def"):
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
        + [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")] \
        + [f"{platform}/lef/{macro}.lef" for macro in design_macros()]
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"cannot read {lef}")
    odb.read_lef(database, lefs[0])
    for lef in lefs[1:]:
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), database_path)
else:
    odb.read_db(database, database_path)
    chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"cannot read a block from {database_path}")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
rows = list(block.getRows())
if not rows:
    fail(f"{database_path} has no rows, so its core is unknown")
site_width = rows[0].getSite().getWidth() / dbu
row_height = rows[0].getSite().getHeight() / dbu

die = block.getDieArea()
core = block.getCoreArea()
outlines = {
    "die": (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu),
    "core": (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu),
}
failures = []
for name, (x0, y0, x1, y1) in outlines.items():
    width, height = x1 - x0, y1 - y0
    print(f"{name}: {width:.3f} x {height:.3f} um, {width * height:.1f} um2, ratio {width / height:.4f}")
    if abs(width - ASPECT * height) > site_width and abs(height - width / ASPECT) > row_height:
        failures.append(f"{name} {width:.3f} x {height:.3f} um is not 3:2 within one site ({site_width} um) "
                        f"or one row ({row_height} um)")

# the outline frozen in the flow settings
settings = read_settings(settings_path) if len(sys.argv) > 2 else flow_settings(root)
if "PCA_TARGET_UTILIZATION" not in settings:
    fail(f"{settings_path} sets no PCA_TARGET_UTILIZATION")
TARGET_UTILIZATION = float(settings["PCA_TARGET_UTILIZATION"])
for name, key in (("die", "DIE_AREA"), ("core", "CORE_AREA")):
    if key not in settings:
        failures.append(f"{settings_path} sets no {key}")
        continue
    planned = [float(value) for value in settings[key].split()]
    if any(abs(a - b) > 1.0 / dbu for a, b in zip(planned, outlines[name])):
        failures.append(f"{name} {outlines[name]} differs from {key} = {settings[key]} in {settings_path}")

# starting utilization
# The report's chip area includes the SRAMs at their Liberty area, which is
# taken off here, and the SRAMs are then counted at their LEF area.
report = open(report_path).read()
match = re.search(r"Chip area for top module '\\?pca_top': ([0-9.]+)", report)
if not match:
    fail(f"no chip area for pca_top in {report_path}")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    fail(f"no SRAMs placed in {database_path}")
macro_area = 0.0
liberty_area = 0.0
for inst in macros:
    master = inst.getMaster()
    macro_area += master.getWidth() * master.getHeight() / dbu / dbu
    liberty = f"{platform}/lib/NLDM/{master.getName()}.lib"
    area = re.search(r"^\s*area\s*:\s*([0-9.]+)", open(liberty).read(), re.M) if os.path.isfile(liberty) else None
    if not area:
        fail(f"no area of {master.getName()} in {liberty}")
    liberty_area += float(area.group(1))
cell_area = float(match.group(1)) - liberty_area
core_area = (outlines["core"][2] - outlines["core"][0]) * (outlines["core"][3] - outlines["core"][1])
utilization = 100.0 * (cell_area + macro_area) / core_area
print(f"synthesized cells {cell_area:.1f} um2 ({report_path}), {len(macros)} SRAMs {macro_area:.1f} um2, "
      f"utilization {utilization:.2f}%")
if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
    failures.append(f"starting utilization {utilization:.2f}%, target {TARGET_UTILIZATION}% "
                    f"+- {UTILIZATION_TOLERANCE} points")

if failures:
    for failure in failures[1:]:
        print(f"miss: {failure}")
    fail(failures[0] + (f" ({len(failures) - 1} more above)" if len(failures) > 1 else ""))
print(f"check_outline: PASS 3:2 outline at {utilization:.2f}% starting utilization")
