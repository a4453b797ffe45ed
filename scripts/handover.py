"""Checks of a level's hand-off files, and the hand-over figures gathered from the check outputs."""

import argparse
import os
import re
import shutil
import sys
import tempfile

CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
MODES = {"func": "0", "shift": "1"}
LOOP = re.compile(r"^loop (\S+) (max|min) (from|to) registers (\d+) slack_ps (\S+) endpoint (\S+)"
                  r"(?: startpoint (\S+) depth (\d+))?")
READ = re.compile(r"^read (\S+\.(?:def|v)) ")
WINDOW = re.compile(r"^(full|idle) (\d+) to (\d+) ns: standard cells ([0-9.]+) mW")
SHARE = re.compile(r"^(PASS|FAIL) idle against full-load power: ([0-9.]+)% of the block's")


class Unreadable(Exception):
    pass


def text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# hand-off folder of one level

def liberty_pins(content):
    return set(re.findall(r'^\s*pin\("([^"]+)"\)', content, re.M))


def clock_to_output(content, pin, path):
    block = re.search(r'pin\("%s"\)(.*?)\n    pin\(' % re.escape(pin), content, re.S)
    if not block:
        block = re.search(r'pin\("%s"\)(.*)' % re.escape(pin), content, re.S)
    if not block:
        raise Unreadable(f"{path} has no pin {pin}")
    arc = re.search(r"timing_type : rising_edge;.*?cell_rise\([^)]*\) \{\s*values\(\"([0-9.]+)", block.group(1), re.S)
    if not arc:
        raise Unreadable(f"{path} has no clock-to-output arc at {pin}")
    return float(arc.group(1))


def check_views(args):
    folder, cell = args.dir, args.cell
    faults, figures = [], {}
    names = [f"{cell}.gds", f"{cell}.v", f"{cell}.spef", f"{cell}.lef"]
    names += [f"{cell}_{corner}.lib" for corner in CORNERS] + [f"{cell}_{mode}.sdc" for mode in MODES]
    for name in names:
        if not os.path.isfile(os.path.join(folder, name)):
            raise Unreadable(f"missing {os.path.join(folder, name)}")

    pins = {}
    for corner, (voltage, temperature) in CORNERS.items():
        path = os.path.join(folder, f"{cell}_{corner}.lib")
        content = text(path)
        found = re.search(r"nom_voltage : ([0-9.]+);", content), re.search(r"nom_temperature : (-?[0-9.]+);", content)
        if not all(found):
            raise Unreadable(f"{path} names no nominal voltage or temperature")
        if abs(float(found[0].group(1)) - voltage) > 1e-6 or abs(float(found[1].group(1)) - temperature) > 1e-6:
            faults.append(f"{path} is at {found[0].group(1)} V, {found[1].group(1)} C, not the {corner} corner")
        if f"library ({cell}_{corner})" not in content:
            faults.append(f"{path} does not name the library {cell}_{corner}")
        figures[corner] = clock_to_output(content, args.pin, path)
        pins[corner] = liberty_pins(content)
    if not figures["FF"] < figures["TT"] < figures["SS"]:
        faults.append(f"clock to {args.pin} is not fastest at FF and slowest at SS: "
                      + ", ".join(f"{corner} {value:.1f} ps" for corner, value in figures.items()))
    if not pins["SS"] == pins["TT"] == pins["FF"]:
        faults.append("the three corners' views have different pins")

    lef = text(os.path.join(folder, f"{cell}.lef"))
    if f"MACRO {cell}\n" not in lef:
        faults.append(f"the LEF holds no macro {cell}")
    layers = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", lef, re.S | re.M):
        for layer in set(re.findall(r"LAYER (\S+) ;", body)):
            layers.setdefault(layer, set()).add(name)
    signal = set().union(*layers.values()) - {"VDD", "VSS"} if layers else set()
    if signal != pins["SS"]:
        missing = sorted(pins["SS"] ^ signal)
        faults.append(f"{len(missing)} pins differ between the LEF and the Liberty views, such as {missing[0]}")

    for mode, value in MODES.items():
        path = os.path.join(folder, f"{cell}_{mode}.sdc")
        content = text(path)
        if f"set_case_analysis {value} [get_ports {{scan_en}}]" not in content:
            faults.append(f"{path} does not hold scan_en at {value}")
        if "set_propagated_clock" not in content or "-reference_pin" not in content:
            faults.append(f"{path} is not written behind the tree (no propagated clock or reference pin)")
        if re.search(r"set_driving_cell -library", content):
            faults.append(f"{path} binds its drivers to one corner's library")
    if f'*DESIGN "{cell}"' not in text(os.path.join(folder, f"{cell}.spef"))[:2000]:
        faults.append(f"the SPEF does not describe {cell}")
    if not re.search(r"^module %s\b" % re.escape(cell), text(os.path.join(folder, f"{cell}.v")), re.M):
        faults.append(f"the netlist has no module {cell}")

    print(f"{cell}: clock to {args.pin} at the first table entry: "
          + ", ".join(f"{corner} {value:.1f} ps" for corner, value in figures.items()))
    print(f"{cell}: pins by layer: " + ", ".join(f"{layer} {len(names)}" for layer, names in sorted(layers.items())))
    for fault in faults:
        print(f"fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} {cell} hand-off views: {len(faults)} faults")
    return 1 if faults else 0


