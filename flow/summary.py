#!/usr/bin/env python3
import re
import sys
from pathlib import Path

stage, build = sys.argv[1], Path(sys.argv[2])
variant = sys.argv[3] if len(sys.argv) > 3 else "base"
reports = build / "reports/asap7/pca" / variant
logs = build / "logs/asap7/pca" / variant
summary = build / ("summary.txt" if variant == "base" else f"summary_{variant}.txt")
lines = summary.read_text().splitlines() if summary.exists() else []
lines = [line for line in lines if not line.startswith(stage + " ")]

if stage == "synth":
    stat = (reports / "synth_stat.txt").read_text()
    top = re.search(r"^\s+(\d+)\s+(\S+)\s+pca_top\s*$", stat, re.M)
    area = re.search(r"Chip area for top module '\\pca_top': ([0-9.]+)", stat)
    lines.append(f"synth cells {top.group(1)} (six SRAMs included)")
    lines.append(f"synth area_um2 {float(area.group(1)):.1f} (Liberty areas, SRAMs included)")
else:
    for line in (reports / "3_place_figures.txt").read_text().splitlines():
        lines.append(f"place {line}")
    gp_log = (logs / "3_3_place_gp.log").read_text()
    finished = gp_log.index("GPL-1001")
    rows = re.findall(r"^\s*\d+\s*\|\s*([0-9.]+)\s*\|", gp_log[:finished], re.M)
    lines.append(f"place overflow {rows[-1]} (global placement, last iteration)")

summary.write_text("\n".join(lines) + "\n")
print(summary.read_text(), end="")
