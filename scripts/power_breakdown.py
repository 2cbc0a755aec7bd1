#!/usr/bin/env python3
# usage: scripts/power_breakdown.py SIGNOFF_FOLDER [--work DIR] [--reuse] [--threads N] [--limits TOML]
import argparse
import json
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPLIT_TCL = ROOT / "scripts" / "power_split.tcl"
LIMITS = ROOT / "signoff" / "pca.limits.toml"
WORK = ROOT / "build" / "power" / "session"
TOLERANCE = 0.001
DONE = "POWER SPLIT DONE"
SESSION_FILES = ("cells.tsv", "pins.tsv", "ports.tsv", "clock_nets.tsv",
                 "power_full.tsv", "power_clock_only.tsv", "summary.txt")
FIGURES = ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw",
           "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "workload_ns", "workload_energy_nj")
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "CORE_FEEDTHRU"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PORT_BUFFER = re.compile(r"^(input|output|scan_in_buffer_|scan_out_buffer_|scan_en_input_buffer)\d*$")
HOLD_BUFFER = re.compile(r"^(hold|eco_hold_)\d+$")
NAMED_BUFFER = re.compile(r"^([a-z][a-z_]*?)_?\d+$")
CLOCK_FAMILIES = (
    ("clock input buffer (clk_input_buffer)", re.compile(r"^clk_input_buffer")),
    ("tree buffers (clkbuf_*)", re.compile(r"^clkbuf_")),
    ("delay buffers (delaybuf_*)", re.compile(r"(^|/)delaybuf_")),
    ("SRAM clock buffers (sram_clock_buffer_*)", re.compile(r"^sram_clock_buffer_")),
    ("leaf splits of the ECO stage (eco_clock_split_*)", re.compile(r"^eco_clock_split_")),
)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def plain(name):
    return name.replace("\\", "")


# Liberty's internal power tables hold a few negative entries, so a power
# column may be slightly negative. Capacitance and activity may not.
def number(text, where, signed=False):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: not a number: {text!r}")
    if not math.isfinite(value) or (value < 0 and not signed):
        fail(f"{where}: not a finite{'' if signed else ', non-negative'} number: {text!r}")
    return value


