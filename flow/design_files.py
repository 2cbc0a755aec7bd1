#!/usr/bin/env python3
# usage: flow/design_files.py ROOT [--macros]
# The design file is PCA_DESIGN under ROOT (design.json when unset), so a
# variant with wrappers of its own names them in a design file of its own.
import json
import os
import sys
from pathlib import Path

root = Path(sys.argv[1]).resolve()
design = root / (os.environ.get("PCA_DESIGN") or "design.json")
if not design.exists():
    sys.exit(f"design_files: no design file {design}")
settings = json.loads(design.read_text())
if "--macros" in sys.argv[2:]:
    print(" ".join(settings["macros"]))
else:
    print(" ".join(str(root / name) for name in settings["files"]))
