#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from open_items import Items

TARGET_UTILIZATION = 0.63
UTILIZATION_SLACK = 0.005
TARGET_ASPECT = 4.0
ASPECT_SLACK = 0.03
TOP_SIGNAL_LAYER = "M7"
SCAN_CHAINS = 16
SYNCHRONIZERS = ("tce_sync", "tce_reset_sync")
MIDDLE_SHARE = 0.10

EDGES = (
    (re.compile(r"^(clk|rst_n)$"), "north"),
    (re.compile(r"^n_"), "north"),
    (re.compile(r"^s_"), "south"),
    (re.compile(r"^(reg_|scan_|test_mode$)"), "west"),
)

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
SCAN_TWIN = re.compile(r"^DFFHQN(x\d)")
LATCH = re.compile(r"^(DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")


# flow settings

def read_settings(path):
    values = {}
    assignment = re.compile(r"^\s*(?:export\s+)?(\w+)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$")
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0]
        match = assignment.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        if operator == "+=":
            value = (values.get(name, "") + " " + value).strip()
        values[name] = value

    def expand(text, depth=0):
        if depth > 20:
            raise SystemExit(f"{path}: settings refer to each other in a loop")
        return re.sub(r"\$\((\w+)\)", lambda m: expand(values.get(m.group(1), ""), depth + 1), text)

    return {name: expand(value) for name, value in values.items()}


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}
        self.signal_pin_x = []


def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        master = None
        pin = None
        pin_use = ""
        in_layer = None
        for raw in path.read_text().splitlines():
            words = raw.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) == 2 and in_layer is None:
                in_layer = words[1]
                continue
            if in_layer is not None:
                if words[0] == "TYPE" and words[1] == "ROUTING" and in_layer not in layers:
                    layers.append(in_layer)
                if words[0] == "END" and len(words) > 1 and words[1] == in_layer:
                    in_layer = None
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = words[1]
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pin_use = "SIGNAL"
            elif pin is not None and words[0] == "DIRECTION":
                master.directions[pin] = words[1]
            elif pin is not None and words[0] == "USE":
                pin_use = words[1].rstrip(";")
            elif pin is not None and words[0] == "RECT" and pin_use == "SIGNAL":
                master.signal_pin_x.append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters, layers


# DEF

def unescape(name):
    return name.replace("\\", "")


def def_statements(text):
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        yield section, words


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words):
            found.append((words[index + 1], words[index + 2]))
    return found


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.directions = {}
        self.supplies = set()
        self.nets = {}
        self.wire_layers = defaultdict(set)


def read_def(path):
    layout = Layout()
    for section, words in def_statements(path.read_text()):
        if section is None:
            if words[0] == "UNITS":
                layout.dbu = float(words[3])
            elif words[0] == "DIEAREA":
                corners = [(float(x), float(y)) for x, y in points(words)]
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                layout.rows.append(words)
        elif section == "COMPONENTS" and words[0] == "-":
            name = unescape(words[1])
            master = words[2]
            place = None
            orient = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
                    place = (float(words[index + 2]), float(words[index + 3]))
                    orient = words[index + 5]
            layout.components[name] = (master, place, orient)
        elif section == "PINS" and words[0] == "-":
            name = unescape(words[1])
            layer = None
            place = None
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    layout.directions[name] = words[index + 1]
                if word == "USE" and words[index + 1] in ("POWER", "GROUND"):
                    layout.supplies.add(name)
                if word == "LAYER":
                    layer = words[index + 1]
                if word in ("PLACED", "FIXED", "COVER") and index + 3 < len(words) and words[index + 1] == "(":
                    place = (float(words[index + 2]), float(words[index + 3]))
            if name not in layout.supplies:
                layout.pins[name] = (layer, place)
        elif section == "NETS" and words[0] == "-":
            name = unescape(words[1])
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            layout.nets[name] = connections
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                    layout.wire_layers[name].add(words[index + 1])
    return layout


