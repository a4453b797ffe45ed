"""Check a layout (DEF) against the floorplan and scan rules of its level.

Exit status 0 when every rule holds, 1 when one fails, 2 when an input can't be read.
"""

import argparse
import fnmatch
import functools
import os
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB\d)")
PASS_INVERTING = re.compile(r"^(CK)?INV")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SKIPPED_CLASSES = ("CORE SPACER", "CORE ANTENNA", "CORE WELLTAP", "ENDCAP", "BLOCK")

SRAM_NAME = re.compile(r"u_(dt|rpc)_sram(\d+)")

# channels between tile columns, SRAMs listed from the band outward
SRAM_PLAN = [
    (0, "lower", ["dt0", "dt1"], "W"),
    (1, "lower", ["rpc0"], "W"),
    (2, "lower", ["dt2", "dt3"], "E"),
    (0, "upper", ["dt4", "dt5"], "W"),
    (1, "upper", ["rpc1"], "W"),
    (2, "upper", ["dt6", "dt7"], "E"),
]

LEVELS = {
    "fit_tile": {
        "utilization": 0.58,
        "utilization_tolerance": 0.01,
        "pin_sides": [("*", "N")],
        "supply_layer": "M6",
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "edge_strip_layers": [],
        "mirrored_supply_pins": True,
        "domains": {"core_clk": [0, 1]},
        "chain_blocks": {},
        "chain_balance": 0.02,
        "sync_first": [],
        "tiles": False,
    },
    "spb": {
        "utilization": 0.52,
        "utilization_tolerance": 0.02,
        "pin_sides": [
            ("dt_*", "S"), ("rpc_*", "S"), ("bc0", "S"),
            ("sp_*", "N"), ("s_axi_*", "N"), ("core_clk", "N"), ("axi_clk", "N"),
            ("core_rst_n", "N"), ("axi_rst_n", "N"), ("scan_*", "WE"),
        ],
        "supply_layer": "M9",
        "top_layer": "M7",
        "top_supply_layer": "M9",
        # M7 in the strips between the die edge and the tiles only as pin access
        "edge_strip_layers": ["M7"],
        "pin_reach": 10.0,
        "mirrored_supply_pins": False,
        "domains": {"core_clk": list(range(8)), "axi_clk": [8]},
        "chain_blocks": {k: f"u_tile{k}" for k in range(8)},
        "chain_balance": 0.02,
        "sync_first": ["*u_sync.first*"],
        "tiles": True,
        "tile_orient": {**{f"u_tile{k}": "N" for k in range(4)}, **{f"u_tile{k}": "FS" for k in range(4, 8)}},
        "channel_limit": 12.0,
        "sram_halo": 1.0,
        # the first SRAM of a channel stands three halos from the band, so its pin wires
        # have room to turn at the channel's mouth
        "band_reach": 3.0,
    },
}

ROUTING_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "DO", "BY", "STEP"}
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
        self.wires = defaultdict(list)
        self.net_vias = defaultdict(set)
        self.via_layers = {}
        self.halos = {}


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def wire_pieces(routing):
    """Points of each routed piece, by layer; '*' repeats the coordinate before."""
    pieces = []
    for chunk in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        fields = chunk.split()
        if not fields:
            raise ValueError("routing statement without a layer")
        layer, points, last = fields[0], [], None
        before_rect, _, rect = chunk.partition("RECT")
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", before_rect):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        if rect:
            offsets = [int(v) for v in re.findall(r"-?\d+", rect)[:4]]
            if last is None or len(offsets) < 4:
                raise ValueError(f"RECT without a point on {layer}")
            points += [(last[0] + offsets[0], last[1] + offsets[1]), (last[0] + offsets[2], last[1] + offsets[3])]
        pieces.append((layer, points))
    return pieces


def read_def(path, wire_layers=()):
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

    components = statements(text, "COMPONENTS")
    if not components:
        raise ValueError(f"{path}: no COMPONENTS")
    for part in components:
        fields = part.split()
        name, master = fields[1].replace("\\", ""), fields[2]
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

    for part in statements(text, "VIAS"):
        layout.via_layers[part.split()[1]] = set(re.findall(r"\b(M\d|Pad)\b", part))

    for part in statements(text, "NETS"):
        name = part.split()[1]
        head, _, routing = part.partition("+")
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        layout.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", part):
            layout.net_layers[name].add(layer)
        layout.net_vias[name].update(set(re.findall(r"\)\s+([A-Za-z_]\w*)", routing)) - ROUTING_WORDS)
        if wire_layers and any(layer in wire_layers for layer in layout.net_layers[name]):
            for layer, points in wire_pieces(routing):
                if layer in wire_layers:
                    layout.wires[layer].append((name, points))

    for part in statements(text, "SPECIALNETS"):
        layout.special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", part))
    return layout