# hand-over figures

def loop_figures(path, corner):
    """The worst setup and hold path from or to the best-segment registers in one session's log."""
    content = text(path)
    layout = next((m.group(1) for m in map(READ.match, content.splitlines()) if m), None)
    worst = {}
    for line in content.splitlines():
        found = LOOP.match(line.strip())
        if not found or found.group(1) != corner or found.group(5) == "none":
            continue
        check = "setup" if found.group(2) == "max" else "hold"
        slack = float(found.group(5))
        if check not in worst or slack < worst[check]["slack"]:
            worst[check] = {"slack": slack, "endpoint": found.group(6), "startpoint": found.group(7),
                            "depth": found.group(8), "layout": layout}
    return worst


def power_figures(path):
    content = text(path)
    windows = {m.group(1): m for m in map(WINDOW.match, content.splitlines()) if m}
    share = next((m for m in map(SHARE.match, content.splitlines()) if m), None)
    return windows, share


def table(args):
    rows, missing = [], []

    def add(figure, value, path_text, source):
        if value is None:
            missing.append(f"{figure} ({source})")
            value = "missing"
        rows.append((figure, value, path_text, source))

    for basis, folder, pattern in (("final tile with its SPEF", args.loop, "loop_{corner}.log"),
                                   ("flat hierarchy", args.flat, "flat_func_{corner}.log")):
        for corner in ("SS", "FF"):
            source = os.path.join(folder, pattern.format(corner=corner))
            try:
                worst = loop_figures(source, corner)
            except Unreadable:
                worst = {}
            for check in ("setup", "hold"):
                figure = f"loop {check}, {corner}, {basis}"
                found = worst.get(check)
                if not found:
                    add(figure, None, "", source)
                    continue
                where = f"{source} ({found['layout']})" if found["layout"] else source
                if not found["startpoint"]:
                    missing.append(f"{figure}: startpoint and logic depth ({source})")
                    path_text = f"missing startpoint and depth, to ``{found['endpoint']}``"
                else:
                    path_text = f"``{found['startpoint']}`` to ``{found['endpoint']}``, {found['depth']} cells"
                add(figure, f"{found['slack']:+.1f} ps", path_text, where)

    try:
        windows, share = power_figures(args.power)
    except Unreadable:
        windows, share = {}, None
    for window in ("full", "idle"):
        found = windows.get(window)
        value = f"{float(found.group(4)):.3f} mW" if found else None
        span = f"{found.group(2)} to {found.group(3)} ns" if found else ""
        add(f"{window} load, whole block, standard cells", value, span, args.power)
    add("idle over full load, whole block", f"{float(share.group(2)):.1f}%" if share else None, "", args.power)

    lines = ["Hand-over figures", "=================", "",
             "This page is generated by ``scripts/handover.py table`` from the check outputs named",
             "in each row. Change the checks and run the script again, rather than editing it.",
             "The loop figures are the worst paths from or to the best-segment registers. The",
             "power figures are at the typical corner, with the SRAMs apart.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - figure", "     - value", "     - path or window", "     - source"]
    for figure, value, path_text, source in rows:
        lines += [f"   * - {figure}", f"     - {value}", f"     - {path_text}".rstrip(), f"     - ``{source}``"]
    if missing:
        lines += ["", "Missing figures", "---------------", ""]
        lines += [f"- {item}" for item in missing]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for figure, value, path_text, source in rows:
        print(f"{figure}: {value} {path_text.replace('``', '')}".rstrip())
    for item in missing:
        print(f"missing: {item}")
    if missing:
        print(f"FAIL hand-over figures: {len(missing)} missing, written to {args.out}")
        return 1
    print(f"PASS hand-over figures: {len(rows)} figures written to {args.out}")
    return 0


