#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed or routed netlist."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_TAGS = ("RVT", "LVT", "SLVT")
MACRO_MODELS = [ROOT / "tb/macros/fakeregfile_128x64.sv", ROOT / "tb/macros/fakeram7_64x256.sv"]
CHAINS = 17
MARGIN = 200
NAME = Path(sys.argv[0]).stem

# The Liberty of the clock gates is a state table, which Yosys can't read, so
# they get this latch model: enable is latched while CLK is low.
GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def log(message):
    print(f"{NAME}: {message}", flush=True)


def run(command, log_file, **options):
    with open(log_file, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        tail = Path(log_file).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        raise SystemExit(f"{NAME}: {command[0]} failed, see {log_file}\n{NAME}: FAIL")


def results_dir(variant):
    return ROOT / "build/flow/results/asap7/hwp" / variant


def default_netlist(variant):
    results = results_dir(variant)
    for name in ("6_final.v", "6_final.def", "5_route.def", "4_cts.def", "3_place.def"):
        if (results / name).exists():
            return results / name
    return results / "3_place.def"


def netlist_from_def(def_file, work):
    netlist = work / (Path(def_file).stem + ".v")
    log(f"writing the netlist of {def_file}")
    env = dict(os.environ, HWP_CHECK_DEF=str(Path(def_file).resolve()), HWP_CHECK_NETLIST=str(netlist),
               FLOW_HOME=str(FLOW_HOME))
    run(["openroad", "-exit", "-no_init", str(ROOT / "scripts/scan_shift.tcl")], work / "def_to_verilog.log", env=env)
    return netlist


def liberty_files(corner="TT"):
    files = []
    for vt in VT_TAGS:
        for group in LIB_GROUPS:
            found = sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
            if not found:
                raise SystemExit(f"{NAME}: no {group} {vt} {corner} Liberty in {PLATFORM}\n{NAME}: FAIL")
            files.append(found[0])
    return files


def cell_models(work, netlist):
    """Write functional models of every cell the netlist uses, taken from the kit's Liberty."""
    models = work / "cells.v"
    if not models.exists():
        log("building cell models from the Liberty files")
        lib_dir = work / "lib"
        lib_dir.mkdir(exist_ok=True)
        commands = []
        for source in liberty_files():
            target = lib_dir / source.name.removesuffix(".gz")
            if not target.exists():
                opener = gzip.open if source.suffix == ".gz" else open
                with opener(source, "rb") as data, open(target, "wb") as copy:
                    shutil.copyfileobj(data, copy)
            commands.append(f"read_liberty -ignore_miss_func {target}")
        commands.append(f"write_verilog -noattr {models}.tmp")
        run(["yosys", "-q", "-p", "; ".join(commands)], work / "cells.log")
        os.replace(f"{models}.tmp", models)

    # add models for the clock gates and the physical cells that Yosys skips
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    used = set(re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.M))
    extra = []
    for name in sorted(used - defined):
        if name.startswith("ICG"):
            extra.append(GATE_MODEL.format(name=name))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
            extra.append(f"module {name} ();\nendmodule\n")
        else:
            raise SystemExit(f"{NAME}: no model for cell {name}\n{NAME}: FAIL")
    supplement = work / "cells_extra.v"
    supplement.write_text("".join(extra))
    return [models, supplement]


def read_chains(chain_file):
    chains = {}
    for line in Path(chain_file).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, instance = line.split("\t")
        chains.setdefault(int(chain), []).append((int(position), instance))
    for chain in chains:
        positions = [position for position, _ in sorted(chains[chain])]
        if positions != list(range(len(positions))):
            raise SystemExit(f"{NAME}: chain {chain} positions are not 0..{len(positions) - 1}\n{NAME}: FAIL")
    return {chain: len(chains[chain]) for chain in sorted(chains)}


def build(work, netlist, models, threads, compiler):
    log(f"compiling {netlist} with {' '.join(compiler)}")
    obj = work / "obj"
    command = compiler + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "--Mdir", str(obj), "-o", "scan_shift",
               "-j", str(threads), "-CFLAGS", "-O1",
               str(ROOT / "scripts/scan_shift.sv"), str(netlist)]
    command += [str(model) for model in models + MACRO_MODELS]
    run(command, work / "verilate.log")
    return obj / "scan_shift"


