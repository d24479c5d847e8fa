#!/usr/bin/env python3
"""Virus-to-sustained standard-cell power ratio from simulation activity of the layout's netlist."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import FLOW_HOME, MACRO_MODELS, ROOT, cell_models, results_dir

LIMIT = 1.2
BENCH_FILES = [ROOT / "rtl/hwp_pkg.sv", ROOT / "model/hwp_ref.sv", ROOT / "tb/hwp_tb.sv"]
HARNESS = ROOT / "scripts/power_ratio.sv"
SCRIPT = ROOT / "scripts/power_ratio.tcl"
TOP = "power_ratio_top"
SCOPE = f"{TOP}/u_bench/dut"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def log(message):
    print(f"power_ratio: {message}", flush=True)


def fail(message):
    log(message)
    print("power_ratio: FAIL", flush=True)
    sys.exit(1)


def tail(log_file, lines=15):
    print("\n".join(Path(log_file).read_text(errors="replace").splitlines()[-lines:]))


def run_parallel(jobs, threads):
    """Run (command, log file, environment) jobs, at most `threads` at once, and return their exit codes."""
    codes = [None] * len(jobs)
    running = {}
    waiting = list(enumerate(jobs))
    while waiting or running:
        while waiting and len(running) < threads:
            index, (command, log_file, env) = waiting.pop(0)
            output = open(log_file, "w")
            running[index] = (subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=env), output)
        for index, (process, output) in list(running.items()):
            if process.poll() is not None:
                output.close()
                codes[index] = process.returncode
                del running[index]
        time.sleep(0.5)
    return codes


def default_layout(variant):
    results = results_dir(variant)
    for name in ("6_final.def", "5_route.def", "4_cts.def", "3_place.def"):
        if (results / name).exists():
            return results / name
    return results / "3_place.def"


def openroad(step, log_file, threads, settings):
    env = dict(os.environ, FLOW_HOME=str(FLOW_HOME), HWP_CHECK_STEP=step,
               **{f"HWP_CHECK_{key}": str(value) for key, value in settings.items()})
    return ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), str(SCRIPT)], log_file, env


def prepare(layout, work, threads):
    """Write the layout's netlist, database, constraints and pin list with plain names."""
    log(f"writing the netlist of {layout}")
    sdc = layout.with_suffix(".sdc")
    if not sdc.exists():
        fail(f"{sdc} is missing")
    files = {"NETLIST": work / "layout.v", "DB": work / "layout.odb", "SDC_OUT": work / "layout.sdc",
             "PINS": work / "layout_pins.txt"}
    for path in files.values():
        path.unlink(missing_ok=True)
    job = openroad("netlist", work / "netlist.log", threads, {"DEF": layout.resolve(), "SDC": sdc.resolve(), **files})
    if run_parallel([job], 1)[0] != 0 or not all(path.exists() for path in files.values()):
        tail(work / "netlist.log")
        fail(f"no netlist from {layout}, see {work / 'netlist.log'}")
    renamed = re.search(r"^power_ratio: (renamed .*)$", (work / "netlist.log").read_text(), re.M)
    if not renamed:
        fail(f"the renaming printed no count, see {work / 'netlist.log'}")
    log(renamed.group(1))
    return files