# self-test: a complete set passes, and each damage must fail

def self_test(args):
    work = tempfile.mkdtemp(prefix="handover_")
    loop, flat = os.path.join(work, "loop"), os.path.join(work, "flat")
    os.makedirs(loop)
    os.makedirs(flat)
    for folder, pattern in ((loop, "loop_{}.log"), (flat, "flat_func_{}.log")):
        for corner in ("SS", "FF"):
            with open(os.path.join(folder, pattern.format(corner)), "w") as stream:
                stream.write("read build/flow/fit_tile/final/final.def generated-by: test\n")
                for delay, slack in (("max", 200.0), ("min", 10.0)):
                    for direction in ("from", "to"):
                        stream.write(f"loop {corner} {delay} {direction} registers 366 slack_ps {slack} endpoint a/D "
                                     f"startpoint b/CLK depth 12 wires {{spef}}\n")
    power = os.path.join(work, "power.txt")
    with open(power, "w") as stream:
        stream.write("full 1530 to 2280 ns: standard cells 120.000 mW (clock tree 30.0, other cells 90.0)\n"
                     "idle 4871 to 7371 ns: standard cells 12.000 mW (clock tree 6.0, other cells 6.0)\n"
                     "PASS idle against full-load power: 10.0% of the block's standard-cell power\n")

    def run(note):
        options = argparse.Namespace(loop=loop, flat=flat, power=power, out=os.path.join(work, "handover.rst"))
        status = table(options)
        print(f"self-test, {note}: exit {status}")
        return status

    results = [run("complete") == 0]
    os.rename(os.path.join(flat, "flat_func_FF.log"), os.path.join(flat, "gone.log"))
    results.append(run("flat FF log removed") == 1)
    os.rename(os.path.join(flat, "gone.log"), os.path.join(flat, "flat_func_FF.log"))
    path = os.path.join(loop, "loop_SS.log")
    with open(path) as stream:
        content = stream.read()
    with open(path, "w") as stream:
        stream.write(re.sub(r" startpoint \S+ depth \d+", "", content))
    results.append(run("startpoints dropped") == 1)
    with open(path, "w") as stream:
        stream.write(content)
    with open(power, "w") as stream:
        stream.write("full 1531 to 2281 ns: 19.200 mW (internal 12.400, switching 6.650, leakage 0.0775)\n")
    results.append(run("power of one tile only") == 1)

    # a hand-off folder whose fast view is the slow one
    if args.views:
        copy = os.path.join(work, "views")
        shutil.copytree(args.views, copy)
        cell = args.cell
        shutil.copy(os.path.join(copy, f"{cell}_SS.lib"), os.path.join(copy, f"{cell}_FF.lib"))
        status = check_views(argparse.Namespace(dir=copy, cell=cell, pin=args.pin))
        print(f"self-test, the slow view copied as the fast one: exit {status}")
        results.append(status == 1)
    shutil.rmtree(work)
    verdict = "PASS" if all(results) else "FAIL"
    print(f"{verdict} hand-over self-test: {sum(results)} of {len(results)} damages found or sets passed")
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="check one level's hand-off folder")
    views.add_argument("--dir", required=True)
    views.add_argument("--cell", required=True)
    views.add_argument("--pin", required=True, help="an output whose clock-to-output arc is compared across corners")
    figures = commands.add_parser("table", help="gather the hand-over figures into a page")
    figures.add_argument("--loop", default="build/scripts/loop", help="folder of the loop check on the final tile")
    figures.add_argument("--flat", default="build/scripts/flat", help="folder of the flat timing check")
    figures.add_argument("--power", default="build/scripts/power/result.txt", help="the power check's printed result")
    figures.add_argument("--out", default="doc/handover.rst")
    test = commands.add_parser("self-test", help="damaged inputs must fail")
    test.add_argument("--views", help="a level's hand-off folder to damage")
    test.add_argument("--cell", default="fit_tile")
    test.add_argument("--pin", default="seg_valid")
    args = parser.parse_args()
    try:
        if args.command == "views":
            return check_views(args)
        if args.command == "table":
            return table(args)
        return self_test(args)
    except Unreadable as error:
        print(f"FAIL {args.command}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
