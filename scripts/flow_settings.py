import os
import re


# exported make variables of a settings file, continuation lines joined
def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# flow/config.mk and, for the variant that PCA_VARIANT names, its own settings
def settings_files(root):
    variant = os.environ.get("PCA_VARIANT", "")
    return [f"{root}/flow/config.mk"] + ([f"{root}/flow/{variant}.mk"] if variant else [])


def flow_settings(root):
    settings = {}
    for path in settings_files(root):
        settings.update(read_settings(path))
    return settings


# results folder of the variant that PCA_VARIANT names
def results_folder(kind="results"):
    return f"build/flow/{kind}/asap7/pca/{os.environ.get('PCA_VARIANT') or 'base'}"


# cells of one spare island by name (inv0, inv1, ... tie), with type and master
def spare_plan(settings):
    cells = {}
    for entry in settings["PCA_SPARE_ISLAND"].split():
        kind, master, count = entry.split(":")
        for index in range(int(count)):
            cells[f"{kind}{index}"] = (kind, master)
    cells["tie"] = ("tie", settings["PCA_SPARE_TIE"])
    return cells


# islands maps an island's number to its cells' masters by cell name
def island_gaps(islands, plan, prefix):
    gaps = []
    last = max(islands, default=-1)
    for number in range(last + 1):
        island = f"{prefix}{number:03d}"
        if number not in islands:
            gaps.append(f"{island}: island missing (islands run from {prefix}000 to {prefix}{last:03d})")
            continue
        for cell, (_, master) in plan.items():
            found = islands[number].get(cell)
            if found is None:
                gaps.append(f"{island}_{cell}: missing")
            elif found != master:
                gaps.append(f"{island}_{cell}: {found}, planned {master}")
    return gaps
