"""Flat timing of the top with every tile copy as its netlist and parasitics."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

from loop_slack import BEST_REGISTERS

HERE = os.path.dirname(os.path.abspath(__file__))
LINE = re.compile(r"^flat (\S+) (\S+) (\S+) (max|min) slack_ps (\S+) endpoint (\S+)$")
PORTS = re.compile(r"^ports (\S+) (\S+) (max|min) (from|to) slack_ps (\S+) endpoint (\S+)$")
LEVELS = re.compile(r"^levels (\S+) (\S+) (\S+) registers (\d+) mean_ps (\S+) spread_ps (\S+)$")
LOOP = re.compile(r"^loop (\S+) (max|min) (from|to) registers (\d+) slack_ps (\S+) endpoint (\S+) startpoint (\S+) depth (\d+) wires \{.*\}$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="spb_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True, help="the tile's final netlist")
    parser.add_argument("--instances", default=" ".join(f"u_tile{k}" for k in range(8)))
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBS"))
    parser.add_argument("--top-spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"))
    parser.add_argument("--block-spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"))
    parser.add_argument("--no-parasitics", action="store_true",
                        help="a trial on netlists before the clock tree: no SPEF, ideal clocks")
    parser.add_argument("--loop", action="store_true",
                        help="time the tiles' best-segment registers too, in the func mode")
    parser.add_argument("--levels", action="store_true",
                        help="print the mean clock arrival at the top's registers, at each tile's and at all, in the func mode")
    parser.add_argument("--jobs", type=int, default=4, help="most timer sessions at once")
    parser.add_argument("--sta", default="sta", help="the timer, which reads this folder's Tcl")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    top_spef, block_spef = dict(args.top_spef), dict(args.block_spef)

    problems = []
    inputs = [args.top_netlist, args.block_netlist] + [sdc for _, sdc in args.mode]
    for corner, libs in args.corner:
        inputs += libs.split()
        if not args.no_parasitics:
            if corner not in top_spef or corner not in block_spef:
                problems.append(f"no top and tile SPEF for corner {corner}")
                continue
            inputs += [top_spef[corner], block_spef[corner]]
    inputs += [path for path in list(top_spef.values()) + list(block_spef.values())]
    for path in inputs:
        if not os.path.isfile(path):
            problems.append(f"missing input {path}")
    if problems:
        print(f"FAIL {args.top} flat timing: {problems[0]}")
        return 2

    folder = args.out or tempfile.mkdtemp(prefix="flat_")
    os.makedirs(folder, exist_ok=True)
    runs, sessions = [], []
    for mode, sdc in args.mode:
        for corner, libs in args.corner:
            blocks = []
            if not args.no_parasitics:
                for instance in args.instances.split():
                    blocks += [instance, os.path.abspath(block_spef[corner])]
            env = {key: value for key, value in os.environ.items() if not key.startswith("FLOW_")}
            env.update(FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=args.top,
                       FLAT_LIBS=" ".join(os.path.abspath(lib) for lib in libs.split()),
                       FLAT_NETLISTS=" ".join(os.path.abspath(path) for path in (args.block_netlist, args.top_netlist)),
                       FLAT_SDC=os.path.relpath(sdc),
                       FLAT_TOP_SPEF="" if args.no_parasitics else os.path.abspath(top_spef[corner]),
                       FLAT_PROPAGATED="0" if args.no_parasitics else "1",
                       FLAT_BLOCK_SPEF=" ".join(blocks),
                       FLAT_LOOP_REGISTERS=BEST_REGISTERS if args.loop and mode == "func" else "",
                       FLAT_LEVELS="1" if args.levels and mode == "func" else "0")
            sessions.append((mode, corner, env))

    # a few sessions at a time: a flat session of the func mode holds some 6 to 10 GB
    command = [args.sta, "-no_init", "-no_splash", "-exit", os.path.join(HERE, "flat_timing.tcl")]
    for first in range(0, len(sessions), args.jobs):
        batch = []
        for mode, corner, env in sessions[first:first + args.jobs]:
            log_path = os.path.join(folder, f"flat_{mode}_{corner}.log")
            log = open(log_path, "w")
            batch.append((mode, corner, log_path, log, subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT)))
        for run in batch:
            run[4].wait()
        runs += batch

    worst = {}
    for mode, corner, log_path, log, process in runs:
        status = process.wait()
        log.close()
        with open(log_path) as handle:
            lines = handle.read().splitlines()
        if status != 0 or f"flat {mode} {corner} done" not in lines:
            problems.append(f"{mode} {corner} ended with status {status} before its last line (log {log_path})")
            continue
        results = [LINE.match(line) for line in lines if line.startswith("flat ") and not line.endswith(" done")]
        if not results or not all(results):
            problems.append(f"{mode} {corner}: a result line could not be read (log {log_path})")
            continue
        ports = [PORTS.match(line) for line in lines if line.startswith("ports ")]
        if len(ports) != 4 or not all(ports):
            problems.append(f"{mode} {corner}: the port paths' four lines could not be read (log {log_path})")
        else:
            for match in ports:
                _, _, delay, direction, slack, endpoint = match.groups()
                check = "setup" if delay == "max" else "hold"
                if slack == "none":
                    problems.append(f"{mode} {corner}: no {check} path {direction} the ports")
                    continue
                worst[(mode, corner, f"ports {direction}", check)] = (float(slack), endpoint)
        if args.levels and mode == "func":
            levels = [LEVELS.match(line) for line in lines if line.startswith("levels ")]
            groups = {match.group(3) for match in levels if match}
            if not levels or not all(levels) or not {"top", "all"} <= groups:
                problems.append(f"{mode} {corner}: the clock arrival lines could not be read (log {log_path})")
            else:
                for match in levels:
                    _, clock, group, count, mean, spread = match.groups()
                    print(f"levels {corner} {clock} {group}: {count} registers, mean {float(mean):.1f} ps, "
                          f"spread {float(spread):.1f} ps")
        if args.loop and mode == "func":
            loops = [LOOP.match(line) for line in lines if line.startswith("loop ")]
            if len(loops) != 4 or not all(loops):
                problems.append(f"{mode} {corner}: the loop's four lines could not be read (log {log_path})")
            else:
                for match in loops:
                    _, delay, direction, count, slack, endpoint, startpoint, depth = match.groups()
                    check = "setup" if delay == "max" else "hold"
                    if slack == "none":
                        problems.append(f"{mode} {corner}: no loop {check} path {direction} the registers")
                        continue
                    print(f"loop {corner} {check} {float(slack):+.1f} ps {direction} {count} registers, "
                          f"from {startpoint} to {endpoint}, depth {depth}")
        for match in results:
            _, _, clock, delay, slack, endpoint = match.groups()
            check = "setup" if delay == "max" else "hold"
            if slack == "none":
                problems.append(f"{mode} {corner}: no {check} path to {clock}")
                continue
            worst[(mode, corner, clock, check)] = (float(slack), endpoint)

    for (mode, corner, clock, check), (slack, endpoint) in sorted(worst.items()):
        print(f"{mode} {corner} {clock} {check} {slack:+.1f} ps at {endpoint}")
    if problems:
        print(f"FAIL {args.top} flat timing: {problems[0]}")
        return 2
    setup = min(slack for key, (slack, _) in worst.items() if key[3] == "setup")
    hold = min(slack for key, (slack, _) in worst.items() if key[3] == "hold")
    basis = "ideal clocks without parasitics, a trial" if args.no_parasitics else "with SPEF"
    verdict = "PASS" if setup >= 0 and hold >= 0 else "FAIL"
    modes = ", ".join(mode for mode, _ in args.mode)
    corners = ", ".join(corner for corner, _ in args.corner)
    print(f"{verdict} {args.top} flat timing ({modes} at {corners}, {basis}): worst setup {setup:+.1f} ps, worst hold {hold:+.1f} ps")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