def read_sizes(paths):
    return dict(read_sizes_once(tuple(paths)))


@functools.lru_cache(maxsize=4)
def read_sizes_once(paths):
    """Size, class and the side of the signal pins (in the macro's own frame) of every LEF master."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*(?:MACRO|SITE) (\S+)(.*?)^\s*END \1\b", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            sides = defaultdict(int)
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                for x1, y1, x2, y2 in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body):
                    x, y = (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2
                    distances = {"W": x, "E": width - x, "S": y, "N": height - y}
                    sides[min(distances, key=distances.get)] += 1
            sides_text = "".join(sorted(side for side in sides))
            sizes[name] = (width, height, kind.group(1) if kind else "CORE", sides_text)
    return sizes


@functools.lru_cache(maxsize=4)
def read_lef_vias(paths):
    """Metal layers of every fixed via that the LEF files define."""
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*VIA (\S+)(.*?)^\s*END \1\b", text, re.S | re.M):
            vias[name] = set(re.findall(r"^\s*LAYER (M\d|Pad)\b", body, re.M))
    return vias


def read_setting(paths, name):
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError:
            continue
        match = re.search(r"^\s*set %s\s+([-\d.]+)\s*$" % re.escape(name), text, re.M)
        if match:
            return float(match.group(1)), path
    return None, None


def pin_centre(shape):
    layer, px, py, orient, x1, y1, x2, y2 = shape
    if orient in ("N", "S", "FN", "FS"):
        return px + (x1 + x2) / 2, py + (y1 + y2) / 2
    return px + (y1 + y2) / 2, py + (x1 + x2) / 2


def pin_box(shape):
    x, y = pin_centre(shape)
    _, _, _, orient, x1, y1, x2, y2 = shape
    half_x, half_y = abs(x2 - x1) / 2, abs(y2 - y1) / 2
    if orient not in ("N", "S", "FN", "FS"):
        half_x, half_y = half_y, half_x
    return (x - half_x, y - half_y, x + half_x, y + half_y)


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


def turned_side(side, orient):
    """The edge that a macro's own side faces once placed in the orientation."""
    mirror_x = {"W": "E", "E": "W", "N": "N", "S": "S"}
    mirror_y = {"N": "S", "S": "N", "W": "W", "E": "E"}
    rotate = {"N": "W", "W": "S", "S": "E", "E": "N"}
    steps = {"N": [], "FN": [mirror_x], "S": [rotate, rotate], "FS": [mirror_y],
             "W": [rotate], "E": [rotate, rotate, rotate], "FW": [mirror_x, rotate], "FE": [mirror_y, rotate]}
    for step in steps.get(orient, []):
        side = step[side]
    return side


def component_box(layout, sizes, name):
    component = layout.components[name]
    width, height = sizes[component["master"]][:2]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = layout.units
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def union_area(boxes, clip):
    """Area of the union of boxes within clip, in square DEF units."""
    cx0, cy0, cx1, cy1 = clip
    boxes = [(max(x0, cx0), max(y0, cy0), min(x1, cx1), min(y1, cy1)) for x0, y0, x1, y1 in boxes]
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (right - left)
    return area


def cell_area(layout, sizes, faults):
    area = 0.0
    for name, component in layout.components.items():
        if component["master"] not in sizes:
            faults.append(f"no LEF size for {component['master']} ({name})")
            continue
        width, height, kind = sizes[component["master"]][:3]
        if kind.startswith(SKIPPED_CLASSES) or "WELLTAP" in component["master"].upper():
            continue
        area += width * height
    return area


def tile_boxes(layout, sizes):
    return {name: component_box(layout, sizes, name) for name, component in layout.components.items()
            if re.fullmatch(r"u_tile\d+", name) and component["x"] is not None and component["master"] in sizes}


