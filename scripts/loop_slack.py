"""Worst setup and hold slack of the paths from and to the best-segment registers, corner by corner: the
lanes' class slots and the crossing table's entries."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
BEST_REGISTERS = (r"^(g_lane\[[0-9]+\]\.u_lane\.(g_class\[[0-9]+\]\.best|best_valid)"
                  r"|u_table\.(g_entry\[[0-9]+\]\.(segment|number|batch)|entry_valid))\[[0-9]+\]\$")
LINE = re.compile(r"^loop (\S+) (max|min) (from|to) registers (\d+) slack_ps (\S+) endpoint (\S+)"
                  r" startpoint (\S+) depth (\d+) wires \{(.*)\}$")


def absolute(paths):
    return " ".join(os.path.abspath(path) for path in paths.split())


def start(corner, libs, args, folder):
    env = dict(os.environ,
               LOOP_CORNER=corner, LOOP_LIBS=absolute(libs), LOOP_LEFS=absolute(" ".join(args.lef)),
               LOOP_DEF=absolute(args.def_file or ""), LOOP_NETLIST=absolute(args.netlist or ""), LOOP_TOP=args.top,
               LOOP_SDC=os.path.abspath(args.sdc), LOOP_SPEF=absolute(args.spef.get(corner, "")),
               LOOP_REGISTERS=args.registers, PLATFORM_DIR=args.platform)
    log = open(os.path.join(folder, f"loop_{corner}.log"), "w")
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "loop_slack.tcl")]
    return subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT, cwd=folder), log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="fit_tile")
    parser.add_argument("--top", default="fit_tile")
    parser.add_argument("--def", dest="def_file", help="placed or routed layout")
    parser.add_argument("--netlist", help="netlist, where no layout is given")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), required=True,
                        help="a corner and its Liberty files, separated by spaces")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"))
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--registers", default=BEST_REGISTERS, help="regular expression of the registers' names")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", default=None, help="folder for the logs")
    args = parser.parse_args()
    args.spef = dict(args.spef)

    problems = []
    for path in [args.def_file or args.netlist, args.sdc] + args.lef + list(args.spef.values()):
        if not path or not os.path.isfile(path):
            problems.append(f"missing input {path}")
    for corner, libs in args.corner:
        for lib in libs.split():
            if not os.path.isfile(lib):
                problems.append(f"missing Liberty {lib}")
    if problems:
        print(f"FAIL {args.level} best-segment loop: {problems[0]}")
        return 2

    folder = args.out or tempfile.mkdtemp(prefix="loop_")
    os.makedirs(folder, exist_ok=True)
    runs = {corner: start(corner, libs, args, folder) for corner, libs in args.corner}
    results, worst = {}, {}
    for corner, (process, log) in runs.items():
        status = process.wait()
        log.close()
        with open(log.name) as handle:
            lines = [LINE.match(line.strip()) for line in handle if line.startswith("loop ")]
        found = {(m.group(2), m.group(3)): m for m in lines if m}
        if status != 0 or len(found) != 4:
            problems.append(f"{corner} run ended with status {status} and {len(found)} of 4 results (log {log.name})")
            continue
        for (delay, direction), match in found.items():
            if match.group(5) == "none":
                problems.append(f"{corner}: no {delay} path {direction} the registers")
                continue
            slack = float(match.group(5))
            key = (corner, "setup" if delay == "max" else "hold")
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, direction, match.group(6), match.group(7), int(match.group(8)))
        wires = lines[0].group(9) if lines and lines[0] else "?"
        results[corner] = (int(found[("max", "from")].group(4)), wires)

    for corner, _ in args.corner:
        if corner not in results:
            continue
        count, wires = results[corner]
        parts = []
        for check in ("setup", "hold"):
            if (corner, check) in worst:
                slack, direction, endpoint, startpoint, depth = worst[(corner, check)]
                parts.append(f"{check} {slack:+.1f} ps ({direction} the registers, from {startpoint} to {endpoint},"
                             f" {depth} cells between)")
        print(f"{corner}: {count} registers, {wires}: " + "; ".join(parts))

    if problems:
        print(f"FAIL {args.level} best-segment loop: {problems[0]}")
        return 2
    setup = min(value[0] for key, value in worst.items() if key[1] == "setup")
    hold = min(value[0] for key, value in worst.items() if key[1] == "hold")
    corners = ", ".join(corner for corner, _ in args.corner)
    verdict = "PASS" if setup >= 0 and hold >= 0 else "FAIL"
    print(f"{verdict} {args.level} best-segment loop at {corners}: worst setup {setup:+.1f} ps, worst hold {hold:+.1f} ps")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
