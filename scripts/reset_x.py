"""Control outputs after both resets, in a four-state simulation of the RTL from an unknown start."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, ".."))
LEVELS = {
    "spb": ("design.json", ["sim/fakeram7_256x32.sv", "sim/asap7_icg.sv"], "reset_x_tb"),
    "fit_tile": ("designs/fit_tile.json", ["sim/asap7_icg.sv"], "reset_x_tile_tb"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command with {filelist}, {top} and {plusargs}; non-zero exit on $error")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design's FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    design, models, bench = LEVELS[args.level]
    os.makedirs(args.out, exist_ok=True)

    try:
        with open(os.path.join(ROOT, design)) as handle:
            files = json.load(handle)["files"]
        replacements = dict(spec.split("=", 1) for spec in args.replace)
        for original in replacements:
            if original not in files:
                raise ValueError(f"{original} is not a file of {design}")
        files = [replacements.get(path, path) for path in files]
        files = models + files + [f"tests/{bench}.sv"]
        paths = [path if os.path.isabs(path) else os.path.join(ROOT, path) for path in files]
        for path in paths:
            if not os.path.isfile(path):
                raise ValueError(f"missing input {path}")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.level} reset from unknown state: {error}")
        return 2

    filelist = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(filelist, "w") as handle:
        handle.write("\n".join(paths) + "\n")
    command = args.simulator.format(filelist=filelist, top=bench, plusargs="")
    log_path = os.path.join(args.out, "reset_x.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=args.out).returncode
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    summary = next((line for line in lines if re.match(r"RESETX \d+ cycles checked", line)), None)
    for line in [line for line in lines if line.startswith("RESETX") and "cycle" in line][:8]:
        print(line)
    if status == 0 and summary and "RESETX PASS" in lines:
        print(f"PASS {args.level} reset from unknown state: {summary[7:]} (log {log_path})")
        return 0
    if not summary:
        print("\n".join(lines[-10:]))
    reason = summary[7:] if summary else f"the simulation ended with status {status}"
    print(f"FAIL {args.level} reset from unknown state: {reason} (log {log_path})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
