#!/usr/bin/env python3
"""Virus-to-sustained standard-cell power ratio from simulation activity of the netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from scan_shift import FLOW_HOME, MACRO_MODELS, ROOT, cell_models, netlist_from_def, results_dir

LIMIT = 1.2
BENCH_FILES = [ROOT / "rtl/hwp_pkg.sv", ROOT / "model/hwp_ref.sv", ROOT / "tb/hwp_tb.sv"]
HARNESS = ROOT / "scripts/power_ratio.sv"
SCOPE = "power_ratio_top/u_bench/dut"


def log(message):
    print(f"power_ratio: {message}", flush=True)


def fail(message):
    log(message)
    print("power_ratio: FAIL")
    sys.exit(1)


def run(command, log_file, **options):
    with open(log_file, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    return result.returncode, Path(log_file).read_text(errors="replace")


def default_layout(variant):
    results = results_dir(variant)
    for name in ("6_final.def", "5_route.def", "4_cts.def", "3_place.def"):
        if (results / name).exists():
            return results / name
    return results / "3_place.def"


def build(work, netlist, models, threads, bench_files):
    log(f"compiling the testbench around {netlist} with Verilator")
    obj = work / "obj"
    others = [HARNESS] + bench_files + MACRO_MODELS + models

    # Trace the netlist alone. Tracing stays on in the cell files, because the
    # netlist's nets become aliases of the cell ports.
    config = work / "trace.vlt"
    config.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{path}"\n' for path in others[:-len(models)]))

    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", "power_ratio_top", "--Mdir", str(obj), "-o", "bench",
               "--trace-depth", "3", "-j", str(threads), "-CFLAGS", "-O0", str(config)]
    command += [str(path) for path in others + [netlist]]
    code, text = run(command, work / "verilate.log")
    if code != 0:
        print("\n".join(text.splitlines()[-15:]))
        fail(f"the testbench did not build, see {work / 'verilate.log'}")
    return obj / "bench"


def simulate(binary, work, test):
    """Run one test of the bench to its end, then again with the activity dumped over its window."""
    log(f"{test}: running the testbench on the netlist")
    code, text = run([str(binary), f"+test={test}"], work / f"{test}_bench.log")
    for line in text.splitlines():
        if line.startswith(("hwp_tb:", "FIGURE", "BENCH")):
            print(f"  {line}")
    start = re.search(r"^FIGURE window_start_ns (\d+)", text, re.M)
    end = re.search(r"^FIGURE window_end_ns (\d+)", text, re.M)
    if code != 0 or "BENCH PASS" not in text:
        fail(f"{test}: the testbench did not pass on the netlist, see {work / f'{test}_bench.log'}")
    if not (start and end):
        fail(f"{test}: the testbench printed no measurement window")

    log(f"{test}: dumping activity from {start.group(1)} to {end.group(1)} ns")
    saif = work / f"{test}.saif"
    code, text = run([str(binary), f"+test={test}", f"+dump={saif}",
                      f"+window_start_ns={start.group(1)}", f"+window_end_ns={end.group(1)}"],
                     work / f"{test}_dump.log")
    if code != 0 or not saif.exists():
        fail(f"{test}: the activity dump failed, see {work / f'{test}_dump.log'}")
    return window_only(saif, int(start.group(1)), int(end.group(1)))


def window_only(saif, start_ns, end_ns):
    """Give the dump the window's duration.

    The simulator counts toggles from the start of the dump but states and the
    duration from time 0, so the duration is cut to the window and the state
    times are scaled with it.
    """
    text = saif.read_text()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE 1(ps|ns)\)", text)
    if not (duration and timescale):
        fail(f"{saif}: no DURATION or TIMESCALE")
    unit = 1000 if timescale.group(1) == "ps" else 1
    window = (end_ns - start_ns) * unit
    scale = window / int(duration.group(1))
    text = text.replace(duration.group(0), f"(DURATION {window})", 1)
    text = re.sub(r"\((T[01ZXB]) (\d+)\)", lambda match: f"({match.group(1)} {round(int(match.group(2)) * scale)})", text)
    nets = text.count("(TC ")
    if nets == 0:
        fail(f"{saif}: the dump holds no nets")
    windowed = saif.with_name(saif.stem + "_window.saif")
    windowed.write_text(text)
    log(f"{saif.name}: {nets} signals over {end_ns - start_ns} ns")
    return windowed


def power(layout, saif, work, test):
    """Return the standard-cell power in watts and the report."""
    log(f"{test}: power at the typical corner")
    sdc = layout.with_suffix(".sdc")
    env = dict(os.environ, FLOW_HOME=str(FLOW_HOME), HWP_CHECK_DEF=str(layout.resolve()),
               HWP_CHECK_SAIF=str(saif), HWP_CHECK_SCOPE=SCOPE, HWP_CHECK_SDC=str(sdc))
    code, text = run(["openroad", "-exit", "-no_init", str(ROOT / "scripts/power_ratio.tcl")],
                     work / f"{test}_power.log", env=env)
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = float(fields[4])
    annotated = re.search(r"[Aa]nnotated (\d+)", text)
    if code != 0 or "Total" not in groups:
        print("\n".join(text.splitlines()[-15:]))
        fail(f"{test}: no power report, see {work / f'{test}_power.log'}")
    if annotated:
        log(f"{test}: {annotated.group(1)} pins annotated from the activity file")
    cells = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
    for group in ("Sequential", "Combinational", "Clock", "Macro"):
        log(f"{test}: {group.lower():14s} {1e3 * groups.get(group, 0.0):9.3f} mW")
    log(f"{test}: standard cells {1e3 * cells:9.3f} mW")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", help="placed or routed DEF")
    parser.add_argument("--netlist", help="netlist to simulate (default: written from the DEF)")
    parser.add_argument("--variant", default=os.environ.get("VARIANT", "base"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/power_ratio"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--virus", default="virus", help="test of the bench that gives the virus load")
    parser.add_argument("--sustained", default="sustained", help="test of the bench that gives the sustained load")
    parser.add_argument("--bench", nargs="+", type=Path, default=BENCH_FILES,
                        help="package, model and testbench files (top hwp_tb, instance dut)")
    args = parser.parse_args()

    layout = Path(args.layout) if args.layout else default_layout(args.variant)
    work = Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    if not layout.exists():
        fail(f"{layout} is missing")
    log(f"layout {layout}")

    # simulate the layout's own netlist, so that every net name matches
    netlist = Path(args.netlist) if args.netlist else netlist_from_def(layout, work)
    binary = build(work, netlist, cell_models(work, netlist), args.threads, args.bench)

    results = {}
    for test in (args.virus, args.sustained):
        if test not in results:
            saif = simulate(binary, work, test)
            results[test] = power(layout, saif, work, test)

    ratio = results[args.virus] / results[args.sustained] if results[args.sustained] > 0 else 0.0
    print(f"{'run':10s} {'standard cells (mW)':>20s}")
    for label, test in (("virus", args.virus), ("sustained", args.sustained)):
        print(f"{label:10s} {1e3 * results[test]:20.3f}  (+test={test})")
    verdict = "PASS" if ratio >= args.limit else "FAIL"
    print(f"power_ratio: {verdict} (virus / sustained = {ratio:.3f}, at least {args.limit:g})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
