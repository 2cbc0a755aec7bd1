#!/usr/bin/env python3
import json
import sys
from pathlib import Path

root = Path(sys.argv[1]).resolve()
design = root / "design.json"
if design.exists():
    files = [root / name for name in json.loads(design.read_text())["files"]]
else:
    files = sorted((root / "rtl").glob("*.sv"))
print(" ".join(str(path) for path in files))
