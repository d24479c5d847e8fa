#!/usr/bin/env python3
"""Routed layout check: router violations and slack after routing."""

import re
import sys
from pathlib import Path

reports = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports/asap7/hwp/base")
failed = 0

# read the router's violation count
route = reports / "5_2_route_hwp.rpt"
if not route.exists():
    print(f"FAIL route_report: {route} is missing")
    sys.exit(1)
match = re.search(r"router violations (\d+)", route.read_text())
if not match:
    print(f"FAIL route_report: no violation count in {route}")
    sys.exit(1)
violations = int(match.group(1))
print(f"{'PASS' if violations == 0 else 'FAIL'} router_violations: {violations}")
failed += violations > 0

# read setup and hold slack of the routed design on extracted parasitics
timing = reports / "5_2_route_timing_hwp.rpt"
if not timing.exists():
    print(f"FAIL timing_report: {timing} is missing")
    sys.exit(1)
text = timing.read_text()
for kind, label in (("max", "setup"), ("min", "hold")):
    match = re.search(rf"worst slack {kind} (-?[0-9.]+)", text)
    if not match:
        print(f"FAIL {label}_slack: no worst slack {kind} in {timing}")
        failed += 1
        continue
    slack = float(match.group(1))
    print(f"{'PASS' if slack >= 0 else 'FAIL'} {label}_slack: {slack:.2f} ps after routing")
    failed += slack < 0

print(f"route check: {'PASS' if not failed else 'FAIL'}")
sys.exit(1 if failed else 0)
