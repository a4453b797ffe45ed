"""Shift a random pattern through every scan chain of a stitched netlist and check it at scan_out."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import floorplan_check  # noqa: E402

TESTS = os.path.join(HERE, "..", "tests")
BENCHES = {"fit_tile": "scan_shift_tile_tb", "spb": "scan_shift_top_tb"}
FLAVOURS = ("R", "L", "SL")
BROKEN = ("stops at", "forks at", "two chains", "drives nothing", "is not known", "no scan_in")


def modules_of(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def cell_models(folder, out, replaced):
    """One file with the kit's models in every flavour; the kit ships the RVT text only."""
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise ValueError(f"no cell models in {folder}")
    primitives, modules = {}, []
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for body in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", body).group(1), body)
        modules += re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M)
    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    for flavour in FLAVOURS:
        for body in modules:
            name = re.match(r"module\s+(\w+)", body).group(1)
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", name)
            if renamed in replaced:
                continue
            lines.append(body.replace(name, renamed, 1))
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return out


def trace(def_path, lefs, level, blocks):
    layout = floorplan_check.read_def(def_path)
    sizes = floorplan_check.read_sizes(lefs)
    faults, figures = [], {}
    block_chains = floorplan_check.block_chain_lengths(blocks, lefs)
    lengths, parities = floorplan_check.trace_chains(layout, sizes, floorplan_check.LEVELS[level], faults, figures, block_chains)
    broken = [fault for fault in faults if any(word in fault for word in BROKEN)]
    if broken:
        raise ValueError(f"the chains of {def_path} cannot be traced: {broken[0]}")
    return lengths, parities


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="layout of the same stage, for the trace")
    parser.add_argument("--block", action="append", default=[], metavar="LEVEL=NETLIST,DEF",
                        help="a hardened block's netlist and layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[], help="models that replace kit cells or stand for macros")
    parser.add_argument("--simulator", required=True,
                        help="command with {filelist}, {top} and {plusargs}; it must exit non-zero on $error")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        for path in [args.netlist, args.def_file] + args.lef + args.model:
            if not os.path.isfile(path):
                raise ValueError(f"missing input {path}")
        block_netlists, block_defs = [], []
        for spec in args.block:
            level, _, paths = spec.partition("=")
            netlist, _, layout = paths.partition(",")
            for path in (netlist, layout):
                if not os.path.isfile(path):
                    raise ValueError(f"missing input {path}")
            block_netlists.append(netlist)
            block_defs.append(f"{level}={layout}")
        lengths, parities = trace(args.def_file, args.lef, args.level, block_defs)
        replaced = set().union(*[modules_of(path) for path in args.model]) if args.model else set()
        models = cell_models(args.cells, os.path.join(args.out, "cells.v"), replaced)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.level} scan shift: {error}")
        return 2

    files = [models] + args.model + block_netlists + [args.netlist,
             os.path.join(TESTS, "scan_driver.sv"), os.path.join(TESTS, BENCHES[args.level] + ".sv")]
    filelist = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(filelist, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    plusargs += [f"+invert{chain}={parity}" for chain, parity in sorted(parities.items())]
    plusargs.append(f"+seed={args.seed}")
    command = args.simulator.format(filelist=filelist, top=BENCHES[args.level], plusargs=" ".join(plusargs))
    log_path = os.path.join(args.out, "scan_shift.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=args.out).returncode
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    chains = [line for line in lines if re.match(r"SCAN chain \d+: ", line)]
    for line in chains:
        print(line)
    total = sum(lengths.values())
    if status == 0 and "SCAN PASS" in lines and len(chains) == len(lengths):
        print(f"PASS {args.level} scan shift: {len(lengths)} chains, {total} flop stages, every bit through (log {log_path})")
        return 0
    reason = "the bench reports wrong bits" if "SCAN FAIL" in " ".join(lines) else f"the simulation ended with status {status}"
    wrong = [line for line in lines if line.startswith("SCAN chain") and "after" in line][:3]
    for line in wrong:
        print(line)
    if not chains:
        print("\n".join(lines[-10:]))
    print(f"FAIL {args.level} scan shift: {reason} (log {log_path})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