def build(work, netlist, models, threads, bench_files, compiler):
    obj = work / "obj"

    # trace the nets of the netlist's top level alone
    config = work / "trace.vlt"
    config.write_text("`verilator_config\n"
                      'tracing_off -scope "*"\n'
                      f'tracing_on -scope "{TOP}.u_bench.dut" -levels 1\n')

    command = compiler + ["--binary", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", TOP, "--Mdir", str(obj), "-o", "bench",
               "-j", str(threads), "--build-jobs", str(threads), str(config)]

    # Compile the evaluation lightly and the constructors and trace declarations
    # without optimization. At -O1 the trace declarations of a layout this size
    # take longer than the rest of the build.
    command += ["-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O1"]
    sources = [HARNESS] + bench_files + MACRO_MODELS + models + [netlist]
    command += [str(path) for path in sources]

    # reuse the last build while the command and every source are unchanged
    digest = hashlib.sha256("\0".join(command).encode())
    for path in sources + [config]:
        digest.update(Path(path).read_bytes())
    stamp = obj / "sources.sha256"
    binary = obj / "bench"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        log(f"reusing {binary}, built from the same sources")
        return binary

    log(f"compiling the testbench around {netlist.name} with {' '.join(compiler)}")
    stamp.unlink(missing_ok=True)
    started = time.time()
    if run_parallel([(command, work / "verilate.log", None)], 1)[0] != 0 or not binary.exists():
        tail(work / "verilate.log")
        fail(f"the testbench did not build, see {work / 'verilate.log'}")
    stamp.write_text(digest.hexdigest())
    log(f"built in {time.time() - started:.0f} s")
    return binary


