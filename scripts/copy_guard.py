"""The top's configuration-copy assertion, seen to fail on a design that breaks it.

The core side's copies of the active set carry no hold check from it, which holds only while no
copy loads at an axi_clk edge where the active set changes; spb_top asserts that in simulation.
This script removes the guard from one unit's copy gate in a scratch copy of the RTL, runs the
bench's resets test in a four-state simulator, and passes only when that run fails on the
assertion. Exit 0: the assertion fired; 1: it did not; 2: the check could not run.
"""

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, ".."))
UNIT = "rtl/dt_feeder.sv"
GUARD = " && !active_loading)"
MESSAGE = "loaded at the axi_clk edge where the active set changes"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command with {filelist}, {top} and {plusargs}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(ROOT, UNIT)) as handle:
        text = handle.read()
    if text.count(GUARD) != 1:
        print(f"copy guard: {UNIT} holds the guard {text.count(GUARD)} times, expected once")
        return 2
    broken = os.path.abspath(os.path.join(args.out, os.path.basename(UNIT)))
    with open(broken, "w") as handle:
        handle.write(text.replace(GUARD, ")"))

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = design["files"] + ["sim/fakeram7_256x32.sv", "sim/asap7_icg.sv"] + design["bench"]["files"]
    filelist = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(filelist, "w") as handle:
        for name in files:
            handle.write((broken if name == UNIT else os.path.join(ROOT, name)) + "\n")

    command = args.simulator.format(filelist=filelist, top=design["bench"]["top"], plusargs="+test=resets")
    log = os.path.join(args.out, "run.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, cwd=args.out, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"copy guard: the simulation ran past {args.timeout} s, see {log}")
        return 2
    with open(log) as handle:
        output = handle.read()
    if MESSAGE in output and result.returncode != 0:
        print(f"copy guard: without the guard in {UNIT} the resets test fails on the assertion, as it must")
        return 0
    if result.returncode != 0 and "BENCH" not in output:
        print(f"copy guard: the simulation did not run (exit {result.returncode}), see {log}")
        return 2
    print(f"copy guard: without the guard in {UNIT} the assertion stayed silent (exit {result.returncode}), see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
