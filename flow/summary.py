#!/usr/bin/env python3
import re
import sys
from pathlib import Path

stage, build = sys.argv[1], Path(sys.argv[2])
variant = sys.argv[3] if len(sys.argv) > 3 else "base"
reports = build / "reports/asap7/pca" / variant
logs = build / "logs/asap7/pca" / variant
results = build / "results/asap7/pca" / variant
summary = build / ("summary.txt" if variant == "base" else f"summary_{variant}.txt")
lines = summary.read_text().splitlines() if summary.exists() else []
lines = [line for line in lines if not line.startswith(stage + " ")]


# each stage's logs, ORFS's steps and the project's own
stage_logs = {
    "synth": ["1_*"],
    "floorplan": ["2_*"],
    "place": ["3_[1-5]_*", "3_report"],
    "scan": ["3_6_*"],
    "cts": ["4_*"],
    "grt": ["5_1_*", "5_report"],
    "route": ["5_2_route"],
    "eco": ["5_2_eco*", "5_3_*"],
    "final": ["6_*"],
}


# ORFS's run target writes no elapsed time, so flow/flow.mk adds the line to
# the logs of the project's own steps. A log without one is named in the
# summary rather than counted as zero.
def minutes(patterns):
    total = 0.0
    unread = []
    for pattern in patterns:
        paths = sorted(logs.glob(f"{pattern}.log"))
        if not paths:
            unread.append(f"{pattern}.log")
        for path in paths:
            found = re.findall(r"^Elapsed time: (?:(\d+):)?(\d+):([0-9.]+)", path.read_text(), re.M)
            if not found:
                unread.append(path.name)
            for hours, mins, secs in found:
                total += int(hours or 0) * 60 + int(mins) + float(secs) / 60
    note = f" (no elapsed time in {', '.join(unread)})" if unread else ""
    return f"{stage} runtime_min {total:.1f}{note}"


def figures(name):
    return [f"{stage} {line}" for line in (reports / f"{name}_figures.txt").read_text().splitlines()]


def insertion(name):
    found = []
    text = (logs / f"{name}_insertion.log").read_text()
    for clock, corner, largest, smallest in re.findall(
            r"^(\w+) (slow|fast): \d+ clock pins, insertion max ([0-9.]+) ps, min ([0-9.]+) ps", text, re.M):
        found.append(f"{stage} insertion_ps_{clock}_{corner} max {largest} min {smallest}")
    for verdict in re.findall(r"^check_insertion: (PASS|FAIL) (\w+)", text, re.M):
        found.append(f"{stage} check_insertion_{verdict[1]} {verdict[0]}")
    if not found:
        found.append(f"{stage} check_insertion FAIL (no result in {name}_insertion.log)")
    return found


if stage == "synth":
    stat = (reports / "synth_stat.txt").read_text()
    top = re.search(r"^\s+(\d+)\s+(\S+)\s+pca_top\s*$", stat, re.M)
    area = re.search(r"Chip area for top module '\\pca_top': ([0-9.]+)", stat)
    lines.append(f"synth cells {top.group(1)} (SRAMs included)")
    lines.append(f"synth area_um2 {float(area.group(1)):.1f} (Liberty areas, SRAMs included)")
elif stage == "floorplan":
    pass
elif stage == "place":
    for line in (reports / "3_place_figures.txt").read_text().splitlines():
        lines.append(f"place {line}")
    gp_log = (logs / "3_3_place_gp.log").read_text()
    finished = gp_log.index("GPL-1001")
    rows = re.findall(r"^\s*\d+\s*\|\s*([0-9.]+)\s*\|", gp_log[:finished], re.M)
    lines.append(f"place overflow {rows[-1]} (global placement, last iteration)")
    spares = re.search(r"FLW-0951\] (.*)$", gp_log, re.M)
    lines.append(f"place spares {spares.group(1) if spares else 'unread'}")
elif stage == "scan":
    chains = {}
    for line in (results / "scan_chains.txt").read_text().splitlines():
        if not line.startswith("#"):
            chain, position, instance, clock = line.split()
            chains.setdefault((int(chain), clock), 0)
            chains[(int(chain), clock)] += 1
    lengths = " ".join(f"{chain}:{clock}:{count}" for (chain, clock), count in sorted(chains.items()))
    lines.append(f"scan chains {len(chains)} flops {sum(chains.values())} ({lengths})")
elif stage == "cts":
    lines += figures("4_cts")
    lines += insertion("4")
elif stage == "grt":
    lines += figures("5_1_grt")
    text = (logs / "5_1_grt.log").read_text()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
    overflow = totals[-1][2] if totals else "unread"
    lines.append(f"grt overflow {overflow} (global route, after repair)")
else:
    if stage == "route":
        text = (logs / "5_2_route.log").read_text()
        counts = re.findall(r"Number of violations = (\d+)", text)
        lines.append(f"route drc_markers {counts[-1] if counts else 'unread'} (detailed route, last iteration)")
    elif stage == "eco":
        text = (reports / "5_2_eco.txt").read_text()
        for label, corner, setup, hold in re.findall(
                r"^(before|after|func) (\w+) setup_wns_ps (\S+) hold_wns_ps (\S+)", text, re.M):
            lines.append(f"eco {label} {corner} setup_wns_ps {setup} hold_wns_ps {hold}")
        endpoints = len(re.findall(r"^hold \S+ \w+ \S+$", text, re.M))
        classes = re.search(r"^hold_classes (.*)$", text, re.M)
        lines.append(f"eco hold_endpoints {endpoints} ({classes.group(1) if classes else 'no classes'})")
        changed = re.search(r"^changed_cells (.*)$", text, re.M)
        lines.append(f"eco {changed.group(1) if changed else 'changed_cells unread'}")
        for key in ("slvt_before", "slvt_after", "route pass", "untouched_endpoints", "clock_pins",
                    "clock_pins_under_changes"):
            lines += [f"eco {line}" for line in re.findall(rf"^{key} .*$", text, re.M)]
        for key in ("hold_miss", "slew_miss"):
            lines.append(f"eco {key}es {len(re.findall(rf'^{key} ', text, re.M))}")
        counts = re.findall(r"Number of violations = (\d+)", (logs / "5_2_eco.log").read_text())
        lines.append(f"eco drc_markers {counts[-1] if counts else 'none routed'} (detailed route, last iteration)")
    else:
        lines += figures("6_final")
        lines += insertion("6")
lines.append(minutes(stage_logs.get(stage, stage_logs["final"])))

summary.write_text("\n".join(lines) + "\n")
print(summary.read_text(), end="")