def read_saif(path):
    """Return the duration in ps and {net: (T0, T1, TC)} of the dut scope of a Verilator activity file."""
    text = Path(path).read_text()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not re.search(r"\(TIMESCALE 1ps\)", text) or not duration:
        fail(f"{path}: no DURATION or a time scale other than 1ps")
    nets = {}
    for name, low, high, toggles in re.findall(
            r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$", text, re.M):
        nets[name] = (int(low), int(high), int(toggles))
    if text.count("(T0 ") != len(nets):
        fail(f"{path}: {text.count('(T0 ') - len(nets)} net lines not understood")
    return int(duration.group(1)), nets


def read_pins(path):
    """Return (instance, pin, net) of every port and standard-cell pin, with '.' for the top level."""
    pins = []
    for line in Path(path).read_text().splitlines():
        fields = line.replace("\\", "").split()
        if len(fields) != 3:
            fail(f"{path}: line not understood: {line}")
        pins.append(tuple(fields))
    if not pins:
        fail(f"{path} lists no pins")
    return pins


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def window_saif(before, after, start_ns, end_ns, pins, target):
    """Write the pin activity of the window, the difference of two dumps from time 0.

    The simulator dumps nets, and read_saif annotates pins, so every pin takes
    the activity of its net.
    """
    start_ps, end_ps = start_ns * 1000, end_ns * 1000
    duration_before, nets_before = read_saif(before)
    duration_after, nets_after = read_saif(after)
    if (duration_before, duration_after) != (start_ps, end_ps):
        fail(f"dumps end at {duration_before} and {duration_after} ps, expected {start_ps} and {end_ps}")
    if set(nets_before) != set(nets_after) or not nets_after:
        fail(f"{before} and {after} hold different nets")

    window = end_ps - start_ps
    activity = {}
    for name, (low, high, toggles) in nets_after.items():
        low_before, high_before, toggles_before = nets_before[name]
        low, high, toggles = low - low_before, high - high_before, toggles - toggles_before
        if min(low, high, toggles) < 0 or low + high != window:
            fail(f"{name}: window times T0 {low} T1 {high} TC {toggles} do not add up to {window}")
        activity[name.replace("\\", "")] = f"(T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles})"

    # group the pins by instance
    instances = {}
    missing = set()
    for instance, pin, net in pins:
        if net in activity:
            instances.setdefault(instance, []).append(f"({saif_name(pin)} {activity[net]})")
        else:
            missing.add(net)
    if missing:
        fail(f"{len(missing)} nets of the layout have no activity, such as {sorted(missing)[:3]}")

    scopes = SCOPE.split("/")
    text = ['(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "power_ratio")\n',
            f"(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {window})\n"]
    text += [f"(INSTANCE {scope}\n" for scope in scopes]
    text += ["(NET\n"] + [f" {line}\n" for line in instances.pop(".")] + [")\n"]
    for instance, lines in instances.items():
        text += [f"(INSTANCE {instance}\n(NET\n"] + [f" {line}\n" for line in lines] + [")\n)\n"]
    text += [")\n" * len(scopes), ")\n"]
    Path(target).write_text("".join(text))
    busy = sum(1 for _, _, toggles in nets_after.values() if toggles)
    return len(nets_after), busy, len(pins)


def bench_window(test, text, log_file):
    for line in text.splitlines():
        if line.startswith(("hwp_tb:", "FIGURE", "BENCH")):
            print(f"  {test}: {line}")
    if "BENCH PASS" not in text:
        fail(f"{test}: the testbench did not pass on the netlist, see {log_file}")
    start = re.findall(r"^FIGURE window_start_ns (\d+)$", text, re.M)
    end = re.findall(r"^FIGURE window_end_ns (\d+)$", text, re.M)
    period = re.search(r"^hwp_tb: run .*, clk period ([\d.]+) ns$", text, re.M)
    if len(start) != 1 or len(end) != 1 or int(end[0]) <= int(start[0]) or not period:
        fail(f"{test}: the testbench printed no single measurement window or no clock period")
    return int(start[0]), int(end[0]), float(period.group(1))


def simulate(binary, work, tests, pins, threads):
    """Run each test to its end, then dump its activity up to the window's start and end."""
    log(f"running {', '.join(tests)} on the netlist")
    started = time.time()
    jobs = [([str(binary), f"+test={test}"], work / f"{test}_bench.log", None) for test in tests]
    codes = run_parallel(jobs, threads)
    windows = {}
    for test, code in zip(tests, codes):
        log_file = work / f"{test}_bench.log"
        text = log_file.read_text(errors="replace")
        if code != 0:
            tail(log_file)
            fail(f"{test}: the simulation exited with {code}, see {log_file}")
        windows[test] = bench_window(test, text, log_file)
    log(f"simulated in {time.time() - started:.0f} s")

    log("dumping activity from time 0 to each window's start and end")
    started = time.time()
    jobs = []
    for test in tests:
        for edge, end_ns in zip(("start", "end"), windows[test][:2]):
            saif = work / f"{test}_{edge}.saif"
            saif.unlink(missing_ok=True)
            jobs.append(([str(binary), f"+test={test}", f"+dump={saif}", f"+dump_end_ns={end_ns}"],
                         work / f"{test}_{edge}.log", None))
    for (command, log_file, _), code in zip(jobs, run_parallel(jobs, threads)):
        if code != 0 or not Path(command[2].removeprefix("+dump=")).exists():
            tail(log_file)
            fail(f"the activity dump failed, see {log_file}")
    log(f"dumped in {time.time() - started:.0f} s")

    saifs = {}
    for test in tests:
        start_ns, end_ns, _ = windows[test]
        saifs[test] = work / f"{test}_window.saif"
        nets, busy, count = window_saif(work / f"{test}_start.saif", work / f"{test}_end.saif",
                                        start_ns, end_ns, pins, saifs[test])
        log(f"{test}: window {start_ns} to {end_ns} ns, {busy} of {nets} nets toggling, {count} pins written")
    return windows, saifs


def read_power(test, log_file):
    """Return the report's groups in watts and the number of annotated pins."""
    text = log_file.read_text(errors="replace")
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in GROUPS:
            try:
                groups[fields[0]] = float(fields[4])
            except ValueError:
                fail(f"{test}: power line not understood: {line.strip()}")
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    listed = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if "Total" not in groups or "Macro" not in groups or not (annotated and listed):
        tail(log_file)
        fail(f"{test}: no power report or no annotation count, see {log_file}")
    unannotated = re.findall(r"^ (\S+)/\S+$", text, re.M)
    if len(unannotated) != int(listed.group(1)):
        fail(f"{test}: {listed.group(1)} pins unannotated, {len(unannotated)} listed, see {log_file}")
    return groups, int(annotated.group(1)), unannotated


def power(files, saifs, pins, work, threads):
    """Return the standard-cell power in watts of every test."""
    log("reading each window's activity into the layout at the slow corner")
    started = time.time()
    jobs = [openroad("power", work / f"{test}_power.log", 1,
                     {"DB": files["DB"], "SDC": files["SDC_OUT"], "SAIF": saif, "SCOPE": SCOPE})
            for test, saif in saifs.items()]
    for (_, log_file, _), code in zip(jobs, run_parallel(jobs, threads)):
        if code != 0:
            tail(log_file)
            fail(f"the power analysis failed, see {log_file}")
    log(f"analysed in {time.time() - started:.0f} s")

    # every pin but those of the macros must carry activity from the file
    cells = {instance for instance, _, _ in pins}
    results = {}
    for test in saifs:
        log_file = work / f"{test}_power.log"
        groups, annotated, unannotated = read_power(test, log_file)
        log(f"{test}: {annotated} of {len(pins)} pins annotated from the activity file")
        if annotated != len(pins):
            fail(f"{test}: read_saif found {annotated} of the {len(pins)} pins written, see {log_file}")
        stray = sorted({instance for instance in unannotated if instance in cells})
        if stray:
            fail(f"{test}: cells with unannotated pins, such as {stray[:3]}, see {log_file}")
        log(f"{test}: {len(unannotated)} macro pins on {len(set(unannotated))} macros left unannotated")
        for group in ("Sequential", "Combinational", "Clock", "Macro"):
            log(f"{test}: {group.lower():14s} {1e3 * groups.get(group, 0.0):9.3f} mW")
        results[test] = groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0)
        log(f"{test}: standard cells {1e3 * results[test]:9.3f} mW")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", help="placed or routed DEF, with its SDC beside it")
    parser.add_argument("--variant", default=os.environ.get("VARIANT", "base"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/power_ratio"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--compiler", default="verilator",
                        help="command that compiles the testbench with Verilator's options")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--virus", default="virus", help="test of the bench that gives the virus load")
    parser.add_argument("--sustained", default="sustained", help="test of the bench that gives the sustained load")
    parser.add_argument("--bench", nargs="+", type=Path, default=BENCH_FILES,
                        help="package, model and testbench files (top hwp_tb, instance dut)")
    args = parser.parse_args()

    started = time.time()
    layout = Path(args.layout) if args.layout else default_layout(args.variant)
    work = Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    if not layout.exists():
        fail(f"{layout} is missing")
    log(f"layout {layout}")

    # simulate the layout's own netlist, so that every net name matches
    files = prepare(layout, work, args.threads)
    pins = read_pins(files["PINS"])
    binary = build(work, files["NETLIST"], cell_models(work, files["NETLIST"]), args.threads, args.bench,
                   args.compiler.split())
    tests = list(dict.fromkeys((args.virus, args.sustained)))
    windows, saifs = simulate(binary, work, tests, pins, args.threads)
    results = power(files, saifs, pins, work, args.threads)

    # report
    log("each window is the testbench's own measurement window, after reset, configuration and warm-up")
    log("zero-delay activity without glitches, slow-corner Liberty, placement parasitics, macros excluded, "
        "clock tree included only if the layout has one")
    print(f"{'run':10s} {'window (ns)':>18s} {'cycles':>7s} {'standard cells (mW)':>20s}")
    for label, test in (("virus", args.virus), ("sustained", args.sustained)):
        start_ns, end_ns, period_ns = windows[test]
        print(f"{label:10s} {start_ns:8d} to {end_ns:6d} {round((end_ns - start_ns) / period_ns):7d} "
              f"{1e3 * results[test]:20.3f}  (+test={test})")
    log(f"layout {layout}, done in {time.time() - started:.0f} s")
    if results[args.sustained] <= 0:
        fail("the sustained run has no power")
    ratio = results[args.virus] / results[args.sustained]
    verdict = "PASS" if ratio >= args.limit else "FAIL"
    print(f"power_ratio: {verdict} (virus / sustained = {ratio:.3f}, at least {args.limit:g})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
