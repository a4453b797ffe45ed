"""Power of the whole block, the top's own cells and the eight tiles, in the workload's full-load and idle windows."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, ".."))
sys.path.insert(0, HERE)
import scan_shift  # noqa: E402

WINDOWS = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s*([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+(\S+)\s*$")
TOTALS = re.compile(r"^\d+ hits, \d+ superprimitives, \d+ checkpoints, \d+ cycles$")
RESET_CHECK = re.compile(r"^MISMATCH ready or valid outputs high in core reset at cycle (\d+)$")
CORE_RESET = re.compile(r"^CORE RESET from cycle (\d+)$")
ROOT_GATE = re.compile(r"^ROOT GATE (\w+\[\d+\]) enable known at cycle (\d+)$")
RESET_OUTPUTS = re.compile(r"^RESET OUTPUTS at cycle (\d+): dt_ready ([01xz]{8}) rpc_ready ([01xz]{2}) sp_valid ([01xz])$")
STARTS = {"unknown": "from an unknown start", "known": "from a known start"}
TILES = [f"u_tile{index}" for index in range(8)]
SRAM = re.compile(r"u_(dt|rpc)_sram\d+\.u_ram")


def design_files(design, netlists):
    """The RTL of the top, and the routed netlists with the packages that the bench imports."""
    with open(os.path.join(ROOT, design)) as handle:
        top = json.load(handle)
    packages = []
    for path in top["files"]:
        with open(os.path.join(ROOT, path)) as handle:
            if re.search(r"^\s*package\b", handle.read(), re.M):
                packages.append(path)
    return top["files"], packages + netlists, top["bench"]["files"]


def simulate(simulator, files, top, plusargs, folder, name):
    filelist = os.path.abspath(os.path.join(folder, f"{name}.f"))
    with open(filelist, "w") as handle:
        handle.write("\n".join(os.path.abspath(path if os.path.isabs(path) else os.path.join(ROOT, path))
                               for path in files) + "\n")
    command = simulator.format(filelist=filelist, top=top, plusargs=" ".join(plusargs))
    log_path = os.path.join(folder, f"{name}.log")
    log = open(log_path, "w")
    return subprocess.Popen(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=folder), log, log_path


def run_all(jobs, limit):
    """Start each job when fewer than limit run; each job's exit status and log, by its key."""
    waiting, running, done = list(jobs.items()), {}, {}
    while waiting or running:
        while waiting and len(running) < max(1, limit):
            key, begin = waiting.pop(0)
            running[key] = begin()
        for key, (process, log, log_path) in list(running.items()):
            if process.poll() is not None:
                log.close()
                done[key] = (process.returncode, log_path)
                del running[key]
        time.sleep(1)
    return {key: done[key] for key in jobs}


def figures(log_path):
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    found = dict(re.findall(r"^FIGURE (\S+) (\S+)$", "\n".join(lines), re.M))
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" or "BENCH PASS" in [line.strip() for line in lines[-3:]]
    return found, passed and not any("BENCH FAIL" in line for line in lines)


def missing_windows(found):
    return [name for pair in WINDOWS.values() for name in pair if name not in found]


def unexplained(lines):
    """Reset-output mismatches that an unknown enable at a feeder's root clock gate does not explain."""
    faults, known, waiting, recorded = [], {}, set(), set()

    def close_reset():
        faults.extend(f"the root gate of {name} never saw a known enable in core reset" for name in sorted(waiting))
        waiting.clear()
        known.clear()

    for line in lines:
        reset, gate, outputs, check = (pattern.match(line) for pattern in (CORE_RESET, ROOT_GATE, RESET_OUTPUTS, RESET_CHECK))
        if reset:
            close_reset()
        elif gate:
            known[gate.group(1)] = int(gate.group(2))
            waiting.discard(gate.group(1))
        elif outputs:
            cycle = int(outputs.group(1))
            recorded.add(cycle)
            values = [(f"dt_ready[{7 - index}]", value) for index, value in enumerate(outputs.group(2))]
            values += [(f"rpc_ready[{1 - index}]", value) for index, value in enumerate(outputs.group(3))]
            values.append(("sp_valid", outputs.group(4)))
            for name, value in values:
                if value == "0":
                    continue
                # the register's value in this cycle was loaded, if ever, at an edge before the gate's enable was known
                if value == "x" and name != "sp_valid" and known.get(name, cycle) >= cycle:
                    if name not in known:
                        waiting.add(name)
                    continue
                faults.append(f"{name} {value} at cycle {cycle}")
        elif check and int(check.group(1)) not in recorded:
            faults.append(f"no record of the outputs at cycle {check.group(1)}")
    close_reset()
    return faults


