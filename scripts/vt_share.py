#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF or netlist."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

from scan_shift import default_netlist

LIMIT = 25.0
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")


def def_masters(path):
    """Yield the master of every component of a DEF."""
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    yield fields[2]


def netlist_masters(path):
    """Yield the cell of every instance in a flat structural Verilog netlist."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", help="DEF or Verilog netlist")
    parser.add_argument("--variant", default=os.environ.get("VARIANT", "base"))
    parser.add_argument("--limit", type=float, default=LIMIT, help="highest SLVT share in percent")
    args = parser.parse_args()

    layout = Path(args.layout) if args.layout else default_netlist(args.variant)
    if not layout.exists():
        print(f"vt_share: {layout} is missing")
        print("vt_share: FAIL")
        return 1
    print(f"vt_share: reading {layout}", flush=True)

    # count cells by Vt, leaving out fill, tap and decap cells and macros
    masters = def_masters(layout) if layout.suffix == ".def" else netlist_masters(layout)
    by_vt = Counter()
    skipped = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            skipped["macro or other"] += 1
        elif PHYSICAL.match(match.group(1)):
            skipped["fill, tap, decap"] += 1
        else:
            by_vt[VT_NAMES[match.group(2)]] += 1

    total = sum(by_vt.values())
    for reason, count in sorted(skipped.items()):
        print(f"vt_share: left out {count} cells ({reason})")
    if total == 0:
        print("vt_share: no standard cells found")
        print("vt_share: FAIL")
        return 1

    # report the mix
    print(f"{'Vt':6s} {'cells':>8s} {'share':>7s}")
    for vt in ("SLVT", "LVT", "RVT", "SRAM"):
        if vt in by_vt or vt != "SRAM":
            print(f"{vt:6s} {by_vt[vt]:8d} {100.0 * by_vt[vt] / total:6.2f}%")
    print(f"{'total':6s} {total:8d}")

    share = 100.0 * by_vt["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_share: {verdict} (SLVT {share:.2f}% of {total} cells, limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