def read_table(path, columns, numeric=(), signed=False):
    if not path.is_file():
        fail(f"{path}: missing")
    text = path.read_text()
    if not text.endswith("\n"):
        fail(f"{path}: the last line has no newline (file cut short?)")
    lines = text[:-1].split("\n")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path}: no column {', '.join(missing)}")
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{line_number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        for column in numeric:
            row[column] = number(row[column], f"{path}:{line_number}: {column}", signed)
        rows.append(row)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_power(path, name_column):
    table = {}
    for line_number, row in enumerate(read_table(path, (name_column,) + POWER_COLUMNS, POWER_COLUMNS, signed=True), start=2):
        name = plain(row[name_column])
        if not name:
            fail(f"{path}:{line_number}: empty instance name")
        if name in table:
            fail(f"{path}:{line_number}: {name} listed twice")
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(parts - row["total_w"]) > 1e-6 * abs(row["total_w"]) + 1e-11:
            fail(f"{path}:{line_number}: total_w {row['total_w']:.6g} is not the sum of its parts {parts:.6g}")
        table[name] = row
    return table


def read_figures(path):
    if not path.is_file():
        fail(f"{path}: missing")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{path}: no figures ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_macro_mw(path):
    if not path.is_file():
        fail(f"{path}: missing")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        fail(f"{path}: no [power] macro_mw")
    return {master: float(value) for master, value in macro_mw.items()}


def close(value, reference, tolerance=TOLERANCE):
    return abs(value - reference) <= tolerance * abs(reference)


def run_session(signoff, work, threads, reuse):
    summary = work / "summary.txt"
    log = work / "session.log"
    if reuse and summary.is_file() and log.is_file() and DONE in log.read_text():
        if f"signoff {signoff}\n" in summary.read_text():
            return
    openroad = shutil.which("openroad")
    if not openroad:
        fail("openroad is not on the PATH")
    for name in ("power/power.tcl", "power/ports.sdc"):
        if not (signoff / name).is_file():
            fail(f"{signoff / name}: missing")
    work.mkdir(parents=True, exist_ok=True)
    for name in SESSION_FILES:
        (work / name).unlink(missing_ok=True)
    environment = dict(os.environ, PCA_POWER_SIGNOFF=str(signoff), PCA_POWER_OUT=str(work))
    with open(log, "w") as output:
        result = subprocess.run([openroad, "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(SPLIT_TCL)],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=work)
    if result.returncode != 0 or DONE not in log.read_text():
        fail(f"the OpenSTA session failed (exit {result.returncode}), see {log}")


def read_summary(path):
    if not path.is_file():
        fail(f"{path}: missing")
    summary = {"library_voltage": {}}
    for line_number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "library_voltage":
            summary["library_voltage"][fields[1]] = number(fields[2], f"{path}:{line_number}")
        elif len(fields) == 2 and fields[0] == "signoff":
            summary["signoff"] = fields[1]
        elif len(fields) == 2:
            summary[fields[0]] = number(fields[1], f"{path}:{line_number}")
        else:
            fail(f"{path}:{line_number}: cannot parse {line!r}")
    for key in ("flops", "zeroed_pins", "others_before_w", "others_after_w"):
        if key not in summary:
            fail(f"{path}: no {key}")
    if not summary["library_voltage"]:
        fail(f"{path}: no library voltage")
    return summary


def table(headings, rows, aligns=None):
    aligns = aligns or ["<"] + [">"] * (len(headings) - 1)
    cells = [headings] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    lines = []
    for index, row in enumerate(cells):
        lines.append("  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def masters_text(counter):
    return ", ".join(f"{master} {count}" for master, count in sorted(counter.items(), key=lambda item: (-item[1], item[0])))


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of a sign-off build by class.")
    parser.add_argument("signoff", type=Path, help="sign-off folder of the block (holds report.json and power/)")
    parser.add_argument("--work", type=Path, default=WORK, help="folder for the OpenSTA session's files")
    parser.add_argument("--reuse", action="store_true", help="use the session's files if they are complete")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limits", type=Path, default=LIMITS)
    arguments = parser.parse_args()
    signoff = arguments.signoff.resolve()
    work = arguments.work.resolve()

    # sign-off's figures and table
    figures = read_figures(signoff / "report.json")
    signoff_power = read_power(signoff / "power" / "instances.tsv", "instance")
    macro_mw = read_macro_mw(arguments.limits)
    workload_ns = figures["workload_ns"]

    def energy(milliwatts):
        return milliwatts * workload_ns / 1000.0

    macros = {name: row for name, row in signoff_power.items() if row["cell"] in macro_mw}
    macro_liberty_mw = sum(row["total_w"] for row in macros.values()) * 1e3
    macro_added_mw = sum(macro_mw[row["cell"]] for row in macros.values())
    standard_mw = figures["power_mw"] - figures["macro_power_mw"]
    table_standard_mw = sum(row["total_w"] for name, row in signoff_power.items() if name not in macros) * 1e3
    if not close(macro_liberty_mw + macro_added_mw, figures["macro_power_mw"]):
        fail(f"the SRAMs' Liberty power {macro_liberty_mw:.4f} mW and power.macro_mw {macro_added_mw:.4f} mW "
             f"do not give macro_power_mw {figures['macro_power_mw']:.4f} mW")
    if not close(table_standard_mw, standard_mw):
        fail(f"instances.tsv gives {table_standard_mw:.4f} mW of standard cells, and power_mw - macro_power_mw "
             f"is {standard_mw:.4f} mW")
    clock_group = set()
    clocks_log = signoff / "power" / "clocks.log"
    if not clocks_log.is_file():
        fail(f"{clocks_log}: missing")
    for line in clocks_log.read_text().splitlines():
        if line.startswith("GROUP clock "):
            clock_group.add(plain(line.split(" ", 2)[2].strip()))
    if not clock_group:
        fail(f"{clocks_log}: no GROUP clock lines")

    # own OpenSTA session on sign-off's inputs
    if not 1 <= arguments.threads <= 4:
        fail("use 1 to 4 threads")
    run_session(signoff, work, arguments.threads, arguments.reuse)
    summary = read_summary(work / "summary.txt")
    cells = {plain(row["instance"]): row for row in read_table(work / "cells.tsv", ("instance", "master", "master_type", "function"))}
    pins = read_table(work / "pins.tsv", ("instance", "master", "pin", "direction", "net", "net_type", "capacitance_pf", "density", "duty"))
    ports = read_table(work / "ports.tsv", ("port", "direction", "net", "net_type", "density", "duty"))
    clock_nets = {row["net"]: row for row in read_table(work / "clock_nets.tsv", ("net", "total_f", "pin_f", "wire_f"), ("total_f", "pin_f", "wire_f"))}
    session_power = read_power(work / "power_full.tsv", "instance")
    clock_only = read_power(work / "power_clock_only.tsv", "instance")

    if set(cells) != set(signoff_power) or set(session_power) != set(signoff_power):
        difference = sorted((set(cells) | set(session_power)) ^ set(signoff_power))
        fail(f"the session's instances differ from instances.tsv ({len(difference)}, e.g. {difference[:3]})")
    for name, row in signoff_power.items():
        if abs(session_power[name]["total_w"] - row["total_w"]) > 1e-9 * abs(row["total_w"]) + 1e-18:
            fail(f"{name}: the session gives {session_power[name]['total_w']:.6g} W, sign-off {row['total_w']:.6g} W")
    if not close(summary["others_after_w"], summary["others_before_w"], 1e-9):
        fail("holding the flops' data pins changed the power of other cells")
    voltages = set(summary["library_voltage"].values())
    if len(voltages) != 1:
        fail(f"the libraries have different voltages {sorted(voltages)}")
    voltage = voltages.pop()
    block_masters = {row["master"] for row in cells.values() if row["master_type"] == "BLOCK"}
    if block_masters - set(macro_mw):
        fail(f"macros without power.macro_mw: {', '.join(sorted(block_masters - set(macro_mw)))}")

    # connectivity
    instance_pins = defaultdict(dict)
    driver = {}
    loads = defaultdict(list)
    net_type = {}
    for line_number, row in enumerate(pins, start=2):
        name = plain(row["instance"])
        if name not in cells:
            fail(f"pins.tsv:{line_number}: unknown instance {name}")
        for column in ("capacitance_pf", "density", "duty"):
            row[column] = number(row[column], f"pins.tsv:{line_number}: {column}")
        instance_pins[name][row["pin"]] = row
        if row["net"] == "-":
            continue
        net_type[row["net"]] = row["net_type"]
        if row["direction"] == "OUTPUT":
            driver[row["net"]] = ("cell", name)
        else:
            loads[row["net"]].append((name, row["pin"]))
    for row in ports:
        net_type[row["net"]] = row["net_type"]
        if row["direction"] == "INPUT":
            driver[row["net"]] = ("port", row["port"])

    def outputs(name):
        return [row for row in instance_pins[name].values() if row["direction"] == "OUTPUT"]

    def inputs(name):
        return [row for row in instance_pins[name].values() if row["direction"] == "INPUT"]

    port_nets = {row["net"] for row in ports if row["direction"] == "OUTPUT"}

    def has_loads(name):
        return any(row["net"] != "-" and (loads[row["net"]] or row["net"] in port_nets) for row in outputs(name))

    flops = set(clock_only)
    if len(flops) != summary["flops"]:
        fail(f"power_clock_only.tsv has {len(flops)} flops, the session found {summary['flops']:.0f}")
    macro_names = set(macros)

    # classes
    def classify(name):
        cell = cells[name]
        master = cell["master"]
        function = cell["function"]
        leaf = name.split("/")[-1]
        buffering = function in ("buffer", "inverter")
        if cell["master_type"] in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master):
            return ("fill, decap and tap", "")
        if name.startswith("spare_"):
            if master.startswith("TIE"):
                return ("spare cells", "tie cells of the islands")
            return ("spare cells", "used" if has_loads(name) else "unused")
        if master.startswith("ICG"):
            return ("clock gates", "")
        clock_input = any(net_type.get(row["net"]) == "CLOCK" for row in inputs(name))
        clock_output = any(net_type.get(row["net"]) == "CLOCK" for row in outputs(name))
        if buffering and clock_input and not has_loads(name):
            return ("dummy loads", "")
        if buffering and clock_output:
            for family, pattern in CLOCK_FAMILIES:
                if pattern.search(name):
                    return ("clock buffers", family)
            return ("clock buffers", "other names")
        if name in flops:
            return ("flops", "")
        if master.startswith("TIE"):
            return ("tie cells", "")
        if buffering and HOLD_BUFFER.match(leaf):
            return ("hold buffers", "")
        if buffering and PORT_BUFFER.match(leaf):
            return ("port buffers", PORT_BUFFER.match(leaf).group(1))
        if buffering and NAMED_BUFFER.match(leaf):
            return ("repair buffers", NAMED_BUFFER.match(leaf).group(1))
        return ("logic", unit_of(name))

    classes = {name: classify(name) for name in cells if name not in macro_names}

    def power_mw(names, column="total_w"):
        return sum(signoff_power[name][column] for name in names) * 1e3

    members = defaultdict(list)
    for name, (group, detail) in classes.items():
        members[group].append(name)
        members[(group, detail)].append(name)

    # flops: clock pin apart from data
    def split(names):
        clock_pin = sum(clock_only[name]["internal_w"] for name in names) * 1e3
        leakage = power_mw(names, "leakage_w")
        total = power_mw(names)
        return clock_pin, total - clock_pin - leakage, leakage, total

    for name in flops:
        if clock_only[name]["switching_w"] != 0.0:
            fail(f"{name}: switching power {clock_only[name]['switching_w']:.3g} W with the data held")
        if abs(clock_only[name]["leakage_w"] - signoff_power[name]["leakage_w"]) > 1e-6 * signoff_power[name]["leakage_w"] + 1e-15:
            fail(f"{name}: leakage changed with the data held")
    plain_flops = members["flops"]
    spare_flops = [name for name in flops if classes[name][0] == "spare cells"]
    if len(plain_flops) + len(spare_flops) != len(flops):
        fail("a flop fell into a class other than flops or spare cells")

    lines = []
    say = lines.append

    say(f"sign-off folder: {signoff}")
    say(f"workload {workload_ns:.2f} ns, supply {voltage:.2f} V, energy nJ = mW x {workload_ns:.2f} ns / 1000")
    say("")
    say("SRAM figure")
    say(table(["figure", "mW", "nJ"], [
        ["power_mw", f"{figures['power_mw']:.4f}", f"{energy(figures['power_mw']):.1f}"],
        ["macro_power_mw", f"{figures['macro_power_mw']:.4f}", f"{energy(figures['macro_power_mw']):.1f}"],
        [f"  Liberty of the {len(macros)} SRAMs (instances.tsv)", f"{macro_liberty_mw:.4f}", f"{energy(macro_liberty_mw):.1f}"],
        [f"  power.macro_mw ({len(macros)} SRAMs)", f"{macro_added_mw:.4f}", f"{energy(macro_added_mw):.1f}"],
        ["standard cells, power_mw - macro_power_mw", f"{standard_mw:.4f}", f"{energy(standard_mw):.1f}"],
        ["  clock + sequential + combinational", f"{figures['clock_power_mw'] + figures['sequential_power_mw'] + figures['combinational_power_mw']:.4f}", ""],
        ["  instances.tsv without the SRAMs", f"{table_standard_mw:.4f}", ""],
        ["internal + switching + leakage", f"{figures['internal_power_mw'] + figures['switching_power_mw'] + figures['leakage_power_mw']:.4f}", ""],
        ["  the same + power.macro_mw", f"{figures['internal_power_mw'] + figures['switching_power_mw'] + figures['leakage_power_mw'] + macro_added_mw:.4f}", ""],
    ]))
    say("")
    sram_rows = []
    for name, row in sorted(macros.items()):
        sram_rows.append([name, row["cell"], f"{row['internal_w'] * 1e3:.4f}", f"{row['switching_w'] * 1e3:.4f}",
                          f"{row['leakage_w'] * 1e3:.4f}", f"{row['total_w'] * 1e3:.4f}", f"{macro_mw[row['cell']]:.1f}",
                          f"{row['total_w'] * 1e3 + macro_mw[row['cell']]:.4f}"])
    say(table(["SRAM", "master", "internal", "switching", "leakage", "Liberty mW", "macro_mw", "figure mW"], sram_rows))
    say("")

    # class table
    total_classes = sum(power_mw(members[group]) for group in {group for group, detail in classes.values()})
    rows = []

    def add(label, names, indent=0):
        value = power_mw(names)
        rows.append(["  " * indent + label, f"{len(names):,}", f"{value:.4f}", f"{energy(value):.1f}",
                     f"{100 * value / standard_mw:.2f}"])

    add("clock buffers", members["clock buffers"])
    for family, pattern in CLOCK_FAMILIES + (("other names", None),):
        if members[("clock buffers", family)]:
            add(family, members[("clock buffers", family)], 1)
    add("dummy loads (clkload*)", members["dummy loads"])
    add("clock gates (ICG*)", members["clock gates"])
    clock_pin, data, leakage, total = split(plain_flops)
    add("flops", plain_flops)
    rows.append(["  clock pin", "", f"{clock_pin:.4f}", f"{energy(clock_pin):.1f}", f"{100 * clock_pin / standard_mw:.2f}"])
    rows.append(["  data (D, SI, SE, QN and its net)", "", f"{data:.4f}", f"{energy(data):.1f}", f"{100 * data / standard_mw:.2f}"])
    rows.append(["  leakage", "", f"{leakage:.4f}", f"{energy(leakage):.1f}", f"{100 * leakage / standard_mw:.2f}"])
    add("hold buffers (hold*)", members["hold buffers"])
    add("port buffers", members["port buffers"])
    for prefix in sorted({detail for group, detail in classes.values() if group == "port buffers"}):
        add(f"{prefix}*", members[("port buffers", prefix)], 1)
    add("repair buffers", members["repair buffers"])
    for prefix in sorted({detail for group, detail in classes.values() if group == "repair buffers"}):
        add(f"{prefix}*", members[("repair buffers", prefix)], 1)
    add("spare cells (spare_*)", members["spare cells"])
    for state in ("unused", "used", "tie cells of the islands"):
        add(state, members[("spare cells", state)], 1)
    spare_clock, spare_data, spare_leakage, spare_total = split(spare_flops)
    rows.append([f"  of which clock pins of the {len(spare_flops)} spare flops", "", f"{spare_clock:.4f}", f"{energy(spare_clock):.1f}",
                 f"{100 * spare_clock / standard_mw:.2f}"])
    add("tie cells (TIE*, without the spares')", members["tie cells"])
    add("fill, decap and tap", members["fill, decap and tap"])
    add("logic", members["logic"])
    units = sorted({detail for group, detail in classes.values() if group == "logic"}, key=unit_order)
    for unit in units:
        add(unit, members[("logic", unit)], 1)
    counted = sum(len(members[group]) for group in {group for group, detail in classes.values()})
    rows.append(["standard cells, all classes", f"{counted:,}", f"{total_classes:.4f}", f"{energy(total_classes):.1f}",
                 f"{100 * total_classes / standard_mw:.2f}"])
    say("Standard cells by class")
    say(table(["class", "cells", "mW", "nJ", "% of std"], rows))
    if not close(total_classes, standard_mw):
        fail(f"the classes add up to {total_classes:.4f} mW, the standard cells to {standard_mw:.4f} mW")
    say(f"check: classes {total_classes:.4f} mW against power_mw - macro_power_mw {standard_mw:.4f} mW, "
        f"difference {100 * (total_classes - standard_mw) / standard_mw:+.4f}% (limit 0.1%)")
    ours = set(members["clock buffers"]) | set(members["dummy loads"]) | set(members["clock gates"])
    clock_named = {name for name in classes if name.startswith("clkload")
                   or any(pattern.search(name) for family, pattern in CLOCK_FAMILIES)}
    say(f"names against net types: {len(clock_named - ours)} cells with a clock buffer's or dummy load's name off the clock nets, "
        f"{len(members[('clock buffers', 'other names')])} clock buffers with other names")
    say(f"sign-off's clock group (power/clocks.log): {len(clock_group)} cells, {figures['clock_power_mw']:.4f} mW; "
        f"clock buffers, dummy loads and clock gates here: {len(ours)} cells, {power_mw(ours):.4f} mW, "
        f"{len(ours ^ clock_group)} cells in one set only")
    say("")

    # flops
    say("Flops, clock pin apart from data (clock pin: the flops computed again with every other pin at zero transitions)")
    flop_rows = []
    for label, names in (("flops", plain_flops), ("spare flops", spare_flops)):
        clock_pin, data, leakage, total = split(names)
        flop_rows.append([label, f"{len(names):,}", f"{clock_pin:.4f}", f"{data:.4f}", f"{leakage:.4f}", f"{total:.4f}",
                          f"{100 * clock_pin / total:.1f}"])
    say(table(["cells", "count", "clock pin mW", "data mW", "leakage mW", "total mW", "clock pin %"], flop_rows))
    by_master = Counter(cells[name]["master"] for name in flops)
    say(f"masters: {masters_text(by_master)}")
    say("")

    # leakage by threshold
    say("Leakage by threshold (standard cells without fill, decap and tap)")
    threshold_cells = Counter()
    threshold_leakage = Counter()
    for name, (group, detail) in classes.items():
        if group == "fill, decap and tap":
            continue
        match = THRESHOLD.search(cells[name]["master"])
        flavour = match.group(1) if match else "other"
        threshold_cells[flavour] += 1
        threshold_leakage[flavour] += signoff_power[name]["leakage_w"] * 1e3
    leakage_total = sum(threshold_leakage.values())
    cell_total = sum(threshold_cells.values())
    say(table(["threshold", "cells", "% of cells", "leakage mW", "% of leakage", "nW per cell"], [
        [f"_{flavour}", f"{threshold_cells[flavour]:,}", f"{100 * threshold_cells[flavour] / cell_total:.2f}",
         f"{threshold_leakage[flavour]:.4f}", f"{100 * threshold_leakage[flavour] / leakage_total:.1f}",
         f"{1e6 * threshold_leakage[flavour] / threshold_cells[flavour]:.3f}"]
        for flavour in ("R", "L", "SL", "other") if threshold_cells[flavour]
    ] + [["all", f"{cell_total:,}", "100.00", f"{leakage_total:.4f}", "100.0", f"{1e6 * leakage_total / cell_total:.3f}"]]))
    say("")

    # clock tree
    buffers = set(members["clock buffers"])
    gates = set(members["clock gates"])
    dummies = set(members["dummy loads"])
    tree_cells = buffers | gates

    def sinks_of(net):
        found = []
        for name, pin in loads[net]:
            if name in flops or name in macro_names or name in gates:
                found.append(name)
        return found

    def input_net(name):
        nets = [row["net"] for row in inputs(name) if net_type.get(row["net"]) == "CLOCK"]
        if len(nets) != 1:
            fail(f"{name}: {len(nets)} clock inputs")
        return nets[0]

    def output_net(name):
        nets = [row["net"] for row in outputs(name) if row["net"] != "-"]
        if len(nets) != 1:
            fail(f"{name}: {len(nets)} connected outputs")
        return nets[0]

    depth = {}

    def depth_of(name):
        if name not in depth:
            source = driver.get(input_net(name))
            if source is None:
                fail(f"{name}: its clock input net has no driver")
            depth[name] = 1 if source[0] == "port" else depth_of(source[1]) + 1
        return depth[name]

    role = {}
    for name in buffers:
        source = driver.get(input_net(name))
        if sinks_of(output_net(name)):
            role[name] = "leaf"
        elif source and (source[0] == "port" or source[1] in gates):
            role[name] = "root"
        else:
            role[name] = "branch"
    say("Clock tree by level (leaf: drives flop, SRAM or clock-gate clock pins; root: driven by a clock port or a clock gate)")
    level_rows = []
    for level in ("root", "branch", "leaf"):
        names = [name for name in buffers if role[name] == level]
        depths = Counter(depth_of(name) for name in names)
        level_rows.append([level, f"{len(names):,}", f"{power_mw(names):.4f}", f"{energy(power_mw(names)):.1f}",
                           masters_text(Counter(cells[name]["master"] for name in names)),
                           ", ".join(f"{key}: {value}" for key, value in sorted(depths.items()))])
    say(table(["level", "buffers", "mW", "nJ", "masters", "stages from the port, buffers and gates (stages: buffers)"],
              level_rows, ["<", ">", ">", ">", "<", "<"]))
    gate_depths = Counter(depth_of(name) for name in gates)
    say(f"clock gates: {len(gates)}, {power_mw(gates):.4f} mW, stages from the port (stages: gates) "
        f"{', '.join(f'{key}: {value}' for key, value in sorted(gate_depths.items()))}")
    delay = members[("clock buffers", "delay buffers (delaybuf_*)")]
    say(f"delay buffers among them: {len(delay)} ({', '.join(f'{level} {count}' for level, count in sorted(Counter(role[name] for name in delay).items()))}), "
        f"{power_mw(delay):.4f} mW")
    say("")

    fanouts = []
    sink_total = 0
    for name in buffers:
        if role[name] != "leaf":
            continue
        sinks = sinks_of(output_net(name))
        fanouts.append(len(sinks))
        sink_total += len(sinks)
    edges = [1, 5, 9, 13, 17, 21, 25, 29, 33]
    histogram = []
    for low, high in zip(edges, edges[1:] + [None]):
        count = sum(1 for value in fanouts if value >= low and (high is None or value < high))
        histogram.append([f"{low} to {high - 1}" if high else f"{low} or more", f"{count}"])
    say(f"Leaf fanout (flop, SRAM and clock-gate clock pins per leaf buffer): {len(fanouts)} leaves, {sink_total:,} pins, "
        f"min {min(fanouts)}, median {statistics.median(fanouts):g}, mean {statistics.mean(fanouts):.1f}, max {max(fanouts)}")
    say(table(["sinks", "leaves"], histogram))
    say("")

    # dummy loads
    dummy_cap = 0.0
    dummy_switching = 0.0
    dummy_on = Counter()
    for name in dummies:
        for row in inputs(name):
            dummy_cap += row["capacitance_pf"]
            dummy_switching += 0.5 * row["capacitance_pf"] * 1e-12 * voltage ** 2 * row["density"] * 1e3
            source = driver.get(row["net"])
            dummy_on[role.get(source[1], "clock gate" if source[1] in gates else "other") if source else "undriven"] += 1
    own = power_mw(dummies)
    say("Dummy loads")
    say(table(["item", "value"], [
        ["cells", f"{len(dummies)} ({masters_text(Counter(cells[name]['function'] for name in dummies))})"],
        ["named clkload*", f"{sum(1 for name in dummies if name.startswith('clkload'))}"],
        ["driven by", ", ".join(f"{key} {value}" for key, value in sorted(dummy_on.items()))],
        ["own power (instances.tsv)", f"{own:.4f} mW, {energy(own):.1f} nJ"],
        ["input capacitance (Liberty)", f"{dummy_cap * 1e3:.1f} fF"],
        ["its switching on the driving nets", f"{dummy_switching:.4f} mW, {energy(dummy_switching):.1f} nJ"],
        ["estimate, both", f"{own + dummy_switching:.4f} mW, {energy(own + dummy_switching):.1f} nJ, "
                           f"{100 * (own + dummy_switching) / standard_mw:.2f}% of the standard cells"],
    ], ["<", "<"]))
    say(f"masters: {masters_text(Counter(cells[name]['master'] for name in dummies))}")
    deviation = []
    for net, row in clock_nets.items():
        source = driver.get(net)
        if not source or source[0] != "cell" or row["total_f"] <= 0:
            continue
        driving = [pin for pin in outputs(source[1]) if pin["net"] == net][0]
        model = 0.5 * row["total_f"] * voltage ** 2 * driving["density"]
        actual = signoff_power[source[1]]["switching_w"]
        if actual > 0:
            deviation.append(abs(model - actual) / actual)
    say(f"switching = C V^2 density / 2 against sign-off's switching power of the {len(deviation)} clock nets' drivers: "
        f"largest deviation {100 * max(deviation):.3f}%")
    print("\n".join(lines))


def unit_of(name):
    if "/" not in name:
        return "top level"
    head = name.split("/")[0]
    match = re.match(r"^(g_derotator\[\d+\])\.", head)
    if match:
        return match.group(1)
    match = re.match(r"^(g_\w+)\[\d+\]\.(\w+)$", head)
    if match:
        return f"{match.group(1)}[*].{match.group(2)}"
    return head


def unit_order(unit):
    return (unit == "top level", unit.startswith("g_"), unit)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
