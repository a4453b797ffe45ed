"""The floorplan and scan check must pass a good layout and fail each damaged copy of it."""

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_check  # noqa: E402


def nets_start(text):
    return text.index("\nNETS ")


def statement_of(text, pattern, start=0):
    """Span of the DEF statement (from '- ' to ';') in which the pattern first matches after start."""
    match = re.search(pattern, text[start:], re.S)
    if not match:
        raise ValueError(f"nothing matches {pattern}")
    at = start + match.start()
    begin = text.rindex("\n    - ", 0, at) + 1
    end = text.index(";", at)
    return begin, end


def move_pin_south(text):
    match = re.search(r"(- hit_valid \+ NET hit_valid.*?\+ FIXED \( )(-?\d+) (-?\d+)( \) )N", text, re.S)
    return text[:match.start()] + match.group(1) + match.group(2) + " 120" + match.group(4) + "S" + text[match.end():], \
        "pin hit_valid is on the S edge"


def cut_chain(text):
    match = re.search(r"\( (\S+) SI \)", text[nets_start(text):])
    start = nets_start(text) + match.start()
    return text[:start] + text[start + len(match.group(0)):], "chain"


def shift_supply_pin(text):
    match = re.search(r"(- VDD \+ NET VDD.*?\+ LAYER M6 \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)", text, re.S)
    low, high = int(match.group(2)) + 8, int(match.group(4)) + 8
    return text[:match.start()] + match.group(1) + str(low) + match.group(3) + str(high) + text[match.end():], \
        "off the M6 tracks"


def supply_pin_on_m5(text):
    match = re.search(r"- VSS \+ NET VSS.*?\+ LAYER (M6)", text, re.S)
    return text[:match.start(1)] + "M5" + text[match.end(1):], "supply pin VSS has a shape on M5"


def drop_enable(text):
    match = re.search(r"\( (\S+\$_DFF\S*) SE \)", text[nets_start(text):])
    start = nets_start(text) + match.start()
    return text[:start] + text[start + len(match.group(0)):], "SE is not on scan_en"


def route_on(layer, x, y):
    def damage(text):
        begin, end = statement_of(text, r"\( \S+ SI \)", nets_start(text))
        wire = f"\n      + ROUTED {layer} ( {x} {y} ) ( {x + 4000} * )"
        return text[:end] + wire + text[end:], f"on {layer}"
    damage.__name__ = f"route_on_{layer}"
    return damage


def route_net_on(net, layer, x, y, expected):
    def damage(text):
        begin, end = statement_of(text, r"%s \( PIN " % re.escape(net), nets_start(text))
        wire = f"\n      + ROUTED {layer} ( {x} {y} ) ( {x + 4000} * )"
        return text[:end] + wire + text[end:], expected
    damage.__name__ = f"route_{net.split('[')[0]}_on_{layer}_at_{x}_{y}"
    return damage


def strip_wire(text):
    begin, end = statement_of(text, r"\( \S+ SI \)", nets_start(text))
    wire = "\n      + ROUTED M7 ( 300016 200 ) ( * 900 )"
    return text[:end] + wire + text[end:], "in an edge strip away from its pins"


def band_wire(text):
    """M7 over the band between the tile rows is allowed: no new fault."""
    begin, end = statement_of(text, r"\( \S+ SI \)", nets_start(text))
    wire = "\n      + ROUTED M7 ( 300016 110000 ) ( * 140000 )"
    return text[:end] + wire + text[end:], None


def via_to_m8(text):
    begin, end = statement_of(text, r"\( \S+ SI \)", nets_start(text))
    wire = "\n      + ROUTED M7 ( 300016 120000 ) VIA78"
    return text[:end] + wire + text[end:], "via VIA78 up to M8, above M7"


def pin_off_edge(text):
    match = re.search(r"(- dt_data\[0\] \+ NET dt_data\[0\].*?\+ FIXED \( -?\d+ )35( \) N)", text, re.S)
    return text[:match.start()] + match.group(1) + "700" + match.group(2) + text[match.end():], \
        "pin dt_data[0] on M7 lies in an edge strip away from the die edge"


def clock_from_logic(text):
    nets = nets_start(text)
    match = re.search(r"\( (\S+\$_DFF\S*) CLK \)", text[nets:])
    flop = match.group(1)
    clock_at = nets + match.start()
    text = text[:clock_at] + text[clock_at + len(match.group(0)):]
    begin, end = statement_of(text, r"\( %s D \)" % re.escape(flop), nets)
    return text[:end] + f" ( {flop} CLK )" + text[end:], "holds flops clocked by"