def sram_boxes(layout, sizes):
    srams = {}
    for name, component in layout.components.items():
        match = SRAM_NAME.match(name)
        if match and component["master"] in sizes and sizes[component["master"]][2].startswith("BLOCK"):
            srams[f"{match.group(1)}{match.group(2)}"] = name
    return srams


def check_utilization(layout, sizes, rules, settings, faults, figures):
    """Starting utilization, on the floorplan's DEF: the cells as synthesized over the core or free area."""
    area = cell_area(layout, sizes, faults)
    if any(SCAN_FLOP.match(c["master"]) for c in layout.components.values()):
        faults.append("the floorplan DEF already holds scan flops: give the one from before the scan swap")
    if not layout.rows:
        faults.append("the floorplan has no rows")
        return
    units = layout.units
    row_height = {}
    for _, _, _, site in layout.rows:
        if site not in sizes:
            faults.append(f"no LEF size for the site {site}")
            return
        row_height[site] = round(sizes[site][1] * units)
    core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[0] + r[2] for r in layout.rows), max(r[1] + row_height[r[3]] for r in layout.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units

    if rules["tiles"]:
        blocked = list(tile_boxes(layout, sizes).values())
        if len(blocked) != 8:
            faults.append(f"the floorplan holds {len(blocked)} tiles, not 8")
            return
        halo = round(rules["sram_halo"] * units)
        srams = sram_boxes(layout, sizes)
        sram_halo_boxes = {}
        for key, name in srams.items():
            x0, y0, x1, y1 = component_box(layout, sizes, name)
            sram_halo_boxes[key] = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        blocked += sram_halo_boxes.values()
        # the channels beside the tiles carry no rows, from the core's edge through the SRAM stack
        tiles = tile_boxes(layout, sizes)
        for gap, row, keys, _ in SRAM_PLAN:
            base = 0 if row == "lower" else 4
            left, right = tiles.get(f"u_tile{base + gap}"), tiles.get(f"u_tile{base + gap + 1}")
            if left is None or right is None:
                continue
            stack = [sram_halo_boxes[key] for key in keys if key in sram_halo_boxes]
            if row == "lower":
                end = max((box[3] for box in stack), default=core[1])
                blocked.append((left[2], core[1], right[0], end))
            else:
                end = min((box[1] for box in stack), default=core[3])
                blocked.append((left[2], end, right[0], core[3]))
        free_area = core_area - union_area(blocked, core) / units / units
        figures["free_area_um2"] = round(free_area, 1)
        basis = free_area
    else:
        basis = core_area
    if basis <= 0:
        faults.append("no free area in the core")
        return
    utilization = area / basis
    figures["cell_area_um2"] = round(area, 1)
    figures["core_area_um2"] = round(core_area, 1)
    figures["starting_utilization"] = round(utilization, 4)
    target, tolerance = rules["utilization"], rules["utilization_tolerance"]
    figures["utilization_target"] = f"{target} within {tolerance}"
    if abs(utilization - target) > tolerance + 1e-9:
        faults.append(f"starting utilization {utilization:.3f} is more than {tolerance:.2f} from {target}")

    setting, source = read_setting(settings, "utilization")
    if setting is None:
        faults.append(f"no utilization setting in {', '.join(settings)}")
    else:
        figures["utilization_setting"] = f"{setting} ({source})"
        if abs(setting - target) > 1e-9:
            faults.append(f"the flow's utilization setting {setting} in {source} is not {target}")


def check_pins(layout, rules, frame, faults, figures):
    sides = defaultdict(int)
    edge_access = defaultdict(int)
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
            elif shape[0] in rules["edge_strip_layers"] and frame and not inside_any(pin_box(shape), [frame]):
                if at_die_edge(layout, pin_box(shape)):
                    edge_access[shape[0]] += 1
                else:
                    faults.append(f"pin {name} on {shape[0]} lies in an edge strip away from the die edge")
    figures["pin_sides"] = dict(sides)
    if rules["edge_strip_layers"]:
        figures["edge_strip_pins"] = dict(edge_access)


def inside_any(box, blocks):
    x0, y0, x1, y1 = box
    return any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in blocks)


def at_die_edge(layout, box):
    x0, y0, x1, y1 = layout.die
    return box[0] <= x0 or box[1] <= y0 or box[2] >= x1 or box[3] >= y1


