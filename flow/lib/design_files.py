#!/usr/bin/env python3
"""Print one list from design.json for make: rtl, bench, models or plusargs."""

import json
import sys

design = json.load(open("design.json"))
kind = sys.argv[1]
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
