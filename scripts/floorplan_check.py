"""Check a placed layout (DEF) against the floorplan and scan rules of its level.

Exit status 0 when every rule holds, 1 when one fails, 2 when the layout can't be read.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB\d)")
PASS_INVERTING = re.compile(r"^INV")

LEVELS = {
    "fit_tile": {
        "utilization": (0.50, 0.85),
        "pin_sides": [("*", "N")],
        "supply_layer": "M6",
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "mirrored_supply_pins": True,
        "chains": 2,
        "chain_balance": 0.02,
        "macros": [],
        "sync_first": [],
    },
    "spb": {
        "utilization": (0.30, 0.85),
        "pin_sides": [
            ("dt_*", "S"), ("rpc_*", "S"), ("bc0", "S"),
            ("sp_*", "N"), ("s_axi_*", "N"), ("core_clk", "N"), ("axi_clk", "N"),
            ("core_rst_n", "N"), ("axi_rst_n", "N"), ("scan_*", "WE"),
        ],
        "supply_layer": "M9",
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "mirrored_supply_pins": False,
        "chains": 9,
        "chain_balance": None,
        "macros": [
            ("u_tile[0123]", "N"), ("u_tile[4567]", "FS"), ("u_*sram*", "W FE"),
        ],
        "sync_first": ["*u_sync.first*"],
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
M6_TRACK = (16, 64)


class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.net_layers = defaultdict(set)
        self.halos = {}


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = Layout()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    layout.units = int(units.group(1))
    layout.die = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        layout.rows.append((int(x), int(y), int(count_x) * int(step_x), site))

    for part in statements(text, "COMPONENTS"):
        fields = part.split()
        name, master = fields[1], fields[2]
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", part)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", part)
        layout.components[name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
        if halo:
            layout.halos[name] = tuple(int(v) for v in halo.groups())

    for part in statements(text, "PINS"):
        name = part.split()[1]
        use = re.search(r"\+ USE (\S+)", part)
        net = re.search(r"\+ NET (\S+)", part)
        shapes = []
        for port in re.split(r"\+ PORT", part):
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if placed:
                    shapes.append((layer, int(placed.group(1)), int(placed.group(2)), placed.group(3),
                                   int(x1), int(y1), int(x2), int(y2)))
        layout.pins[name] = {
            "net": net.group(1) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }

    for part in statements(text, "NETS"):
        name = part.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", part.split("+")[0])
        layout.nets[name] = [(inst, pin) for inst, pin in connections]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", part):
            layout.net_layers[name].add(layer)

    for part in statements(text, "SPECIALNETS"):
        layout.special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", part))
    return layout


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^(?:MACRO|SITE) (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def pin_centre(shape):
    layer, px, py, orient, x1, y1, x2, y2 = shape
    if orient in ("N", "S", "FN", "FS"):
        return px + (x1 + x2) / 2, py + (y1 + y2) / 2
    return px + (y1 + y2) / 2, py + (x1 + x2) / 2


def pin_side(layout, shape):
    x, y = pin_centre(shape)
    x0, y0, x1, y1 = layout.die
    distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
    return min(distances, key=distances.get)


def expected_side(rules, name):
    for pattern, sides in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return sides
    return None


def component_box(layout, sizes, name):
    component = layout.components[name]
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = layout.units
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def check_utilization(layout, sizes, rules, faults, figures):
    area = 0.0
    for name, component in layout.components.items():
        if component["master"] not in sizes:
            faults.append(f"no LEF size for {component['master']} ({name})")
            continue
        width, height, kind = sizes[component["master"]]
        if kind.startswith("CORE SPACER") or kind.startswith("CORE ANTENNA") or kind.startswith("BLOCK"):
            continue
        area += width * height
    core = 0.0
    for _, _, length, site in layout.rows:
        if site not in sizes:
            faults.append(f"no LEF size for the site {site}")
            return
        core += length / layout.units * sizes[site][1]
    if core <= 0:
        faults.append("no rows")
        return
    utilization = area / core
    figures["utilization"] = round(utilization, 3)
    low, high = rules["utilization"]
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.3f} outside [{low}, {high}]")


def check_pins(layout, rules, faults, figures):
    sides = defaultdict(int)
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            faults.append(f"pin {name} is not placed")
            continue
        base = name.split("[")[0]
        expected = expected_side(rules["pin_sides"], name) or expected_side(rules["pin_sides"], base)
        side = pin_side(layout, pin["shapes"][0])
        sides[side] += 1
        if expected is None:
            faults.append(f"pin {name} has no rule for its side")
        elif side not in expected:
            faults.append(f"pin {name} is on the {side} edge, not {expected}")
        for shape in pin["shapes"]:
            if LAYER_ORDER.index(shape[0]) > LAYER_ORDER.index(rules["top_layer"]):
                faults.append(f"pin {name} is on {shape[0]}, above {rules['top_layer']}")
    figures["pin_sides"] = dict(sides)


def check_supply_pins(layout, rules, faults):
    found = 0
    for name, pin in layout.pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            found += 1
            if shape[0] != rules["supply_layer"]:
                faults.append(f"supply pin {name} has a shape on {shape[0]}, not {rules['supply_layer']}")
            elif rules["mirrored_supply_pins"]:
                _, y = pin_centre(shape)
                height = layout.die[3] - layout.die[1]
                offset, pitch = M6_TRACK
                if (y - offset) % pitch or (height - y - offset) % pitch:
                    faults.append(f"supply pin {name} at y={y / layout.units:.3f} is off the M6 tracks as placed or mirrored")
    if not found:
        faults.append("no supply pins")
    for layer in layout.special_layers:
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(rules["top_supply_layer"]):
            faults.append(f"supply wiring on {layer}, above {rules['top_supply_layer']}")
    for net, layers in layout.net_layers.items():
        for layer in layers:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(rules["top_layer"]):
                faults.append(f"net {net} is routed on {layer}, above {rules['top_layer']}")


def check_macros(layout, sizes, rules, faults, figures):
    macros = [name for name, c in layout.components.items()
              if c["master"] in sizes and sizes[c["master"]][2].startswith("BLOCK")]
    figures["macros"] = len(macros)
    for name in macros:
        component = layout.components[name]
        expected = next((orient for pattern, orient in rules["macros"] if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            faults.append(f"macro {name} has no orientation rule")
        elif component["orient"] not in expected.split():
            faults.append(f"macro {name} is {component['orient']}, not {expected}")
        if component["status"] not in ("FIXED", "COVER"):
            faults.append(f"macro {name} is not fixed")
    keepouts = []
    for name in macros:
        x0, y0, x1, y1 = component_box(layout, sizes, name)
        left, bottom, right, top = layout.halos.get(name, (0, 0, 0, 0))
        keepouts.append((name, (x0 - left, y0 - bottom, x1 + right, y1 + top)))
    for name, component in layout.components.items():
        if name in macros or component["x"] is None or component["master"] not in sizes:
            continue
        box = component_box(layout, sizes, name)
        for macro, keepout in keepouts:
            if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                faults.append(f"cell {name} lies in the keep-out of {macro}")


def check_chains(layout, sizes, rules, faults, figures):
    block_masters = {name for name, size in sizes.items() if size[2].startswith("BLOCK")}
    pins_of = defaultdict(dict)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
    port_net = {name: pin["net"] for name, pin in layout.pins.items()}

    flops = {name for name, c in layout.components.items() if SCAN_FLOP.match(c["master"])}
    figures["scan_flops"] = len(flops)

    # the scan inputs and the chain's end behind a net, through buffers and inverters
    # a hardened block passes a chain from its scan_in[i] to its scan_out[i]
    blocks = {name for name, c in layout.components.items() if c["master"] in block_masters}

    def successors(net, end):
        found, at_end = [], False
        frontier, visited = [net], {net}
        while frontier:
            current = frontier.pop()
            at_end = at_end or current == end
            for inst, pin in loads[current]:
                master = layout.components.get(inst, {}).get("master", "")
                if inst in flops and pin == "SI":
                    found.append(inst)
                elif inst in blocks and pin.startswith("scan_in"):
                    out = pins_of[inst].get(pin.replace("scan_in", "scan_out"))
                    if out and out not in visited:
                        visited.add(out)
                        frontier.append(out)
                elif pin == "A" and (PASS_THROUGH.match(master) or PASS_INVERTING.match(master)):
                    out = pins_of[inst].get("Y")
                    if out and out not in visited:
                        visited.add(out)
                        frontier.append(out)
        return found, at_end

    seen = set()
    lengths = []
    for chain in range(rules["chains"]):
        start = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        if start is None or end is None:
            faults.append(f"chain {chain} has no scan_in or scan_out port")
            continue
        net, length, last = start, 0, None
        while True:
            found, at_end = successors(net, end)
            if len(found) + at_end > 1:
                faults.append(f"chain {chain} forks at net {net}")
                break
            if at_end:
                break
            if not found:
                faults.append(f"chain {chain} stops at net {net} after {length} flops")
                break
            inst = found[0]
            if inst in seen:
                faults.append(f"flop {inst} stands in two chains or loops")
                break
            seen.add(inst)
            length += 1
            last = inst
            net = pins_of[inst].get("QN")
            if net is None:
                faults.append(f"flop {inst} drives nothing")
                break
        lengths.append(length)
        if last and any(fnmatch.fnmatchcase(last, pattern) for pattern in rules["sync_first"]):
            faults.append(f"chain {chain} ends on the synchronizer stage {last}")
    figures["chains"] = lengths
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    # chains that run through hardened blocks hold flops that the layout does not show
    balance = rules["chain_balance"]
    if balance is not None and lengths and max(lengths) - min(lengths) > max(2, balance * max(lengths)):
        faults.append(f"chain lengths {lengths} are not balanced")

    # scan_en reaches every SE pin through buffers and an even number of inverters
    enable = port_net.get("scan_en")
    reached, inverted = set(), set()
    frontier = [(enable, False)] if enable else []
    visited = set(frontier)
    while frontier:
        net, odd = frontier.pop()
        for inst, pin in loads[net]:
            master = layout.components.get(inst, {}).get("master", "")
            if pin == "SE":
                (inverted if odd else reached).add(inst)
            elif pin == "A" and (PASS_THROUGH.match(master) or PASS_INVERTING.match(master)):
                out = (pins_of[inst].get("Y"), odd != bool(PASS_INVERTING.match(master)))
                if out[0] and out not in visited:
                    visited.add(out)
                    frontier.append(out)
    unreached = flops - reached
    if unreached:
        faults.append(f"{len(unreached)} scan flops whose SE is not on scan_en, such as {sorted(unreached)[0]}")
    if inverted & flops:
        faults.append(f"{len(inverted & flops)} scan flops see scan_en inverted")


def check(def_path, lef_paths, level):
    rules = LEVELS[level]
    layout = read_def(def_path)
    sizes = read_sizes(lef_paths)
    faults, figures = [], {}
    check_utilization(layout, sizes, rules, faults, figures)
    check_pins(layout, rules, faults, figures)
    check_supply_pins(layout, rules, faults)
    check_macros(layout, sizes, rules, faults, figures)
    check_chains(layout, sizes, rules, faults, figures)
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the sizes of all masters")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        faults, figures = check(args.def_file, args.lef, args.level)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the layout: {error}")
        return 2
    for key, value in figures.items():
        print(f"{key}: {value}")
    shown = defaultdict(int)
    for fault in faults:
        shown[fault] += 1
    for fault, count in list(shown.items())[:50]:
        print(f"fault: {fault}" + (f" ({count} times)" if count > 1 else ""))
    if len(shown) > 50:
        print(f"... and {len(shown) - 50} more kinds of fault")
    print(f"{'FAIL' if faults else 'PASS'} {args.level} floorplan and scan check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
