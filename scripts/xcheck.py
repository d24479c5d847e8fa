#!/usr/bin/env python3
"""Four-state simulation in which no control output may be unknown after reset."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from scan_shift import FLOW_HOME, MACRO_MODELS, ROOT, default_netlist, netlist_from_def

KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
TESTBENCH = ROOT / "scripts/xcheck.sv"


def log(message):
    print(f"xcheck: {message}", flush=True)


def rtl_files(swaps):
    design_files = subprocess.run([sys.executable, str(ROOT / "scripts/design_files.py"), "rtl"],
                                  check=True, capture_output=True, text=True).stdout.split()
    files = [ROOT / name for name in design_files]
    for original, replacement in swaps:
        files = [Path(replacement) if path == (ROOT / original) else path for path in files]
    clock_gate = next(KIT_MODELS.glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    return [TESTBENCH, clock_gate] + MACRO_MODELS + files


def kit_models(work):
    """List the kit's RVT models and write LVT and SLVT copies of them, which the kit lacks."""
    files = []
    sources = [KIT_MODELS / "empty.v"] + [next(KIT_MODELS.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")) for group in KIT_GROUPS]
    for source in sources:
        files.append(source)
        text = source.read_text()
        modules = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.M | re.S)
        for vt in ("L", "SL"):
            copy = work / f"{source.stem}_{vt}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", modules))
            files.append(copy)
    return files


def simulate(label, template, files, work):
    file_list = work / f"{label}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = shlex.split(template.format(files=file_list, top="xcheck_tb"))
    log(f"{label}: {' '.join(command)}")
    log_file = work / f"{label}.log"
    with open(log_file, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        for line in process.stdout:
            output.write(line)
            if "xcheck" in line or "rror" in line:
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
    passed = process.returncode == 0 and "xcheck: PASS" in log_file.read_text()
    if process.returncode != 0 and "xcheck:" not in log_file.read_text():
        print("\n".join(log_file.read_text().splitlines()[-15:]))
    log(f"{label}: {'pass' if passed else 'fail'} (exit {process.returncode}, log {log_file})")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command template with {files} and {top}, for the RTL")
    parser.add_argument("--gate-simulator", help="command template for the netlist, which runs after the RTL")
    parser.add_argument("--netlist", help="netlist or DEF for the gate run (default: the variant's layout)")
    parser.add_argument("--variant", default=os.environ.get("VARIANT", "base"))
    parser.add_argument("--swap", action="append", default=[], metavar="RTL_FILE=REPLACEMENT",
                        help="simulate REPLACEMENT in place of one RTL file")
    parser.add_argument("--work", default=str(ROOT / "build/checks/xcheck"))
    args = parser.parse_args()

    work = Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    swaps = [item.split("=", 1) for item in args.swap]
    results = {}

    # simulate the RTL
    results["rtl"] = simulate("rtl", args.simulator, rtl_files(swaps), work)

    # simulate the netlist
    if args.gate_simulator:
        netlist = Path(args.netlist) if args.netlist else default_netlist(args.variant)
        if not netlist.exists():
            log(f"{netlist} is missing")
            results["netlist"] = False
        else:
            if netlist.suffix == ".def":
                netlist = netlist_from_def(netlist, work)
            files = [TESTBENCH] + kit_models(work) + MACRO_MODELS + [netlist.resolve()]
            results["netlist"] = simulate("netlist", args.gate_simulator, files, work)

    failed = [label for label, passed in results.items() if not passed]
    if failed:
        print(f"xcheck: FAIL ({', '.join(failed)})")
        return 1
    print(f"xcheck: PASS ({', '.join(results)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