def tile_frame(boxes):
    """Bounding box of the tiles; the edge strips lie between it and the die edge."""
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def outside_parts(start, end, frame):
    """The stretches of a straight wire that lie outside the frame."""
    (ax, ay), (bx, by) = start, end
    fx0, fy0, fx1, fy1 = frame
    if ax == bx:
        low, high = sorted((ay, by))
        if not fx0 <= ax <= fx1:
            return [((ax, low), (ax, high))]
        parts = []
        if low < fy0:
            parts.append(((ax, low), (ax, min(high, fy0))))
        if high > fy1:
            parts.append(((ax, max(low, fy1)), (ax, high)))
        return parts
    if ay == by:
        low, high = sorted((ax, bx))
        if not fy0 <= ay <= fy1:
            return [((low, ay), (high, ay))]
        parts = []
        if low < fx0:
            parts.append(((low, ay), (min(high, fx0), ay)))
        if high > fx1:
            parts.append(((max(low, fx1), ay), (high, ay)))
        return parts
    if inside_any((*start, *start), [frame]) and inside_any((*end, *end), [frame]):
        return []
    return [(start, end)]


def check_edge_strips(layout, rules, frame, faults, figures):
    """Wires on the strip layers may leave the tiles' frame only near a pin of their own net."""
    if not rules["edge_strip_layers"]:
        return
    if frame is None:
        faults.append("no tiles to bound the edge strips")
        return
    reach = round(rules["pin_reach"] * layout.units)
    pin_boxes = defaultdict(list)
    for pin in layout.pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            for shape in pin["shapes"]:
                x0, y0, x1, y1 = pin_box(shape)
                pin_boxes[pin["net"]].append((x0 - reach, y0 - reach, x1 + reach, y1 + reach))
    access = defaultdict(set)
    for layer in rules["edge_strip_layers"]:
        for net, points in layout.wires[layer]:
            pieces = list(zip(points, points[1:])) or [(points[0], points[0])] if points else []
            for start, end in pieces:
                for near, far in outside_parts(start, end, frame):
                    if inside_any((min(near[0], far[0]), min(near[1], far[1]), max(near[0], far[0]), max(near[1], far[1])),
                                  pin_boxes.get(net, [])):
                        access[layer].add(net)
                        continue
                    faults.append(f"net {net} runs on {layer} in an edge strip away from its pins, "
                                  f"at ({near[0] / layout.units:.3f}, {near[1] / layout.units:.3f})")
    figures["edge_strip_access_nets"] = {layer: len(nets) for layer, nets in access.items()}


def check_layers(layout, rules, lef_vias, faults):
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
    for net, vias in layout.net_vias.items():
        for via in sorted(vias):
            layers = layout.via_layers.get(via, lef_vias.get(via))
            if layers is None:
                faults.append(f"net {net} uses the via {via}, which neither the DEF nor the LEF defines")
                continue
            above = [layer for layer in layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(rules["top_layer"])]
            if above:
                faults.append(f"net {net} has the via {via} up to {max(above, key=LAYER_ORDER.index)}, above {rules['top_layer']}")


def check_macros(layout, sizes, rules, faults, figures):
    macros = [name for name, c in layout.components.items()
              if c["master"] in sizes and sizes[c["master"]][2].startswith("BLOCK")]
    figures["macros"] = len(macros)
    for name in macros:
        if layout.components[name]["status"] not in ("FIXED", "COVER"):
            faults.append(f"macro {name} is not fixed")
    if rules["tiles"]:
        check_tiles_and_srams(layout, sizes, rules, macros, faults, figures)
    elif macros:
        faults.append(f"{len(macros)} macros where the level has none, such as {macros[0]}")

    keepouts = []
    for name in macros:
        if layout.components[name]["x"] is None:
            continue
        x0, y0, x1, y1 = component_box(layout, sizes, name)
        left, bottom, right, top = layout.halos.get(name, (0, 0, 0, 0))
        keepouts.append((name, (x0 - left, y0 - bottom, x1 + right, y1 + top)))
    intruders = defaultdict(list)
    for name, component in layout.components.items():
        if name in macros or component["x"] is None or component["master"] not in sizes:
            continue
        box = component_box(layout, sizes, name)
        for macro, keepout in keepouts:
            if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                intruders[macro].append(name)
    for macro, names in intruders.items():
        faults.append(f"{len(names)} cells lie in the keep-out of {macro}, such as {names[0]}")