def netlist_run(log_path, rtl_log_path, tolerant=True):
    """A netlist run counts when it passes, or when a tolerant run fails only on reset-output checks that
    the root gates explain, with the RTL's totals; the faults come back in place of the errors otherwise."""
    found, passed = figures(log_path)
    if passed:
        return found, [], []
    with open(log_path) as handle:
        lines = [line.strip() for line in handle]
    with open(rtl_log_path) as handle:
        rtl_totals = [line.strip() for line in handle if TOTALS.match(line.strip())]
    errors = [line for line in lines if line.startswith(("MISMATCH", "ERROR", "FAIL")) or "Error" in line]
    totals = [line for line in lines if TOTALS.match(line)]
    others = [line for line in errors if not RESET_CHECK.match(line)]
    if not errors:
        return found, None, ["no BENCH PASS and no error"]
    if others or not tolerant:
        return found, None, others or errors
    if totals != rtl_totals or not rtl_totals:
        return found, None, ["the totals differ from the RTL's"]
    faults = unexplained(lines)
    if faults:
        return found, None, faults
    return found, errors, []


def rebase(source, target, start_ns, end_ns):
    """Copy a window's dump so that it starts at time 0 and ends at the window's end."""
    start, end = None, None
    with open(source) as inside, open(target, "w") as outside:
        in_body = False
        for line in inside:
            if not in_body:
                outside.write(line)
                if line.startswith("$enddefinitions"):
                    in_body = True
                    scale = 1000
                continue
            if line.startswith("#"):
                time = int(line[1:])
                if start is None:
                    start = time
                if time > start + (end_ns - start_ns) * scale:
                    break
                outside.write(f"#{time - start}\n")
                end = time
            elif line.startswith("$dumpoff"):
                break
            else:
                outside.write(line)
        if start is None:
            raise ValueError(f"{source} holds no value changes")
        if end - start != (end_ns - start_ns) * scale:
            outside.write(f"#{(end_ns - start_ns) * scale}\n")
    if start != start_ns * 1000:
        raise ValueError(f"{source} starts at {start} ps, not at {start_ns} ns")


def read_report(text, window):
    """Groups of the design report, instance rows and annotation counts of one window's session."""
    if f"power window {window}\n" not in text or f"power window {window} done" not in text:
        raise ValueError(f"the {window} report is cut short")
    body = text[text.index(f"power window {window}\n"):text.index(f"power window {window} done")]
    if "power instances\n" not in body or "power annotation\n" not in body:
        raise ValueError(f"the {window} report has no instance or annotation section")
    design, rest = body.split("power instances\n", 1)
    instances, annotation = rest.split("power annotation\n", 1)
    groups = {match.group(1): [float(value) for value in match.groups()[1:]]
              for match in map(GROUP.match, design.splitlines()) if match}
    missing = [name for name in ("Sequential", "Combinational", "Clock", "Macro", "Total") if name not in groups]
    if missing:
        raise ValueError(f"the {window} report has no {missing[0]} line")
    rows = {match.group(5).replace("\\", ""): [float(value) for value in match.groups()[:4]]
            for match in map(INSTANCE.match, instances.splitlines()) if match}
    # a timer that lists a hierarchical instance by its leaf cells gets their sum
    for tile in TILES:
        if tile not in rows:
            leaves = [values for name, values in rows.items() if name.startswith(f"{tile}/")]
            if leaves:
                rows[tile] = [sum(column) for column in zip(*leaves)]
    missing = [name for name in TILES if name not in rows]
    if missing:
        raise ValueError(f"the {window} report has no row for {missing[0]}")
    counts = dict((name, int(count)) for name, count in re.findall(r"^(\w+)\s+(\d+)$", annotation, re.M))
    if "vcd" not in counts:
        raise ValueError(f"the {window} report has no annotation counts")
    return groups, rows, counts


def figures_of(groups, rows, counts):
    cells_total = groups["Total"][3] - groups["Macro"][3]
    tiles = {name: rows[name][3] for name in TILES}
    return {
        "cells": cells_total, "clock": groups["Clock"][3], "logic": groups["Sequential"][3] + groups["Combinational"][3],
        "tiles": tiles, "top": cells_total - sum(tiles.values()), "sram_model": groups["Macro"][3],
        "srams": len([name for name in rows if SRAM.fullmatch(name)]), "coverage": counts["vcd"] / max(1, sum(counts.values())),
    }


