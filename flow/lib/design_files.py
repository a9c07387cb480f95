#!/usr/bin/env python3
"""Print one list from design.json, or the design file named second, for make: rtl, bench, models or plusargs."""

import json
import sys

kind = sys.argv[1]
design = json.load(open(sys.argv[2] if len(sys.argv) > 2 else "design.json"))
if kind == "rtl":
    print(" ".join(design["files"]))
elif kind == "bench":
    print(" ".join(design["bench"]["files"]))
elif kind == "models":
    print(" ".join(model for macro in design["macros"] for model in macro.get("model", [])))
elif kind == "plusargs":
    print("\n".join(design["bench"]["plusargs"]))
else:
    sys.exit(f"design_files.py: unknown list {kind}")
