"""Hold buffers of a layout split by the class of endpoint that each one serves, with the clock arrivals behind them."""

import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SECTIONS = ("clocks", "buffers", "scan")
CLASSES = ("scan", "scan_enable", "crossing", "input_port", "output_port", "tile_port", "sram_pin")
LIMIT = 0.05


def absolute(paths):
    return " ".join(os.path.abspath(path) for path in paths.split())


def session(corner, libs, args):
    env = dict(os.environ, FLOW_SCAN_FREE="1", HOLD_CORNER=corner, HOLD_OUT=os.path.abspath(args.out),
               HOLD_ODB=os.path.abspath(args.odb), HOLD_SPEF=absolute(args.spef or ""),
               HOLD_SDC=os.path.abspath(args.sdc), HOLD_LEFS=absolute(" ".join(args.lef)), HOLD_LIBS=absolute(libs),
               PLATFORM_DIR=args.platform)
    log = open(os.path.join(args.out, f"hold_split_{corner}.log"), "w")
    command = [args.layout, "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
               os.path.join(HERE, "hold_split.tcl")]
    return subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT, cwd=os.path.join(HERE, "..")), log


def table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def source_of(pin):
    """A register's name without bit indices and cell suffix, as the RTL names it."""
    name = pin.rsplit("/", 1)[0].replace("\\", "")
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[[0-9]+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed, clocked or routed database of the top")
    parser.add_argument("--spef", help="extracted wires; without them the placement is estimated")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--layout", required=True, help="command of the layout tool that reads the database")
    parser.add_argument("--threads", type=int, default=2, help="threads of each corner's session")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share of hold buffers among the cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    for path in [args.odb, args.sdc] + args.lef + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            problems.append(f"missing input {path}")
    for corner, libs in args.corner:
        problems += [f"missing Liberty {lib}" for lib in libs.split() if not os.path.isfile(lib)]
    if problems:
        print(f"FAIL hold split: {problems[0]}")
        return 2
    os.makedirs(args.out, exist_ok=True)

    runs = {corner: session(corner, libs, args) for corner, libs in args.corner}
    cells, buffers, clocks, links = {}, {}, {}, {}
    for corner, (process, log) in runs.items():
        status = process.wait()
        log.close()
        with open(log.name) as handle:
            text = handle.read()
        missing = [name for name in SECTIONS if f"hold_split section {name} {corner}" not in text]
        if status != 0 or missing or f"hold_split done {corner}" not in text:
            problems.append(f"{corner}: status {status}, sections missing {missing or 'none'} (log {log.name})")
            continue
        match = re.search(r"^cells (\d+) hold_buffers (\d+)", text, re.M)
        if not match:
            problems.append(f"{corner}: no cell count in {log.name}")
            continue
        cells[corner], buffers[corner] = int(match.group(1)), int(match.group(2))
        clocks[corner] = table(os.path.join(args.out, f"clocks_{corner}.tsv"))
        links[corner] = table(os.path.join(args.out, f"scan_links_{corner}.tsv"))
        rows = table(os.path.join(args.out, f"buffers_{corner}.tsv"))
        if len(rows) != buffers[corner]:
            problems.append(f"{corner}: {len(rows)} rows for {buffers[corner]} hold buffers")
        runs[corner] = {row["buffer"]: row for row in rows}
    if problems:
        for problem in problems:
            print(f"FAIL hold split: {problem}")
        return 2

    # each buffer takes the class of its worst early path over the corners
    corners = [corner for corner, _ in args.corner]
    merged = {}
    for corner in corners:
        for name, row in runs[corner].items():
            if row["class"] == "unconstrained":
                continue
            if name not in merged or float(row["slack"]) < float(merged[name]["slack"]):
                merged[name] = dict(row, corner=corner)
    if not merged:
        print("FAIL hold split: no hold buffer was classified")
        return 2

    total = buffers[corners[0]]
    stdcells = cells[corners[0]]
    counts = collections.Counter(row["class"] for row in merged.values())
    unclassified = total - len(merged)
    lines = [f"layout {args.odb}", f"wires {'extracted ' + args.spef if args.spef else 'placement estimate'}",
             f"cells {stdcells} hold buffers {total} ({100.0 * total / stdcells:.1f}%), limit {100 * args.limit:.0f}%", ""]
    lines.append("class               buffers   share   binding corner " + " ".join(corners))
    for name, count in sorted(counts.items(), key=lambda item: -item[1]):
        by_corner = collections.Counter(row["corner"] for row in merged.values() if row["class"] == name)
        lines.append(f"{name:<20}{count:>8}{100.0 * count / total:>7.1f}%   " + " ".join(f"{by_corner[c]:>6}" for c in corners))
    if unclassified:
        lines.append(f"{'unconstrained':<20}{unclassified:>8}")

    # clock arrival at each kind of clock pin
    for corner in corners:
        lines += ["", f"clock arrival at {corner} (ps): clock, pins, early min, early mean, late mean, late max, skew"]
        for row in clocks[corner]:
            lines.append(f"  {row['clock']:<9}{row['kind']:<9}{row['pins']:>6}  {row['early_min']:>7}{row['early_mean']:>8}"
                         f"{row['late_mean']:>8}{row['late_max']:>8}{row['skew']:>8}")

    # scan links by shared leaf and by the arrival difference of capture and launch
    for corner in corners:
        registered = [row for row in links[corner] if row["from_kind"] == "register" and row["difference"]]
        lines += ["", f"scan links at {corner}: from a register, by clock leaf and by capture late minus launch early"]
        for same, label in (("1", "same leaf"), ("0", "other leaf")):
            group = [row for row in registered if row["same_leaf"] == same]
            held = sum(int(row["hold_buffers"]) for row in group)
            lines.append(f"  {label:<11}{len(group):>7} links {held:>6} hold buffers")
        bins = collections.defaultdict(lambda: [0, 0])
        for row in registered:
            step = int(float(row["difference"]) // 10) * 10
            bins[step][0] += 1
            bins[step][1] += int(row["hold_buffers"])
        for step in sorted(bins):
            count, held = bins[step]
            lines.append(f"  {step:>4} to {step + 10:<4} ps {count:>7} links {held:>6} hold buffers {held / count:>6.2f} each")

    # crossings by the RTL registers at both ends
    pairs = collections.Counter()
    for row in merged.values():
        if row["class"] == "crossing":
            pairs[(row["launch"], source_of(row["startpoint"]), source_of(row["endpoint"]))] += 1
    lines += ["", "crossings by launch clock and registers: buffers, launch, from, to"]
    for (launch, start, end), count in pairs.most_common(40):
        lines.append(f"  {count:>6} {launch:<9}{start} -> {end}")
    if len(pairs) > 40:
        lines.append(f"  {sum(pairs.values()) - sum(count for _, count in pairs.most_common(40))} more in crossings.tsv")

    with open(os.path.join(args.out, "crossings.tsv"), "w") as handle:
        handle.write("buffers\tlaunch\tfrom\tto\n")
        for (launch, start, end), count in pairs.most_common():
            handle.write(f"{count}\t{launch}\t{start}\t{end}\n")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump({"cells": stdcells, "hold_buffers": total, "classes": dict(counts), "unconstrained": unclassified},
                  handle, indent=1)
    print("\n".join(lines))

    share = total / stdcells
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"{verdict} hold buffers {total} of {stdcells} cells ({100.0 * share:.1f}%, limit {100 * args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