def check_tiles_and_srams(layout, sizes, rules, macros, faults, figures):
    units = layout.units
    tiles = tile_boxes(layout, sizes)
    for name, orient in rules["tile_orient"].items():
        if name not in tiles:
            faults.append(f"tile {name} is missing or unplaced")
        elif layout.components[name]["orient"] != orient:
            faults.append(f"tile {name} is {layout.components[name]['orient']}, not {orient}")
    if len(tiles) != 8:
        return

    # two rows of four, west to east, columns aligned
    channels = []
    for base in (0, 4):
        row = [tiles[f"u_tile{base + i}"] for i in range(4)]
        if len({box[1] for box in row}) != 1:
            faults.append(f"tiles u_tile{base} to u_tile{base + 3} do not stand in one row")
        for i in range(3):
            width = (row[i + 1][0] - row[i][2]) / units
            channels.append(width)
            if width <= 0 or width > rules["channel_limit"] + 1e-9:
                faults.append(f"channel between u_tile{base + i} and u_tile{base + i + 1} is {width:.3f} um, not within (0, {rules['channel_limit']}]")
    if [tiles[f"u_tile{i}"][0] for i in range(4)] != [tiles[f"u_tile{i}"][0] for i in range(4, 8)]:
        faults.append("the upper tiles do not stand over the lower ones")
    if not tiles["u_tile0"][3] <= tiles["u_tile4"][1]:
        faults.append("the upper row of tiles is not above the lower one")
    figures["channels_um"] = sorted({round(width, 3) for width in channels})

    srams = sram_boxes(layout, sizes)
    planned = {key for _, _, keys, _ in SRAM_PLAN for key in keys}
    for name in macros:
        match = SRAM_NAME.match(name)
        if not match and not re.fullmatch(r"u_tile\d+", name):
            faults.append(f"macro {name} is neither a tile nor a stream's SRAM")
    for key in sorted(planned - set(srams)):
        faults.append(f"no SRAM for stream {key}")
    band = (tiles["u_tile0"][3], tiles["u_tile4"][1])
    reach = round((rules["sram_halo"] + rules["band_reach"]) * units)
    for gap, row, keys, face in SRAM_PLAN:
        base = 0 if row == "lower" else 4
        left, right = tiles[f"u_tile{base + gap}"], tiles[f"u_tile{base + gap + 1}"]
        stack = []
        for key in keys:
            if key not in srams:
                continue
            name = srams[key]
            component = layout.components[name]
            if component["x"] is None:
                faults.append(f"SRAM {name} is unplaced")
                continue
            box = component_box(layout, sizes, name)
            stack.append((key, name, box))
            if component["orient"] not in ("N", "FN"):
                faults.append(f"SRAM {name} is {component['orient']}, not upright (N or FN)")
            own_sides = sizes[component["master"]][3]
            facing = "".join(sorted(turned_side(side, component["orient"]) for side in own_sides))
            if facing != face:
                faults.append(f"SRAM {name} has its pins facing {facing or 'nowhere'}, not {face}")
            if not (left[2] <= box[0] and box[2] <= right[0] and left[1] <= box[1] and box[3] <= left[3]):
                faults.append(f"SRAM {name} is not in the channel between u_tile{base + gap} and u_tile{base + gap + 1}")
        if not stack:
            continue
        # band end first
        order = sorted(stack, key=lambda item: -item[2][3] if row == "lower" else item[2][1])
        if [item[0] for item in order] != [item[0] for item in stack]:
            faults.append(f"SRAMs {', '.join(keys)} are not in order from the band outward")
        nearest = order[0][2]
        distance = band[0] - nearest[3] if row == "lower" else nearest[1] - band[1]
        if distance < 0 or distance > reach:
            faults.append(f"SRAM {order[0][1]} stands {distance / units:.3f} um from the band, not at the channel's band end")


def clock_sources(layout, pins_of, drivers, port_of_net):
    """For each net, the port that clocks it through buffers, inverters and clock gates."""
    memo = {}

    def source(net):
        seen = []
        while net not in memo:
            if net in port_of_net:
                memo[net] = port_of_net[net]
                break
            if net in seen:
                memo[net] = None
                break
            seen.append(net)
            driver = drivers.get(net)
            if driver is None:
                memo[net] = None
                break
            inst, _ = driver
            master = layout.components.get(inst, {}).get("master", "")
            if CLOCK_GATE.match(master):
                net = pins_of[inst].get("CLK")
            elif PASS_THROUGH.match(master) or PASS_INVERTING.match(master):
                net = pins_of[inst].get("A")
            else:
                memo[net] = None
                break
            if net is None:
                break
        result = memo.get(net) if net is not None else None
        for visited in seen:
            memo[visited] = result
        return result

    return source