def row_box(row, sites, dbu):
    x = float(row[3])
    y = float(row[4])
    count_x = int(row[7])
    count_y = int(row[9])
    step_x = float(row[11])
    step_y = float(row[12])
    site_width, site_height = (value * dbu for value in sites[row[2]])
    width = count_x * step_x if count_x > 1 else site_width
    height = count_y * step_y if count_y > 1 else site_height
    return (x, y, x + width, y + height)


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        for raw in path.read_text().splitlines():
            words = raw.split()
            if len(words) >= 2 and words[0] == "SITE":
                name = words[1]
            elif name and words and words[0] == "SIZE":
                sites[name] = (float(words[1]), float(words[3]))
                name = None
    return sites


# RTL hierarchy, for the synchronizer stages that stay plain flops

def synchronizer_paths(rtl_folder, top):
    modules = {}
    declaration = re.compile(r"\bmodule\s+(\w+)")
    for path in sorted(rtl_folder.glob("*.sv")) + sorted(rtl_folder.glob("*.v")):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for match in declaration.finditer(text):
            start = match.end()
            end = text.find("endmodule", start)
            modules[match.group(1)] = text[start:end]
    instance = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*(?:\[[^\]]*\]\s*)?\(")
    children = {}
    for name, body in modules.items():
        children[name] = [(kind, label) for kind, label in instance.findall(body) if kind in modules and kind != name]

    found = []

    def visit(module, prefix, depth):
        if depth > 30:
            return
        generated = "generate" in modules[module] or re.search(r"\bfor\s*\(\s*genvar", modules[module])
        for kind, label in children[module]:
            # instances inside generate blocks get a block label in front, which only a wildcard follows
            path = f"{prefix}{'*' if generated else ''}{label}"
            if kind in SYNCHRONIZERS:
                found.append(path)
            else:
                visit(kind, path + ".", depth + 1)

    if top not in modules:
        raise SystemExit(f"the RTL in {rtl_folder} has no module {top}")
    visit(top, "", 0)
    return found


def in_synchronizer(name, paths):
    return any(re.fullmatch(".*".join(map(re.escape, path.split("*"))) + r"[./].*", name) for path in paths)


# checks

def check_settings(items, settings):
    def number(name):
        try:
            return float(settings[name])
        except (KeyError, ValueError):
            return None

    value = number("TCE_TARGET_UTILIZATION")
    items.add("settings/utilization", value is not None and abs(value - TARGET_UTILIZATION) < 1e-6,
              f"TCE_TARGET_UTILIZATION {settings.get('TCE_TARGET_UTILIZATION', 'unset')}, target {TARGET_UTILIZATION}")
    value = number("TCE_ASPECT_RATIO")
    items.add("settings/aspect", value is not None and abs(value - TARGET_ASPECT) < 1e-6,
              f"TCE_ASPECT_RATIO {settings.get('TCE_ASPECT_RATIO', 'unset')}, target {TARGET_ASPECT:g}")
    value = number("TCE_SCAN_CHAINS")
    items.add("settings/chains", value == SCAN_CHAINS,
              f"TCE_SCAN_CHAINS {settings.get('TCE_SCAN_CHAINS', 'unset')}, target {SCAN_CHAINS}")
    halo = [number("MACRO_ROWS_HALO_X"), number("MACRO_ROWS_HALO_Y")]
    items.add("settings/keepout", all(h is not None and h > 0 for h in halo),
              f"MACRO_ROWS_HALO_X {settings.get('MACRO_ROWS_HALO_X', 'unset')} um, "
              f"MACRO_ROWS_HALO_Y {settings.get('MACRO_ROWS_HALO_Y', 'unset')} um")
    return halo


def check_layer_settings(items, settings, layers):
    names = ("MAX_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V")
    top = layers.index(TOP_SIGNAL_LAYER)
    over = []
    shown = []
    for name in names:
        value = settings.get(name)
        if value is None:
            continue
        shown.append(f"{name} {value}")
        if value not in layers or layers.index(value) > top:
            over.append(name)
    if "MAX_ROUTING_LAYER" not in settings:
        over.append("MAX_ROUTING_LAYER unset")
    items.add("settings/layers", not over,
              ", ".join(shown) + (f"; above {TOP_SIGNAL_LAYER} or unknown: {', '.join(over)}" if over else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="placed or routed DEF")
    parser.add_argument("--config", type=Path, required=True, help="the flow's settings")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--top", default="tce")
    args = parser.parse_args()

    for path in [args.layout, args.config, args.netlist, *args.lef]:
        if not path.is_file():
            print(f"FAIL  no file {path}")
            return 1

    items = Items("floorplan")
    settings = read_settings(args.config)
    masters, layers = read_lefs(args.lef)
    sites = read_sites(args.lef)
    layout = read_def(args.layout)
    dbu = layout.dbu
    if layout.die is None or not layout.rows:
        print(f"FAIL  {args.layout} has no die area or no rows")
        return 1
    if TOP_SIGNAL_LAYER not in layers:
        print(f"FAIL  the LEF has no routing layer {TOP_SIGNAL_LAYER}")
        return 1
    missing = sorted({master for master, _, _ in layout.components.values() if master not in masters})
    if missing:
        print(f"FAIL  the LEF has no view of {', '.join(missing[:5])}")
        return 1

    halo = check_settings(items, settings)
    check_layer_settings(items, settings, layers)

    # outline
    die_x1, die_y1, die_x2, die_y2 = (value / dbu for value in layout.die)
    boxes = [row_box(row, sites, dbu) for row in layout.rows]
    core = tuple(value / dbu for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                           max(b[2] for b in boxes), max(b[3] for b in boxes)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    aspect = (die_x2 - die_x1) / (die_y2 - die_y1)
    items.add("aspect", abs(aspect / TARGET_ASPECT - 1) <= ASPECT_SLACK,
              f"die {die_x2 - die_x1:.2f} x {die_y2 - die_y1:.2f} um, aspect {aspect:.2f} "
              f"(core {(core[2] - core[0]) / (core[3] - core[1]):.2f}), target {TARGET_ASPECT:g} within {ASPECT_SLACK:.0%}")

    # frozen outline
    try:
        frozen = (float(settings["TCE_CORE_WIDTH"]), float(settings["TCE_CORE_HEIGHT"]))
    except (KeyError, ValueError):
        frozen = None
    found = (core[2] - core[0], core[3] - core[1])
    items.add("outline", frozen is not None and all(abs(a - b) <= 0.001 for a, b in zip(found, frozen)),
              f"core {found[0]:.3f} x {found[1]:.3f} um, frozen "
              + (f"{frozen[0]:.3f} x {frozen[1]:.3f} um" if frozen else "outline missing from the settings"))

    # starting utilization
    # the scan netlist is the synthesized one with every flop but the synchronizer stages in its scan twin
    synchronizers = synchronizer_paths(args.rtl, args.top)
    cell_line = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    start_area = 0.0
    twinless = []
    counted = 0
    for line in args.netlist.read_text().splitlines():
        match = cell_line.match(line)
        if not match or match.group(1) not in masters or masters[match.group(1)].kind == "BLOCK":
            continue
        master_name, name = match.group(1), match.group(2).lstrip("\\")
        if FLOP.match(master_name) and not SCAN_FLOP.match(master_name) and not in_synchronizer(name, synchronizers):
            twin = SCAN_TWIN.sub(r"SDFH\1", master_name)
            if twin not in masters:
                twinless.append(f"{name} ({master_name})")
                continue
            master_name = twin
        start_area += masters[master_name].width * masters[master_name].height
        counted += 1
    if not counted or twinless:
        print(f"FAIL  {args.netlist}: {counted} cells of the LEF, {len(twinless)} flops without a scan twin {twinless[:3]}")
        return 1

    macro_boxes = []
    cell_boxes = []
    placed_area = 0.0
    macro_area = 0.0
    unplaced = []
    for name, (master_name, place, orient) in layout.components.items():
        master = masters[master_name]
        if place is None:
            unplaced.append(name)
            continue
        x = place[0] / dbu
        y = place[1] / dbu
        width, height = master.width, master.height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        area = width * height
        if master.kind == "BLOCK":
            macro_boxes.append((name, master, box, orient))
            macro_area += area
            continue
        cell_boxes.append((name, box))
        if not PHYSICAL.match(master_name):
            placed_area += area
    utilization = (start_area + macro_area) / core_area
    items.add("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_SLACK,
              f"{utilization:.1%} from {start_area:.0f} um2 of scan netlist cells and {macro_area:.0f} um2 of macros "
              f"in a core of {core_area:.0f} um2, target {TARGET_UTILIZATION:.0%} within {UTILIZATION_SLACK:.1%} "
              f"({(placed_area + macro_area) / core_area:.1%} with the cells that placement added)")
    items.add("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f": {', '.join(unplaced[:5])}" if unplaced else ""))

    # keep-outs
    keepout = min(h for h in halo if h is not None) if all(h is not None for h in halo) else 0.0
    closest = math.inf
    closest_pair = None
    for macro_name, _, (mx1, my1, mx2, my2), _ in macro_boxes:
        for cell_name, (cx1, cy1, cx2, cy2) in cell_boxes:
            gap_x = max(mx1 - cx2, cx1 - mx2, 0.0)
            gap_y = max(my1 - cy2, cy1 - my2, 0.0)
            gap = max(gap_x, gap_y)
            if gap < closest:
                closest = gap
                closest_pair = (cell_name, macro_name)
    if macro_boxes and cell_boxes:
        items.add("keepout", keepout > 0 and closest >= keepout - 1e-3,
                  f"closest cell {closest:.3f} um from a macro ({closest_pair[0]} by {closest_pair[1]}), keep-out {keepout:g} um")
    else:
        items.add("keepout", False, "no macros or no cells to measure")

    # pins
    wrong = []
    middle = []
    for name, (layer, place) in sorted(layout.pins.items()):
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place[0] / dbu, place[1] / dbu
        distances = {"west": x - die_x1, "east": die_x2 - x, "south": y - die_y1, "north": die_y2 - y}
        edge = min(distances, key=distances.get)
        wanted = next((side for pattern, side in EDGES if pattern.match(name)), None)
        if wanted is None:
            wrong.append(f"{name} has no edge")
        elif edge != wanted or distances[edge] > 1.0:
            wrong.append(f"{name} on {edge}, wanted {wanted}")
        if name in ("clk", "rst_n"):
            offset = abs(x - (die_x1 + die_x2) / 2) / (die_x2 - die_x1)
            middle.append(f"{name} {offset:.1%}")
            if offset > MIDDLE_SHARE / 2:
                wrong.append(f"{name} {offset:.1%} of the edge off its middle")
    items.add("pins", not wrong and len(layout.pins) > 0,
              f"{len(layout.pins)} ports, {len(wrong)} off their edge"
              + (f": {'; '.join(wrong[:6])}" if wrong else "") + f"; from the north middle: {', '.join(middle)}")

    # macros
    orientations = defaultdict(int)
    for _, _, _, orient in macro_boxes:
        orientations[orient] += 1
    shown = ", ".join(f"{count} {orient}" for orient, count in sorted(orientations.items()))
    items.add("macros/orientation", macro_boxes and set(orientations) <= {"N", "FN"},
              f"{len(macro_boxes)} macros, {shown}; R0 (N) and MY (FN) are allowed")

    columns = defaultdict(list)
    for entry in macro_boxes:
        columns[(round(entry[2][0], 3), round(entry[2][2], 3))].append(entry)
    ordered = sorted(columns.items())
    faces = []
    for (x1, x2), members in ordered:
        sides = set()
        for _, master, _, orient in members:
            pins_west = sum(1 for px in master.signal_pin_x if px < master.width / 2)
            pins_east = len(master.signal_pin_x) - pins_west
            west = pins_west >= pins_east
            if orient == "FN":
                west = not west
            sides.add("west" if west else "east")
        faces.append((x1, x2, sides))
    unpaired = []
    index = 0
    pairs = 0
    while index < len(faces):
        x1, x2, sides = faces[index]
        if index + 1 < len(faces) and sides == {"east"} and faces[index + 1][2] == {"west"}:
            pairs += 1
            index += 2
        else:
            unpaired.append(f"column at x {x1:.2f} with pins {'/'.join(sorted(sides))}")
            index += 1
    items.add("macros/pairs", macro_boxes and not unpaired,
              f"{len(faces)} macro columns in {pairs} facing pairs" + (f"; unpaired: {'; '.join(unpaired[:4])}" if unpaired else ""))

    floating = []
    for _, members in ordered:
        members.sort(key=lambda entry: entry[2][1])
        floor = core[1]
        for name, _, box, _ in members:
            if box[1] - floor > 2 * keepout + 1e-3:
                floating.append(f"{name} {box[1] - floor:.2f} um above {'the core edge' if floor == core[1] else 'the macro below'}")
            floor = box[3]
    items.add("macros/south", macro_boxes and not floating,
              f"{len(macro_boxes)} macros in columns on the south edge" + (f"; {'; '.join(floating[:4])}" if floating else ""))

    # routing layers
    top = layers.index(TOP_SIGNAL_LAYER)
    high_pins = [name for name, (layer, _) in layout.pins.items() if layer and layer in layers and layers.index(layer) > top]
    high_wires = [name for name, used in layout.wire_layers.items() if any(layer in layers and layers.index(layer) > top for layer in used)]
    routed = len(layout.wire_layers)
    items.add("layers", not high_pins and not high_wires,
              f"{len(high_pins)} ports and {len(high_wires)} of {routed} routed signal nets above {TOP_SIGNAL_LAYER}"
              + (f": {', '.join((high_pins + high_wires)[:5])}" if high_pins or high_wires else ""))

    # scan flops
    # the spare flops stay out of the chains
    flops = {name: master for name, (master, _, _) in layout.components.items()
             if FLOP.match(master) and not name.startswith("spare_")}
    latches = [name for name, (master, _, _) in layout.components.items() if LATCH.match(master)]
    stages = {name for name in flops if in_synchronizer(name, synchronizers)}
    plain = sorted(name for name in flops if name not in stages and not SCAN_FLOP.match(flops[name]))
    scanned_stages = sorted(name for name in stages if SCAN_FLOP.match(flops[name]))
    scan_flops = {name for name in flops if SCAN_FLOP.match(flops[name])}
    items.add("scan/flops", flops and not plain and not scanned_stages,
              f"{len(flops)} flops: {len(scan_flops)} scan, {len(stages)} synchronizer stages in "
              f"{len(synchronizers)} synchronizers, {len(plain)} other plain flops, {len(scanned_stages)} scan synchronizer stages, "
              f"{len(latches)} latches" + (f"; plain: {', '.join(plain[:4])}" if plain else "")
              + (f"; scan synchronizer stages: {', '.join(scanned_stages[:4])}" if scanned_stages else ""))

    # chains
    # each scan input is traced back through repeaters to a flop output or a scan_in port
    drivers = {}
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if layout.directions.get(pin) == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = layout.components.get(instance, (None,))[0]
            direction = masters[master].directions.get(pin, "INPUT") if master in masters else "INPUT"
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def source_of(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 64:
            return None
        instance, pin = driver
        if instance == "PIN":
            return driver
        master = layout.components[instance][0]
        if REPEATER.match(master):
            inputs = [p for p, d in masters[master].directions.items() if d == "INPUT"]
            return source_of(net_of.get((instance, inputs[0])), depth + 1) if inputs else None
        return driver

    successor = {}
    starts = {}
    for name in scan_flops:
        source = source_of(net_of.get((name, "SI")))
        if source is None:
            continue
        if source[0] == "PIN":
            starts[source[1]] = name
        elif source[0] in scan_flops:
            successor.setdefault(source[0], []).append(name)
    ends = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN" and pin.startswith("scan_out"):
                source = source_of(net)
                if source and source[0] in scan_flops:
                    ends[source[0]] = pin

    chains = []
    forks = [name for name, nexts in successor.items() if len(nexts) > 1]
    for port, first in sorted(starts.items()):
        length = 0
        current = first
        visited = set()
        while current is not None and current not in visited:
            visited.add(current)
            length += 1
            if current in ends:
                chains.append((port, ends[current], length, visited))
                break
            nexts = successor.get(current, [])
            current = nexts[0] if len(nexts) == 1 else None
    covered = set().union(*(chain[3] for chain in chains)) if chains else set()
    lengths = [chain[2] for chain in chains]
    items.add("scan/chains", len(chains) == SCAN_CHAINS and covered == scan_flops and not forks,
              f"{len(chains)} chains from scan_in to scan_out, target {SCAN_CHAINS}; {len(covered)} of {len(scan_flops)} scan flops on them"
              + (f"; lengths {min(lengths)} to {max(lengths)}" if lengths else "")
              + (f"; {len(forks)} flops feed several scan inputs" if forks else ""))

    return items.conclude()


if __name__ == "__main__":
    sys.exit(main())
