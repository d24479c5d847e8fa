#!/usr/bin/env python3
"""Print the RTL or bench file list of design.json for make."""

import json
import sys
from pathlib import Path

design = json.loads((Path(__file__).resolve().parent.parent / "design.json").read_text())
kind = sys.argv[1] if len(sys.argv) > 1 else "rtl"
if kind == "rtl":
    print(" ".join(design["files"]))
elif kind == "bench":
    print(" ".join(design["bench"]["files"]))
else:
    sys.exit(f"design_files: unknown list {kind}")