def simulate(binary, work, cycles, seed):
    log(f"shifting {cycles} cycles (seed {seed})")
    output = work / "shift.log"
    run([str(binary), f"+cycles={cycles}", f"+seed={seed}"], output)
    samples = []
    for line in output.read_text().splitlines():
        if line.startswith("SHIFT "):
            _, cycle, bits_in, bits_out = line.split()
            samples.append((int(bits_in, 16), int(bits_out, 16)))
    if len(samples) != cycles:
        raise SystemExit(f"{NAME}: expected {cycles} samples, read {len(samples)}\n{NAME}: FAIL")
    return samples


def compare(samples, chain, length):
    """Count mismatches of scan_out against scan_in delayed by the chain length, inverted once per stage."""
    invert = length & 1
    errors = 0
    checked = 0
    for cycle in range(length - 1, len(samples)):
        expected = ((samples[cycle - length + 1][0] >> chain) & 1) ^ invert
        actual = (samples[cycle][1] >> chain) & 1
        errors += expected != actual
        checked += 1
    return errors, checked


def measured_length(samples, chain, longest):
    """Find the delay and polarity that scan_out follows, for a failing chain."""
    for length in range(1, longest + MARGIN // 2):
        errors, checked = compare(samples, chain, length)
        if checked >= MARGIN // 2 and errors == 0:
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="netlist (.v) or DEF of the layout")
    parser.add_argument("chains", nargs="?", help="chain order written by the scan stitch")
    parser.add_argument("--variant", default=os.environ.get("VARIANT", "base"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan_shift"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--compiler", default="verilator",
                        help="command that compiles the testbench with Verilator's options")
    args = parser.parse_args()

    netlist = Path(args.netlist) if args.netlist else default_netlist(args.variant)
    chain_file = Path(args.chains) if args.chains else results_dir(args.variant) / "scan_chains.tsv"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (netlist, chain_file):
        if not path.exists():
            raise SystemExit(f"{NAME}: {path} is missing\n{NAME}: FAIL")
    log(f"netlist {netlist}")
    log(f"chains {chain_file}")

    # read the chain lengths
    lengths = read_chains(chain_file)
    if sorted(lengths) != list(range(CHAINS)):
        raise SystemExit(f"{NAME}: chain file has chains {sorted(lengths)}, expected 0..{CHAINS - 1}\n{NAME}: FAIL")
    longest = max(lengths.values())
    log(f"{CHAINS} chains, {sum(lengths.values())} flops, longest {longest}")

    # simulate the shift
    if netlist.suffix == ".def":
        netlist = netlist_from_def(netlist, work)
    models = cell_models(work, netlist)

    # every scan flop of the netlist must sit in a chain
    scan_flops = len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", Path(netlist).read_text(), re.M))
    log(f"netlist has {scan_flops} scan flops")
    if scan_flops != sum(lengths.values()):
        print(f"scan_shift: {scan_flops} scan flops in the netlist, {sum(lengths.values())} in the chain file")
        print("scan_shift: FAIL")
        return 1
    binary = build(work, netlist, models, args.threads, args.compiler.split())
    samples = simulate(binary, work, longest + MARGIN, args.seed)

    # compare every chain
    failed = 0
    for chain, length in lengths.items():
        errors, checked = compare(samples, chain, length)
        clock = "reg_clk" if chain == CHAINS - 1 else "clk"
        if errors:
            failed += 1
            found = measured_length(samples, chain, longest)
            seen = f"scan_out follows a chain of {found}" if found else "scan_out follows no chain length"
            print(f"chain {chain:2d} {clock:7s} {length:5d} flops  FAIL  {errors} of {checked} bits wrong, {seen}")
        else:
            print(f"chain {chain:2d} {clock:7s} {length:5d} flops  pass  {checked} bits")

    if failed:
        print(f"scan_shift: FAIL ({failed} of {CHAINS} chains)")
        return 1
    print(f"scan_shift: PASS ({CHAINS} chains, {sum(lengths.values())} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
