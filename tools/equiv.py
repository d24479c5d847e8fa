#!/usr/bin/env python3
"""Packer equivalence check"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOP = "hwp"
CLOCKS = ["clk", "reg_clk"]
MACROS = ["fakeregfile_128x64", "fakeram7_64x256"]
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
EXIT_WORDS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "checker could not run",
}


def say(text):
    print(f"equiv: {text}", flush=True)


def fail(kind, text):
    say(text)
    print(f"equiv {kind}: FAIL", flush=True)
    sys.exit(1)


def shown(path):
    """Give a path under the current folder relative to it, so that logs name no machine path."""
    absolute = Path(path).absolute()
    try:
        return absolute.relative_to(Path.cwd())
    except ValueError:
        return path


def liberty_files(vts):
    lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in dict.fromkeys(vts):
        for group in CELL_GROUPS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz"))
            if not found:
                raise FileNotFoundError(f"no {group} {vt} slow library in {lib_dir}")
            files.append(found[0])
        files.append(lib_dir / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    files += [lib_dir / f"{macro}.lib" for macro in MACROS]
    for path in files:
        if not path.is_file():
            raise FileNotFoundError(f"no library {path}")
    return [path.resolve() for path in files]


def remove_ports(path, ports):
    """Take output ports off the top module and keep them as inner wires."""
    text = path.read_text()
    module = re.search(r"\bmodule\s+" + TOP + r"\s*\(([^;]*)\);", text)
    if not module:
        raise ValueError(f"no module {TOP} in {path}")
    names = [name.strip() for name in module.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"no port {' '.join(missing)} in {path}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: module.start(1)] + kept + text[module.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[0-9:]+\])?\s+" + port + r"\s*;", re.M)
        found = declaration.search(text)
        if not found:
            raise ValueError(f"no output declaration of {port} in {path}")
        wire = re.search(r"^\s*wire(\s+\[[0-9:]+\])?\s+" + port + r"\s*;", text, re.M)
        replacement = "" if wire else f"{found.group(1)}wire{found.group(2) or ''} {port};"
        text = text[: found.start()] + replacement + text[found.end():]
    path.write_text(text)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def yaml_map(pairs):
    return "{" + ", ".join(f"{name}: {value}" for name, value in pairs.items()) + "}"


def write_job(work, libraries, args):
    constants = dict(item.split("=") for item in args.constant)

    # The RTL leaves some values open (x constants, reads past an end), which
    # synthesis may fill as it likes, so an x of the reference matches any value.
    # With two clocks the guard on clock and reset pulses has to be off, and the
    # crossings between clk and reg_clk go unchecked.
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        "coarse_cells: true",
        f"clock: {yaml_list(CLOCKS)}",
        "control_rule: off",
        "golden_x: dont_care",
    ]
    if constants:
        lines.append(f"constants: {yaml_map(constants)}")
    lines += [
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    job = work / "job.yaml"
    job.write_text("\n".join(lines) + "\n")
    return job


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["synth", "layout"])
    parser.add_argument("--synth", required=True, help="synthesis folder with reference.v and stages")
    parser.add_argument("--netlist", help="synthesized netlist (synth)")
    parser.add_argument("--def", dest="def_file", help="placed, routed or final DEF (layout)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--vt", default="LVT RVT")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=300)
    parser.add_argument("--tool", default="eqcheck")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    kind = args.kind
    start = time.monotonic()

    # check the inputs
    synth = Path(args.synth)
    source = args.netlist if kind == "synth" else args.def_file
    if not source:
        fail(kind, "no netlist given" if kind == "synth" else "no DEF given")
    source = Path(source)
    for path in (synth / "reference.v", synth / "reference.v.boxes", synth / "stages", source):
        if not path.exists():
            fail(kind, f"missing input {path}")
    synthesized = synth / "hwp.v"
    if kind == "layout" and synthesized.exists() and source.stat().st_mtime < synthesized.stat().st_mtime:
        say(f"note: {source} is older than {synthesized}, so it may come from an earlier netlist")
    try:
        libraries = liberty_files(args.vt.split())
    except FileNotFoundError as error:
        fail(kind, str(error))

    # lay out the work folder
    # The checker refuses paths through links and inputs in its own folder, so
    # it runs in the resolved folder with every input one level below.
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    say(f"work folder {args.work}")
    for name in ("reference.v", "reference.v.boxes"):
        shutil.copyfile(synth / name, inputs / name)
    shutil.copytree(synth / "stages", inputs / "stages")

    # write the candidate netlist
    netlist = inputs / "netlist.v"
    if kind == "synth":
        shutil.copyfile(source, netlist)
        say(f"netlist {source}")
    else:
        say(f"exporting {shown(source)}")
        environment = dict(os.environ, EQUIV_DEF=str(source.resolve()), EQUIV_NETLIST=str(netlist))
        script = Path(__file__).resolve().with_suffix(".tcl")
        with open(work / "export.log", "w") as log:
            result = subprocess.run([args.openroad, "-no_init", "-exit", str(script)],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not netlist.exists():
            print((work / "export.log").read_text()[-2000:])
            fail(kind, "netlist export failed")
        say(f"netlist exported in {time.monotonic() - start:.0f} s")

    # take the scan outputs off both designs
    if args.remove_port:
        try:
            for design in (inputs / "reference.v", netlist):
                remove_ports(design, args.remove_port)
        except ValueError as error:
            fail(kind, str(error))
        say(f"ports {' '.join(args.remove_port)} taken off the reference and the netlist")

    # run the proof
    job = write_job(work, libraries, args)
    say(f"job {Path(args.work) / job.name}: clocks {' '.join(CLOCKS)}, constants {' '.join(args.constant) or 'none'}, "
        f"{args.threads} threads, {args.wall} s budget")
    with open(work / "run.log", "w") as log:
        try:
            process = subprocess.Popen([args.tool, "--config", job.name], cwd=work, text=True,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(kind, f"cannot start {args.tool}: {error}")
        for line in process.stdout:
            log.write(line)
            if "at work" in line or "Verdict" in line or "diagnosis" in line:
                print(line.rstrip(), flush=True)
        code = process.wait()

    # report the verdict
    report = work / "report.json"
    if report.exists():
        verdict = json.loads(report.read_text())
        say(f"verdict {verdict.get('verdict')}: {verdict.get('why') or verdict.get('claim') or ''}")
        for reason in verdict.get("reasons", [])[:8]:
            objects = " ".join(str(item) for item in reason.get("objects", [])[:8])
            say(f"  {reason.get('code')}: {reason.get('detail')} {objects}".rstrip())
    elapsed = time.monotonic() - start
    say(f"exit {code} ({EXIT_WORDS.get(code, 'unknown')}) after {elapsed:.0f} s, log in {Path(args.work) / 'run.log'}")
    if code != 0:
        print(f"equiv {kind}: FAIL", flush=True)
        sys.exit(code if code > 0 else 1)
    print(f"equiv {kind}: PASS ({elapsed:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