def drop_rows(text):
    rows = re.findall(r"^ROW .*\n", text, re.M)
    for row in rows[: len(rows) // 10]:
        text = text.replace(row, "", 1)
    return text, "starting utilization"


def drop_cells(text):
    cells = re.findall(r"^    - \S+ \S+_ASAP7_75t_\w+ ;\n", text, re.M)
    for cell in cells[::8]:
        text = text.replace(cell, "", 1)
    return text, "starting utilization"


def settings_off(text):
    return re.sub(r"^(\s*set utilization\s+)[\d.]+", r"\g<1>0.60", text, flags=re.M), "utilization setting 0.6"


def turn_tile(text):
    return re.sub(r"(- u_tile5 fit_tile \+ FIXED \( -?\d+ -?\d+ \) )FS", r"\1N", text), "tile u_tile5 is N, not FS"


def turn_sram(text):
    return re.sub(r"(- u_dt_sram1\.u_ram fakeram7_256x32 \+ FIXED \( -?\d+ -?\d+ \) )N", r"\1E", text), \
        "u_dt_sram1.u_ram is E, not upright"


def mirror_sram(text):
    return re.sub(r"(- u_rpc_sram0\.u_ram fakeram7_256x32 \+ FIXED \( -?\d+ -?\d+ \) )N", r"\1FN", text), \
        "u_rpc_sram0.u_ram has its pins facing E, not W"


def swap_srams(first, second, expected):
    def damage(text):
        pattern = r"(- %s fakeram7_256x32 \+ FIXED )(\( -?\d+ -?\d+ \))"
        a = re.search(pattern % re.escape(first), text)
        b = re.search(pattern % re.escape(second), text)
        text = text.replace(a.group(0), a.group(1) + "@B@").replace(b.group(0), b.group(1) + a.group(2))
        return text.replace("@B@", b.group(2)), expected
    damage.__name__ = f"swap_{first.split('.')[0]}_{second.split('.')[0]}"
    return damage


def end_on_synchronizer(text):
    """Rename the last flop of chain 8 so that it reads as a synchronizer's first stage."""
    nets = nets_start(text)
    port = re.search(r"- scan_out\[8\] \+ NET (\S+)", text).group(1)
    chain_end = re.search(r"^    - %s (.*?);" % re.escape(port), text[nets:], re.S | re.M).group(1)
    flop = None
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", chain_end):
        if pin == "QN":
            flop = inst
    while flop is None:
        driver = re.search(r"\( (\S+) Y \)", chain_end).group(1)
        source = re.search(r"^    - (\S+) [^;]*\( %s A \)" % re.escape(driver), text[nets:], re.M)
        chain_end = text[nets + source.start():text.index(";", nets + source.start())]
        flop = next((inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", chain_end) if pin == "QN"), None)
    name = "u_spare.u_sync.first$_DFF_P_"
    return text.replace(flop + " ", name + " "), "ends on the synchronizer stage"


def settings_file(path):
    """A folder of flow settings stands for the first of its files that sets the utilization."""
    if not os.path.isdir(path):
        return path
    candidates = [os.path.join(path, name) for name in ("settings.tcl", "floorplan.tcl")]
    return floorplan_check.read_setting(candidates, "utilization")[1] or candidates[0]


def run_case(name, level, inputs, key, damage, lefs, blocks, good_faults, results):
    source = inputs[key]
    with open(source) as handle:
        text, expected = damage(handle.read())
    suffix = ".tcl" if key == "settings" else ".def"
    with tempfile.NamedTemporaryFile("w", suffix=suffix, delete=False) as handle:
        handle.write(text)
    damaged = dict(inputs, **{key: handle.name})
    try:
        faults, _ = floorplan_check.check(damaged["def"], lefs, level, damaged["floorplan"], [damaged["settings"]], blocks)
    finally:
        os.unlink(handle.name)
    if expected is None:
        new = [fault for fault in faults if fault not in good_faults]
        if new:
            print(f"FAIL {level} {name} brings a fault: {new[0]}")
        else:
            print(f"ok   {level} {name} passes")
        results.append(not new)
        return
    caught = [fault for fault in faults if expected in fault and fault not in good_faults]
    if caught:
        print(f"ok   {level} {name} fails: {caught[0]}")
        results.append(True)
    else:
        print(f"FAIL {level} {name} was not caught: {faults[:3]}")
        results.append(False)


TILE_CASES = [
    ("def", move_pin_south), ("def", cut_chain), ("def", shift_supply_pin), ("def", supply_pin_on_m5),
    ("def", drop_enable), ("def", route_on("M7", 2000, 2000)), ("def", clock_from_logic),
    ("floorplan", drop_rows), ("settings", settings_off),
]

TOP_CASES = [
    ("def", turn_tile), ("def", turn_sram), ("def", mirror_sram),
    ("def", swap_srams("u_dt_sram0.u_ram", "u_dt_sram1.u_ram", "not in order from the band")),
    ("def", swap_srams("u_dt_sram2.u_ram", "u_rpc_sram0.u_ram", "not in the channel")),
    ("def", route_on("M8", 300000, 120000)), ("def", via_to_m8), ("def", strip_wire),
    ("def", route_net_on("dt_data[0]", "M7", 300016, 200, "net dt_data[0] runs on M7 in an edge strip away from its pins")),
    ("def", pin_off_edge), ("def", band_wire),
    ("def", end_on_synchronizer), ("floorplan", drop_cells), ("settings", settings_off),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--tile", nargs=3, metavar=("DEF", "FLOORPLAN", "SETTINGS"), required=True)
    parser.add_argument("--top", nargs=4, metavar=("DEF", "FLOORPLAN", "SETTINGS", "TILE_LEF"))
    args = parser.parse_args()
    results = []

    levels = [("fit_tile", args.tile, args.lef, [], TILE_CASES)]
    if args.top:
        blocks = [f"fit_tile={args.tile[0]}"]
        levels.append(("spb", args.top[:3], args.lef + [args.top[3]], blocks, TOP_CASES))
    for level, files, lefs, blocks, cases in levels:
        inputs = dict(zip(("def", "floorplan", "settings"), files))
        inputs["settings"] = settings_file(inputs["settings"])
        try:
            good_faults, _ = floorplan_check.check(inputs["def"], lefs, level, inputs["floorplan"], [inputs["settings"]], blocks)
        except (OSError, ValueError) as error:
            print(f"FAIL {level} good layout cannot be read: {error}")
            results.append(False)
            continue
        if good_faults:
            print(f"FAIL {level} good layout has {len(good_faults)} faults, such as {good_faults[0]}")
        else:
            print(f"ok   {level} good layout passes")
        results.append(not good_faults)
        for key, damage in cases:
            try:
                run_case(damage.__name__, level, inputs, key, damage, lefs, blocks, set(good_faults), results)
            except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
                print(f"FAIL {level} {damage.__name__} could not be made or read: {error}")
                results.append(False)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