def summarize(reports, windows, reset_errors, args):
    """reports and reset_errors are keyed by start and window; the limit holds for the idle share of each start."""
    def fail(reason, status=2):
        print(f"FAIL idle against full-load power: {reason}")
        return status

    # standard cells apart from the SRAMs, the clock tree apart from the other cells
    result = {key: figures_of(*report) for key, report in reports.items()}
    print(f"corner {args.corner}, routed netlists with SPEF, activity from simulations of the routed netlists "
          f"{STARTS['unknown']} and {STARTS['known']}")
    for (start, window), errors in reset_errors.items():
        if errors:
            cycles = ", ".join(RESET_CHECK.match(line).group(1) for line in errors)
            print(f"note: the {window} netlist run {STARTS[start]} failed the reset-output check in cycles {cycles}, "
                  f"on ready outputs whose root clock gates had no known enable yet")
    for (start, window), figure in result.items():
        first, last = WINDOWS[window]
        prefix = "" if start == "unknown" else f"{start} start, "
        print(f"{prefix}{window} {windows[first]} to {windows[last]} ns: standard cells {figure['cells'] * 1e3:.3f} mW "
              f"(clock tree {figure['clock'] * 1e3:.3f}, other cells {figure['logic'] * 1e3:.3f}); "
              f"top's own cells {figure['top'] * 1e3:.3f} mW; {figure['coverage']:.1%} of pins from the dump")
        print(f"{prefix}{window} tiles mW: " + ", ".join(f"{name} {value * 1e3:.3f}" for name, value in figure["tiles"].items()))
        print(f"{prefix}{window} SRAMs, estimate: {figure['srams']} in the netlist, {figure['sram_model'] * 1e3:.3f} mW from "
              f"their typical model, {figure['srams'] * args.sram_mw:.1f} mW at the specification's {args.sram_mw:g} mW each")
    if any(figure["srams"] != 10 for figure in result.values()):
        return fail("the power report does not list the ten SRAMs")
    low = min(figure["coverage"] for figure in result.values())
    if low < args.coverage:
        return fail(f"only {low:.1%} of the pins have activity from the dump, below {args.coverage:.0%}")
    if any((start, window) not in result for start in STARTS for window in WINDOWS):
        return fail("a start or a window has no power report")

    ratios = {}
    for start, words in STARTS.items():
        idle, full = result[(start, "idle")], result[(start, "full")]
        ratios[start] = idle["cells"] / full["cells"]
        print(f"idle share {words}: u_tile0 {idle['tiles']['u_tile0'] / full['tiles']['u_tile0']:.1%}, "
              f"top's own cells {idle['top'] / full['top']:.1%}, whole block {ratios[start]:.1%}")
    difference = ratios["unknown"] - ratios["known"]
    print(f"idle share of the whole block {STARTS['unknown']} less {STARTS['known']}: {difference * 100:+.2f} points "
          f"({ratios['unknown']:.2%} against {ratios['known']:.2%})")
    verdict = "PASS" if all(ratio <= args.limit for ratio in ratios.values()) else "FAIL"
    print(f"{verdict} idle against full-load power: {ratios['unknown']:.1%} of the block's standard-cell power "
          f"{STARTS['unknown']}, {ratios['known']:.1%} {STARTS['known']} "
          f"(limit {args.limit:.1%} for both; corner {args.corner}, SRAMs apart)")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top-netlist", required=True, help="the top's routed netlist")
    parser.add_argument("--top-spef", required=True, help="the top's parasitics")
    parser.add_argument("--netlist", required=True, help="the tile's routed netlist")
    parser.add_argument("--spef", required=True, help="the tile's parasitics, read for every tile instance")
    parser.add_argument("--libs", required=True, help="Liberty of the power corner, separated by spaces")
    parser.add_argument("--sram-lib", required=True, help="the SRAM's Liberty, which has a typical view only")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--sram-mw", type=float, default=3.0, help="power of one SRAM for IR analysis, in mW")
    parser.add_argument("--sdc", required=True, help="the top's functional constraints")
    parser.add_argument("--cells", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--simulator", required=True, help="four-state simulator command with {filelist}, {top} and {plusargs}")
    parser.add_argument("--known-simulator", required=True,
                        help="the same, with the netlists' registers started at known values")
    parser.add_argument("--parallel", type=int, default=2, help="most simulations or power sessions at once")
    parser.add_argument("--workload", default="+test=workload +period_ns=1.0")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--coverage", type=float, default=0.95, help="least share of pins with activity from the dump")
    parser.add_argument("--sta", default="sta", help="the timer, which reads this folder's Tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    def fail(reason, status=2):
        print(f"FAIL idle against full-load power: {reason}")
        return status

    try:
        inputs = [args.top_netlist, args.top_spef, args.netlist, args.spef, args.sdc, args.sram_lib] + args.model + args.libs.split()
        for path in inputs:
            if not os.path.isfile(path):
                raise ValueError(f"missing input {path}")
        rtl, gates, bench = design_files(args.design, [args.top_netlist, args.netlist])
        replaced = set().union(*[scan_shift.modules_of(path) for path in args.model]) if args.model else set()
        cells = scan_shift.cell_models(args.cells, os.path.join(out, "cells.v"), replaced)
    except (OSError, ValueError, KeyError) as error:
        return fail(str(error))
    plusargs = shlex.split(args.workload)

    # the windows, from the RTL
    process, log, log_path = simulate(args.simulator, args.model + rtl + bench, "spb_tb", plusargs, out, "rtl")
    status = process.wait()
    log.close()
    windows, passed = figures(log_path)
    if status != 0 or not passed:
        return fail(f"the RTL workload did not pass (log {log_path})")
    missing = missing_windows(windows)
    if missing:
        return fail(f"the workload printed no FIGURE {missing[0]} (log {log_path})")

    # each window's activity from each start, with the top and the tiles as routed netlists
    def simulation(start, window):
        first, last = WINDOWS[window]
        name = window if start == "unknown" else f"{window}_known"
        extra = [f"+dump_file={os.path.join(out, name + '_raw.vcd')}", f"+dump_from_ns={windows[first]}",
                 f"+dump_to_ns={windows[last]}"]
        files = [cells] + args.model + gates + bench + [os.path.join("tests", "power_dump_tb.sv")]
        simulator = args.simulator if start == "unknown" else args.known_simulator
        return lambda: simulate(simulator, files, "power_dump_tb", plusargs + extra, out, f"gates_{name}")

    runs = run_all({(start, window): simulation(start, window) for start in STARTS for window in WINDOWS}, args.parallel)
    reset_errors = {}
    for (start, window), (status, log_path) in runs.items():
        found, errors, faults = netlist_run(log_path, os.path.join(out, "rtl.log"), tolerant=start == "unknown")
        if errors is None or (status != 0 and not errors):
            return fail(f"the {window} window's netlist run {STARTS[start]} did not pass: "
                        f"{faults[0] if faults else f'exit {status}'} (log {log_path})")
        reset_errors[(start, window)] = errors
        if any(found.get(name) != windows[name] for pair in WINDOWS.values() for name in pair):
            return fail(f"the netlist run moved the windows (log {log_path})")
    dumps = {}
    try:
        for start in STARTS:
            for window, (first, last) in WINDOWS.items():
                name = window if start == "unknown" else f"{window}_known"
                raw = os.path.join(out, f"{name}_raw.vcd")
                dumps[(start, window)] = os.path.join(out, f"{name}.vcd")
                rebase(raw, dumps[(start, window)], int(windows[first]), int(windows[last]))
                os.unlink(raw)
    except (OSError, ValueError) as error:
        return fail(str(error))

    # power of each window from both dumps, the block flat with every tile's parasitics
    def session(window):
        env = dict(os.environ, POWER_LIBS=" ".join(os.path.abspath(path) for path in args.libs.split() + [args.sram_lib]),
                   POWER_NETLISTS=f"{os.path.abspath(args.top_netlist)} {os.path.abspath(args.netlist)}",
                   POWER_TOP="spb_top", POWER_SDC=os.path.abspath(args.sdc), POWER_SPEF=os.path.abspath(args.top_spef),
                   POWER_BLOCK_SPEF=" ".join(f"{tile} {os.path.abspath(args.spef)}" for tile in TILES),
                   POWER_SCOPE="power_dump_tb/tb/dut", POWER_INSTANCES=" ".join(TILES + ["*sram*"]), POWER_WINDOW=window,
                   POWER_VCDS=" ".join(f"{start} {dumps[(start, window)]}" for start in STARTS))
        command = shlex.split(args.sta) + ["-no_init", "-no_splash", "-exit", os.path.join(HERE, "power_windows.tcl")]

        def begin():
            log_path = os.path.join(out, f"power_{window}.log")
            log = open(log_path, "w")
            return subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT, cwd=out), log, log_path
        return begin

    reports = {}
    for window, (status, log_path) in run_all({window: session(window) for window in WINDOWS}, args.parallel).items():
        if status != 0:
            return fail(f"the {window} power session ended with status {status} (log {log_path})")
        try:
            with open(log_path) as handle:
                text = handle.read()
            for start in STARTS:
                reports[(start, window)] = read_report(text, f"{window} {start}")
        except (OSError, ValueError) as error:
            return fail(f"{error} (log {log_path})")

    return summarize(reports, windows, reset_errors, args)


if __name__ == "__main__":
    sys.exit(main())