def trace_chains(layout, sizes, rules, faults, figures, block_lengths):
    block_masters = {name for name, size in sizes.items() if size[2].startswith("BLOCK")}
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    drivers = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
            loads[net].append((inst, pin))
            if inst != "PIN" and pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
    port_net = {name: pin["net"] for name, pin in layout.pins.items()}
    port_of_net = {net: name for name, net in port_net.items()}

    flops = {name for name, c in layout.components.items() if SCAN_FLOP.match(c["master"])}
    figures["scan_flops"] = len(flops)
    blocks = {name for name, c in layout.components.items() if c["master"] in block_masters}
    source = clock_sources(layout, pins_of, drivers, port_of_net)

    # the scan inputs and the chain's end behind a net, through buffers and inverters;
    # a hardened block passes a chain from its scan_in[i] to its scan_out[i]
    def block_chain(inst, pin):
        master = layout.components[inst]["master"]
        index = int(re.search(r"\[(\d+)\]", pin).group(1))
        if master in block_lengths and index < len(block_lengths[master]):
            return block_lengths[master][index]
        return None

    # each entry carries the parity of the inversions on the way from the chain's last flop
    def successors(net, end):
        found, passed, end_parity = [], [], None
        frontier, visited = [(net, 0)], {net}
        while frontier:
            current, odd = frontier.pop()
            if current == end:
                end_parity = odd
            for inst, pin in loads[current]:
                master = layout.components.get(inst, {}).get("master", "")
                if inst in flops and pin == "SI":
                    found.append((inst, odd))
                elif inst in blocks and pin.startswith("scan_in"):
                    passed.append((inst, pin))
                    out = pins_of[inst].get(pin.replace("scan_in", "scan_out"))
                    inner = block_chain(inst, pin)
                    if out and out not in visited:
                        visited.add(out)
                        frontier.append((out, odd ^ (inner[1] if inner else 0)))
                elif pin == "A" and (PASS_THROUGH.match(master) or PASS_INVERTING.match(master)):
                    out = pins_of[inst].get("Y")
                    if out and out not in visited:
                        visited.add(out)
                        frontier.append((out, odd ^ bool(PASS_INVERTING.match(master))))
        return found, passed, end_parity

    seen = set()
    lengths, parities = {}, {}
    chain_count = sum(len(chains) for chains in rules["domains"].values())
    for domain, chains in rules["domains"].items():
        for chain in chains:
            start = port_net.get(f"scan_in[{chain}]")
            end = port_net.get(f"scan_out[{chain}]")
            if start is None or end is None:
                faults.append(f"chain {chain} has no scan_in or scan_out port")
                continue
            net, length, last, through, clocks, parity = start, 0, None, [], defaultdict(int), 0
            while True:
                found, passed, end_parity = successors(net, end)
                through += passed
                at_end = end_parity is not None
                if len(found) + at_end > 1:
                    faults.append(f"chain {chain} forks at net {net}")
                    break
                if at_end:
                    parity ^= end_parity
                    break
                if not found:
                    faults.append(f"chain {chain} stops at net {net} after {length} flops")
                    break
                inst, odd = found[0]
                parity ^= odd ^ 1
                if inst in seen:
                    faults.append(f"flop {inst} stands in two chains or loops")
                    break
                seen.add(inst)
                length += 1
                last = inst
                clocks[source(pins_of[inst].get("CLK")) or "none"] += 1
                net = pins_of[inst].get("QN")
                if net is None:
                    faults.append(f"flop {inst} drives nothing")
                    break
            for inst, pin in through:
                clocks[source(pins_of[inst].get("core_clk")) or "none"] += 1
                inner = block_chain(inst, pin)
                if inner:
                    length += inner[0]
                else:
                    faults.append(f"chain {chain} passes {inst}/{pin}, whose chain length is not known")
            expected_block = rules["chain_blocks"].get(chain)
            if expected_block:
                passed_pins = sorted(pin for inst, pin in through if inst == expected_block)
                if passed_pins != ["scan_in[0]", "scan_in[1]"]:
                    faults.append(f"chain {chain} passes {expected_block} at {passed_pins}, not through both its chains")
                others = sorted({inst for inst, _ in through if inst != expected_block})
                if others:
                    faults.append(f"chain {chain} also passes {', '.join(others)}")
            elif through:
                faults.append(f"chain {chain} passes {', '.join(sorted({inst for inst, _ in through}))}")
            strangers = {clock: count for clock, count in clocks.items() if clock != domain}
            if strangers:
                faults.append(f"chain {chain} of {domain} holds flops clocked by {strangers}")
            lengths[chain] = length
            parities[chain] = parity
            if last and any(fnmatch.fnmatchcase(last, pattern) for pattern in rules["sync_first"]):
                faults.append(f"chain {chain} ends on the synchronizer stage {last}")
    figures["chains"] = [lengths.get(chain) for chain in range(chain_count)]
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    extra = [name for name in port_net if re.fullmatch(r"scan_in\[(\d+)\]", name)
             and int(re.search(r"\d+", name).group()) >= chain_count]
    if extra:
        faults.append(f"{len(extra)} scan inputs beyond the {chain_count} chains of the level")

    balance = rules["chain_balance"]
    for domain, chains in rules["domains"].items():
        counts = [lengths[chain] for chain in chains if chain in lengths]
        if len(counts) > 1 and max(counts) - min(counts) > max(2, balance * max(counts)):
            faults.append(f"{domain} chains of {min(counts)} to {max(counts)} flops are not balanced within {balance:.0%}")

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
    return lengths, parities


