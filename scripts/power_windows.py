"""Standard-cell power of one tile in the workload's full-load and idle windows, and their ratio."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, ".."))
sys.path.insert(0, HERE)
import scan_shift  # noqa: E402

WINDOWS = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def design_files(design, tile_design, netlist):
    """The top's RTL with the tile's own modules taken out, which the netlist replaces."""
    with open(os.path.join(ROOT, design)) as handle:
        top = json.load(handle)
    with open(os.path.join(ROOT, tile_design)) as handle:
        tile = json.load(handle)
    others = [path for path in top["files"] if path not in tile["files"]]
    text = "".join(open(os.path.join(ROOT, path)).read() for path in others)
    kept = []
    for path in tile["files"]:
        with open(os.path.join(ROOT, path)) as handle:
            source = handle.read()
        modules = re.findall(r"^\s*module\s+(\w+)", source, re.M)
        if re.search(r"^\s*package\b", source, re.M) or any(
                re.search(r"\b%s\b" % name, text) for name in modules if name != tile["top"]):
            kept.append(path)
    gates = [path for path in top["files"] if path not in tile["files"] or path in kept] + [netlist]
    return top["files"], gates, top["bench"]["files"]


def simulate(simulator, files, top, plusargs, folder, name):
    filelist = os.path.abspath(os.path.join(folder, f"{name}.f"))
    with open(filelist, "w") as handle:
        handle.write("\n".join(os.path.abspath(path if os.path.isabs(path) else os.path.join(ROOT, path))
                               for path in files) + "\n")
    command = simulator.format(filelist=filelist, top=top, plusargs=" ".join(plusargs))
    log_path = os.path.join(folder, f"{name}.log")
    log = open(log_path, "w")
    return subprocess.Popen(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=folder), log, log_path


def figures(log_path):
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    found = dict(re.findall(r"^FIGURE (\S+) (\S+)$", "\n".join(lines), re.M))
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" or "BENCH PASS" in [line.strip() for line in lines[-3:]]
    return found, passed and not any("BENCH FAIL" in line for line in lines)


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--tile-design", default="designs/fit_tile.json")
    parser.add_argument("--netlist", required=True, help="the tile's placed or final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the tile's layout of the same stage")
    parser.add_argument("--spef", default="", help="the tile's parasitics; without them, placement estimates")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--libs", required=True, help="Liberty of the power corner, separated by spaces")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cells", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--simulator", required=True, help="four-state simulator command with {filelist}, {top} and {plusargs}")
    parser.add_argument("--workload", default="+test=workload +period_ns=1.0")
    parser.add_argument("--instance", default="u_tile0")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--coverage", type=float, default=0.95, help="least share of pins with activity from the dump")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    def fail(reason, status=2):
        print(f"FAIL idle against full-load power: {reason}")
        return status

    try:
        for path in [args.netlist, args.def_file, args.sdc] + args.lef + args.model + args.libs.split() + ([args.spef] if args.spef else []):
            if not os.path.isfile(path):
                raise ValueError(f"missing input {path}")
        rtl, gates, bench = design_files(args.design, args.tile_design, args.netlist)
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
    missing = [name for pair in WINDOWS.values() for name in pair if name not in windows]
    if missing:
        return fail(f"the workload printed no FIGURE {missing[0]} (log {log_path})")

    # each window's activity, with the tiles as netlists
    runs = {}
    for window, (first, last) in WINDOWS.items():
        dump = os.path.join(out, f"{window}_raw.vcd")
        extra = [f"+dump_file={dump}", f"+dump_from_ns={windows[first]}", f"+dump_to_ns={windows[last]}"]
        files = [cells] + args.model + gates + bench + [os.path.join("tests", "power_dump_tb.sv")]
        runs[window] = simulate(args.simulator, files, "power_dump_tb", plusargs + extra, out, f"gates_{window}")
    for window, (process, log, log_path) in runs.items():
        status = process.wait()
        log.close()
        found, passed = figures(log_path)
        if status != 0 or not passed:
            return fail(f"the {window} window's netlist run did not pass (log {log_path})")
        if any(found.get(name) != windows[name] for pair in WINDOWS.values() for name in pair):
            return fail(f"the netlist run moved the windows (log {log_path})")
    try:
        for window, (first, last) in WINDOWS.items():
            raw = os.path.join(out, f"{window}_raw.vcd")
            rebase(raw, os.path.join(out, f"{window}.vcd"), int(windows[first]), int(windows[last]))
            os.unlink(raw)
    except (OSError, ValueError) as error:
        return fail(str(error))

    # power of each window
    sessions = {}
    for window in WINDOWS:
        env = dict(os.environ, POWER_LEFS=" ".join(os.path.abspath(path) for path in args.lef),
                   POWER_LIBS=" ".join(os.path.abspath(path) for path in args.libs.split()),
                   POWER_DEF=os.path.abspath(args.def_file), POWER_SDC=os.path.abspath(args.sdc),
                   POWER_SPEF=os.path.abspath(args.spef) if args.spef else "", PLATFORM_DIR=args.platform,
                   POWER_SCOPE=f"power_dump_tb/tb/dut/{args.instance}", POWER_VCD=os.path.join(out, f"{window}.vcd"),
                   POWER_WINDOW=window)
        log_path = os.path.join(out, f"power_{window}.log")
        log = open(log_path, "w")
        command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "power_windows.tcl")]
        sessions[window] = (subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT, cwd=out), log, log_path)
    power, coverage = {}, {}
    for window, (process, log, log_path) in sessions.items():
        status = process.wait()
        log.close()
        with open(log_path) as handle:
            text = handle.read()
        if status != 0 or f"power window {window} done" not in text:
            return fail(f"the {window} power session ended with status {status} (log {log_path})")
        body = text[text.index(f"power window {window}\n"):]
        total = next((TOTAL.match(line) for line in body.splitlines() if TOTAL.match(line)), None)
        counts = dict((name, int(count)) for name, count in re.findall(r"^(\w+)\s+(\d+)$", body, re.M))
        if not total or "vcd" not in counts:
            return fail(f"no total or annotation in the {window} power report (log {log_path})")
        power[window] = [float(value) for value in total.groups()]
        coverage[window] = counts["vcd"] / max(1, sum(counts.values()))

    for window in WINDOWS:
        internal, switching, leakage, total = power[window]
        first, last = WINDOWS[window]
        print(f"{window} {windows[first]} to {windows[last]} ns: {total * 1e3:.3f} mW (internal {internal * 1e3:.3f}, "
              f"switching {switching * 1e3:.3f}, leakage {leakage * 1e3:.4f}), {coverage[window]:.1%} of pins from the dump")
    low = min(coverage.values())
    if low < args.coverage:
        return fail(f"only {low:.1%} of the pins have activity from the dump, below {args.coverage:.0%}")
    ratio = power["idle"][3] / power["full"][3]
    basis = f"{args.instance} as its netlist, {'SPEF' if args.spef else 'placement-estimated wires'}"
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"{verdict} idle against full-load power: {ratio:.1%} (limit {args.limit:.1%}; {basis})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