def block_chain_lengths(specs, lef_paths):
    return dict(block_chain_lengths_once(tuple(specs), tuple(lef_paths)))


@functools.lru_cache(maxsize=4)
def block_chain_lengths_once(specs, lef_paths):
    """Chains of hardened blocks, traced in their own layouts: {master: [(length, inversion parity) of chain 0, ..]}."""
    found = {}
    for spec in specs:
        level, _, path = spec.partition("=")
        if level not in LEVELS or not path:
            raise ValueError(f"--block wants LEVEL=DEF, not {spec}")
        faults, figures = [], {}
        layout = read_def(path)
        lengths, parities = trace_chains(layout, read_sizes(lef_paths), LEVELS[level], faults, figures, {})
        if faults:
            raise ValueError(f"the chains of {path} are broken: {faults[0]}")
        found[level] = [(lengths[chain], parities[chain]) for chain in sorted(lengths)]
    return found


def check(def_path, lef_paths, level, floorplan=None, settings=None, blocks=()):
    rules = LEVELS[level]
    layout = read_def(def_path, rules["edge_strip_layers"])
    sizes = read_sizes(lef_paths)
    faults, figures = [], {}
    if floorplan is None:
        faults.append("no floorplan DEF given for the starting utilization")
    else:
        check_utilization(read_def(floorplan), sizes, rules, settings or [], faults, figures)
    frame = tile_frame(list(tile_boxes(layout, sizes).values())) if rules["tiles"] else None
    check_pins(layout, rules, frame, faults, figures)
    check_layers(layout, rules, read_lef_vias(tuple(lef_paths)), faults)
    check_edge_strips(layout, rules, frame, faults, figures)
    check_macros(layout, sizes, rules, faults, figures)
    block_lengths = block_chain_lengths(blocks, lef_paths)
    trace_chains(layout, sizes, rules, faults, figures, block_lengths)
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the sizes of all masters")
    parser.add_argument("--floorplan", help="the level's floorplan DEF, before the scan swap "
                        "(default: floorplan/floorplan.def beside the layout's stage folder)")
    parser.add_argument("--settings", action="append",
                        help="flow settings that hold the utilization (default: the level's settings.tcl, then floorplan.tcl)")
    parser.add_argument("--block", action="append", default=[],
                        help="LEVEL=DEF of a hardened block whose chains the level's chains pass")
    parser.add_argument("def_file")
    args = parser.parse_args()
    settings = args.settings or [os.path.join("flow", args.level, "settings.tcl"),
                                 os.path.join("flow", args.level, "floorplan.tcl")]
    floorplan = args.floorplan or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.def_file))),
                                               "floorplan", "floorplan.def")
    try:
        faults, figures = check(args.def_file, args.lef, args.level, floorplan, settings, args.block)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {args.level} floorplan and scan check: cannot read the inputs: {error}")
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
