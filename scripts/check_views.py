#!/usr/bin/env python3
"""Hold the hand-off views of the block to the final layout and to each other."""

import argparse
import bisect
import gzip
import hashlib
import json
import re
import subprocess
import sys
from collections import namedtuple
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import EDGES, read_def
from open_items import Items

WITHDRAWN = b"fakeram_256x128"
TOP = "tce"
CHUNK = 1 << 22
SAME_PLACE = 0.0005
ON_EDGE = 0.001

# the platform script removes the withdrawn shape, so it names it on purpose
NAMES_WITHDRAWN = {"setup_platform.py"}

DIGEST = re.compile(r"[0-9a-f]{64}")
COMMIT = re.compile(r"[0-9a-f]{40}(-dirty)?")
PROVENANCE = ("database", "stage_key", "commit")

TIMER_SCRIPT = """\
read_liberty {path}
foreach library [get_libs *] {{
  puts "library [get_name $library]"
}}
foreach port [get_lib_pins */{top}/*] {{
  puts "pin [get_name $port] [get_property $port direction]"
}}
puts "read"
"""

# the sample path of the final layout, with the SDC's derates and without them, since the models carry none
# the paths start at registers, because in shift mode the core reset is an input of the clock too, and
# its path to the output is an arc of its own in the model
FLAT_SCRIPT = """\
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_db {database}
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
set_input_transition {slew} [get_ports {clock}]
set_load {load} [get_ports {sample}]
foreach derates {{derated plain}} {{
  if {{$derates eq "plain"}} {{
    unset_timing_derate
  }}
  foreach delay {{min max}} {{
    puts "sample $derates $delay"
    report_checks -from [all_registers -clock [get_clocks {clock}] -clock_pins] -to [get_ports {sample}] \\
      -path_delay $delay -digits 3
  }}
}}
puts "sample end"
"""

TIMER_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
NETLIST_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}

Scan = namedtuple("Scan", "size digest withdrawn nets")


# functional models carry no mode in their names
def model_name(mode, corner):
    return f"{TOP}_{corner}" if mode == "func" else f"{TOP}_{mode}_{corner}"


def view_names(corners, modes):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"]
    names += [f"{TOP}_{corner}.spef" for corner in corners]
    names += [f"{model_name(mode, corner)}.lib" for mode in modes for corner in corners]
    names += [f"{TOP}_func.sdc", f"{TOP}_shift.sdc", "setup_platform.py"]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


# clock port and period in ps; an SDC without set_units takes the time unit of the first library read
def sdc_periods(path, scale):
    text = path.read_text()
    if re.search(r"^\s*set_units\b", text, re.M):
        raise ValueError(f"{path} sets its own units, which this check does not read")
    periods = {}
    for line in text.splitlines():
        if not re.match(r"\s*create_clock\b", line):
            continue
        port = re.search(r"\[get_ports\s+\{?([^\s\]}]+)", line)
        period = re.search(r"-period\s+([\d.eE+-]+)", line)
        if port is None or period is None:
            raise ValueError(f"{path}: cannot read the clock of '{line.strip()}'")
        periods[port.group(1)] = float(period.group(1)) * scale
    return periods


def liberty_time_unit(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        head = stream.read(1 << 16)
    match = re.search(r'^\s*time_unit\s*:\s*"?([\d.]+)\s*(ps|ns)"?\s*;', head, re.M)
    if match is None:
        raise ValueError(f"{path} gives no time unit")
    return float(match.group(1)) * {"ps": 1.0, "ns": 1000.0}[match.group(2)]


def undriven(path, folder):
    copy = folder / f"{path.stem}_undriven.sdc"
    copy.write_text("".join(line for line in path.read_text().splitlines(keepends=True)
                            if not re.match(r"\s*set_driving_cell\b", line)))
    return copy


def scan(path):
    digest = hashlib.sha256()
    withdrawn = False
    nets = 0
    tail = b""
    with open(path, "rb") as stream:
        while True:
            block = stream.read(CHUNK)
            if not block:
                break
            digest.update(block)
            window = tail + block
            withdrawn = withdrawn or WITHDRAWN in window
            nets += window.count(b"*D_NET") - tail.count(b"*D_NET")
            tail = block[-32:]
    return Scan(path.stat().st_size, digest.hexdigest(), withdrawn, nets)


def differences(wanted, found, label):
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    parts = []
    if missing:
        parts.append(f"{len(missing)} missing from {label} ({', '.join(missing[:4])})")
    if extra:
        parts.append(f"{len(extra)} only in {label} ({', '.join(extra[:4])})")
    return parts


# LEF

class Abstract:
    def __init__(self):
        self.size = None
        self.directions = {}
        self.uses = {}
        self.shapes = {}
        self.obstructions = {}


def read_abstract(path):
    abstract = Abstract()
    words = [word for line in path.read_text().splitlines() for word in line.split("#", 1)[0].split()]
    index = 0
    in_macro = False
    pin = None
    in_obstruction = False
    layer = None
    while index < len(words):
        word = words[index]
        if not in_macro:
            in_macro = word == "MACRO" and index + 1 < len(words) and words[index + 1] == TOP
            index += 2 if in_macro else 1
            continue
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "END":
            if pin is not None and following == pin:
                pin = None
                index += 2
            elif pin is None and following == TOP:
                return abstract
            else:
                in_obstruction = False
                layer = None
                index += 1
            continue
        if word == "PIN" and pin is None:
            pin = following
            abstract.shapes[pin] = []
            index += 2
            continue
        if word in ("PORT", "OBS"):
            in_obstruction = word == "OBS"
            index += 1
            continue
        end = words.index(";", index)
        statement = words[index:end]
        index = end + 1
        if word == "SIZE" and pin is None:
            abstract.size = (float(statement[1]), float(statement[3]))
        elif word == "DIRECTION" and pin is not None:
            abstract.directions[pin] = statement[1]
        elif word == "USE" and pin is not None:
            abstract.uses[pin] = statement[1]
        elif word == "LAYER":
            layer = statement[1]
        elif word == "RECT":
            box = [float(value) for value in statement[-4:]]
            if in_obstruction:
                abstract.obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                abstract.shapes[pin].append((layer, box))
    raise ValueError(f"{path} has no complete macro {TOP}")


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif following == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            close = tokens.index(")", index)
            values = [value.strip('"') for value in tokens[index + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, values)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes[token] = values
                index = close + 1
        else:
            raise ValueError(f"{path}: cannot read the Liberty text at '{' '.join(tokens[index:index + 6])}'")
    if len(stack) != 1 or not root.groups:
        raise ValueError(f"{path}: the groups are not closed")
    return root.groups[0]


def numbers(values):
    return [float(value) for value in ",".join(values).split(",") if value.strip()]


def unit(library, name, scales):
    value = library.attributes.get(name)
    if isinstance(value, list) and len(value) == 2:
        value = "".join(value)
    match = re.fullmatch(r"([\d.]+)\s*(\w+)", value or "")
    if not match or match.group(2).lower() not in scales:
        raise ValueError(f"{name} {value} is not known")
    return float(match.group(1)) * scales[match.group(2).lower()]


def model_cell(library):
    cell = next((cell for cell in library.children("cell") if cell.names == [TOP]), None)
    if cell is None:
        raise ValueError(f"no cell {TOP}")
    return cell


def between(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return low, low + 1, (point - axis[low]) / (axis[low + 1] - axis[low])


# bilinear, and straight on past the last index
def table_value(table, templates, slew, load):
    template = templates.get(table.names[0], {}) if table.names else {}
    axes = []
    for number in ("1", "2"):
        index = table.attributes.get(f"index_{number}", template.get(f"index_{number}"))
        if index is None:
            break
        variable = template.get(f"variable_{number}")
        point = {"input_net_transition": slew, "total_output_net_capacitance": load}.get(variable)
        if point is None:
            raise ValueError(f"table variable {variable} is not a slew or a load")
        axes.append((numbers(index), point))
    rows = [numbers([row]) for row in table.attributes["values"]]
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        axes.insert(0, ([0.0], 0.0))
    (first_axis, first_point), (second_axis, second_point) = axes
    low, high, share = between(first_axis, first_point)
    left, right, part = between(second_axis, second_point)

    def along(row):
        return row[left] + (row[right] - row[left]) * part

    return along(rows[low]) + (along(rows[high]) - along(rows[low])) * share


def clock_to_output(library, sample, clock, slew, load):
    times = unit(library, "time_unit", {"ps": 1.0, "ns": 1000.0})
    loads = unit(library, "capacitive_load_unit", {"ff": 1.0, "pf": 1000.0})
    templates = {template.names[0]: template.attributes for template in library.children("lu_table_template")}
    cell = model_cell(library)
    pins = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
    pin = next((pin for pin in pins if pin.names == [sample]), None)
    if pin is None:
        raise ValueError(f"no pin {sample}")
    # a timer loads the pin with its own capacitance too, which holds the block's wire to the port
    own = {edge: float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0.0)))
           for edge in ("rise", "fall")}
    delays = []
    for arc in pin.children("timing"):
        if arc.attributes.get("related_pin") != clock or arc.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for edge in ("rise", "fall"):
            for table in arc.children(f"cell_{edge}"):
                delays.append(table_value(table, templates, slew / times, load / loads + own[edge]) * times)
    if not delays:
        raise ValueError(f"no arc from {clock} to {sample}")
    return min(delays), max(delays)


def minimum_periods(library):
    times = unit(library, "time_unit", {"ps": 1.0, "ns": 1000.0})
    periods = {}
    for pin in model_cell(library).children("pin"):
        for arc in pin.children("timing"):
            if arc.attributes.get("timing_type") == "minimum_period":
                tables = arc.children("rise_constraint") + arc.children("fall_constraint")
                periods[pin.names[0]] = max(numbers(table.attributes["values"])[0] for table in tables) * times
    return periods


def supply_pins(library):
    return {group.names[0]: group.attributes.get("pg_type", "") for group in model_cell(library).children("pg_pin")}


def timer_ports(timer, path, work):
    script = work / f"{path.stem}.tcl"
    script.write_text(TIMER_SCRIPT.format(path=path.resolve(), top=TOP))
    try:
        result = subprocess.run([timer, "-no_init", "-exit", str(script)], capture_output=True, text=True,
                                stdin=subprocess.DEVNULL, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, None, f"the timer did not run: {error}"
    output = result.stdout + result.stderr
    (work / f"{path.stem}.log").write_text(output)
    lines = output.splitlines()
    if result.returncode != 0 or "read" not in lines:
        errors = [line for line in lines if line.startswith("Error")] or [line for line in lines if line.strip()][-1:]
        return None, None, f"exit {result.returncode}: {' / '.join(errors[:2])}"
    libraries = [line.split()[1] for line in lines if line.startswith("library ")]
    ports = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "pin":
            ports[words[1]] = words[2]
    buses = {name for name in ports if any(other.startswith(name + "[") for other in ports)}
    return libraries, {name: ports[name] for name in ports if name not in buses}, ""


# netlist

def netlist_ports(path):
    module = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", path.read_text(), re.S)
    if module is None:
        raise ValueError(f"no module {TOP}")
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M)
    for kind, high, low, names in declarations:
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    supplies = sorted(set(re.findall(r"\b(VDD|VSS)\b", module.group(1))))
    return ports, supplies


# checks

def check_files(items, folder, names, sources, database, digest, stamp):
    present = {}
    for name in names:
        path = folder / name
        if path.is_file():
            present[name] = scan(path)
        size = present[name].size if name in present else 0
        items.add(f"files/{name}", size > 0, f"{size} bytes" if name in present else "missing")

    manifest = folder / "manifest.txt"
    listed = {}
    origin = {}
    wrong = []
    for line in manifest.read_text().splitlines() if manifest.is_file() else []:
        words = line.split()
        if not words:
            continue
        if words[0] == "#" and len(words) >= 3 and words[1] in PROVENANCE and words[1] not in origin:
            origin[words[1]] = words[2:]
        elif len(words) == 3 and words[1].isdigit():
            listed[words[0]] = (int(words[1]), words[2])
        else:
            wrong.append(f"unread line '{line.strip()}'")
    wrong += [name for name in names if name not in present or listed.get(name) != (present[name].size, present[name].digest)]
    wrong += [name for name in listed if name not in names]
    if manifest.is_file():
        items.add("manifest", not wrong, f"{len(listed)} views listed" + (f", differs for {', '.join(wrong)}" if wrong else ""))
    else:
        items.add("manifest", False, "missing")
    check_provenance(items, origin, database, digest, stamp)

    naming = sorted(name for name, found in present.items() if found.withdrawn and name not in NAMES_WITHDRAWN)
    items.add("withdrawn", not naming, f"{WITHDRAWN.decode()} named in {', '.join(naming)}" if naming
              else f"{len(present)} views searched, none names {WITHDRAWN.decode()}")

    for name, source in sources.items():
        same = name in present and source.is_file() and hashlib.sha256(source.read_bytes()).hexdigest() == present[name].digest
        items.add(f"copies/{name}", same, f"{'equal to' if same else 'differs from'} {source}")
    return present


def check_provenance(items, origin, database, digest, stamp):
    named = origin.get("database", [])
    items.add("manifest/database", digest is not None and named == [database.name, digest],
              f"{' '.join(named) or 'not named'}; {database} has {digest or 'no file'}")

    key = origin.get("stage_key", [])
    current = stamp.read_text().strip() if stamp.is_file() else None
    items.add("manifest/stage_key", len(key) == 1 and DIGEST.fullmatch(key[0]) is not None and key[0] == current,
              f"{' '.join(key) or 'not named'}; the database's stamp holds {current or 'nothing'}")

    commit = origin.get("commit", [])
    known = False
    if len(commit) == 1 and COMMIT.fullmatch(commit[0]):
        try:
            result = subprocess.run(["git", "cat-file", "-e", commit[0].removesuffix("-dirty") + "^{commit}"],
                                    capture_output=True, stdin=subprocess.DEVNULL, timeout=60)
            known = result.returncode == 0
        except (OSError, subprocess.TimeoutExpired):
            known = False
    items.add("manifest/commit", known, f"{' '.join(commit) or 'not named'}" + ("" if known else ", not a commit of this repository"))


def check_gds(items, path, die):
    try:
        import klayout.db as layout_db
    except ImportError as error:
        items.add("gds", False, f"the layout reader is missing: {error}")
        return
    layout = layout_db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        items.add("gds", False, f"does not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if tops else None
    fits = box is not None and abs(box.width() - die[0]) < ON_EDGE and abs(box.height() - die[1]) < ON_EDGE
    size = f"{box.width():.3f} x {box.height():.3f} um" if box else "empty"
    items.add("gds", tops == [TOP] and fits, f"top cells {', '.join(tops) or 'none'}, {size}, die {die[0]:.3f} x {die[1]:.3f} um")


def check_abstract(items, abstract, layout):
    dbu = layout.dbu
    origin_x, origin_y = layout.die[0] / dbu, layout.die[1] / dbu
    die = ((layout.die[2] - layout.die[0]) / dbu, (layout.die[3] - layout.die[1]) / dbu)
    ports = layout.directions
    mismatch = differences(ports, abstract.directions, "the LEF")
    items.add("lef/pins", not mismatch, "; ".join(mismatch) or f"{len(abstract.directions)} pins, as the DEF's ports")
    turned = sorted(name for name in ports if name in abstract.directions and abstract.directions[name] != ports[name])
    items.add("lef/directions", not turned, f"{len(turned)} differ ({', '.join(turned[:4])})" if turned else "as the DEF's")
    width, height = abstract.size or (0.0, 0.0)
    items.add("lef/size", abs(width - die[0]) < ON_EDGE and abs(height - die[1]) < ON_EDGE,
              f"{width:.3f} x {height:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")

    # signal pins on the edges of the pin plan, at the DEF's places
    off_edge = []
    moved = []
    for name in sorted(layout.pins):
        boxes = [box for _, box in abstract.shapes.get(name, [])]
        if not boxes:
            off_edge.append(f"{name} has no shape")
            continue
        x1, y1 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x2, y2 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        edge = min(distances, key=distances.get)
        wanted = next((side for pattern, side in EDGES if pattern.match(name)), None)
        if edge != wanted or distances[edge] > ON_EDGE:
            off_edge.append(f"{name} on {edge}, wanted {wanted}")
        place = layout.pins[name][1]
        if place is None or abs((x1 + x2) / 2 - (place[0] / dbu - origin_x)) > SAME_PLACE \
                or abs((y1 + y2) / 2 - (place[1] / dbu - origin_y)) > SAME_PLACE:
            moved.append(name)
    items.add("lef/edges", layout.pins and not off_edge,
              f"{len(off_edge)} pins off their edge: {', '.join(off_edge[:4])}" if off_edge
              else f"{len(layout.pins)} signal pins, each on its edge")
    items.add("lef/places", not moved, f"{len(moved)} pins away from the DEF's place ({', '.join(moved[:4])})" if moved
              else "every signal pin at the DEF's place")

    uses = {name: abstract.uses.get(name) for name in layout.supplies}
    bad = [f"{name} {use}" for name, use in sorted(uses.items())
           if use != SUPPLY_USES.get(name) or not abstract.shapes.get(name)]
    layers = sorted({layer for name in layout.supplies for layer, _ in abstract.shapes.get(name, [])})
    items.add("lef/supplies", sorted(uses) == sorted(SUPPLY_USES) and not bad,
              ", ".join(bad) if bad else f"{', '.join(sorted(uses)) or 'none'} on {', '.join(layers) or 'no layer'}")

    # every layer of the block's signal wiring closed over the whole block
    wiring = sorted(set().union(*layout.wire_layers.values()), key=lambda name: (len(name), name))
    whole = [0.0, 0.0, round(width, 3), round(height, 3)]
    open_layers = [layer for layer in wiring
                   if not any([round(value, 3) for value in box] == whole for box in abstract.obstructions.get(layer, []))]
    items.add("lef/obstructions", wiring and not open_layers,
              f"signal wiring on {', '.join(wiring)}; not closed: {', '.join(open_layers)}" if open_layers
              else f"{', '.join(wiring)} closed over the block")


def check_netlist(items, path, layout):
    try:
        netlist, supplies = netlist_ports(path)
    except ValueError as error:
        items.add("netlist/ports", False, str(error))
        return
    signals = {name: NETLIST_DIRECTIONS.get(layout.directions.get(name)) for name in layout.pins}
    problems = differences(signals, netlist, "the netlist")
    turned = sorted(name for name in signals if name in netlist and netlist[name] != signals[name])
    if turned:
        problems.append(f"{len(turned)} directions differ ({', '.join(turned[:4])})")
    items.add("netlist/ports", not problems, "; ".join(problems) or f"{len(netlist)} ports, as the DEF's signal ports")
    items.add("netlist/supplies", not supplies,
              f"names {', '.join(supplies)}: a netlist without supplies is needed too" if supplies else "no supply connection")


def check_periods(items, key, mode, periods, limits):
    over = [f"{clock} needs {periods[clock]:.1f} ps, more than its {limits[clock]:g} ps period"
            for clock in sorted(periods) if clock in limits and periods[clock] > limits[clock]]
    unknown = [f"{clock} has no period in the {mode} SDC" for clock in sorted(periods) if clock not in limits]
    within = [f"{clock} {periods[clock]:.1f} of {limits[clock]:g} ps" for clock in sorted(periods) if clock in limits]
    items.add(f"{key}/periods", periods and not over and not unknown,
              "; ".join(over + unknown) if over or unknown else ", ".join(within) or "no minimum period in the model")


def check_model(items, mode, corner, path, layout, args, limits):
    key = f"lib/{mode}/{corner}"
    libraries, found, problem = timer_ports(args.timer, path, args.work)
    items.add(f"{key}/read", found is not None, problem or f"read by the timer, library {', '.join(libraries)}")
    if found is None:
        return None
    name = model_name(mode, corner)
    items.add(f"{key}/name", libraries == [name], f"library {', '.join(libraries) or 'none'}, wanted {name}")
    wanted = {name: TIMER_DIRECTIONS.get(layout.directions.get(name)) for name in layout.pins}
    problems = differences(wanted, found, "the model")
    turned = sorted(name for name in wanted if name in found and found[name] != wanted[name])
    if turned:
        problems.append(f"{len(turned)} directions differ ({', '.join(turned[:4])})")
    items.add(f"{key}/pins", not problems, "; ".join(problems) or f"{len(found)} pins, as the DEF's signal ports")
    try:
        library = read_liberty(path)
        supplies = supply_pins(library)
        items.add(f"{key}/supplies", supplies == SUPPLY_TYPES,
                  ", ".join(f"{name} {kind}" for name, kind in sorted(supplies.items())) or "no supply pins")
        periods = minimum_periods(library)
        items.add(f"{key}/clocks", set(periods) == set(limits),
                  f"clock pins {', '.join(sorted(periods)) or 'none'}, the {mode} SDC's {', '.join(sorted(limits)) or 'none'}")
        check_periods(items, key, mode, periods, limits)
        return clock_to_output(library, args.sample, args.clock, args.sample_slew, args.sample_load), periods
    except (ValueError, KeyError, IndexError) as error:
        items.add(f"{key}/tables", False, str(error))
        return None


def flat_run(args, mode, corner, sdc):
    spef = args.views / f"{TOP}_{corner}.spef"
    script = FLAT_SCRIPT.format(libraries=" ".join(str(Path(path).resolve()) for path in args.libs[corner]),
                                database=args.database.resolve(), spef=spef.resolve(), sdc=sdc.resolve(),
                                slew=args.sample_slew, load=args.sample_load, clock=args.clock, sample=args.sample)
    inputs = [args.libs[corner], args.database_digest, args.spef_digests[corner], sdc.read_text(), str(args.flat_timer),
              args.sample_slew, args.sample_load, args.clock, args.sample, FLAT_SCRIPT]
    key = hashlib.sha256(json.dumps(inputs).encode()).hexdigest()[:24]
    cached = args.flat_cache / f"{key}.json" if args.flat_cache else None
    if cached is not None and cached.is_file():
        return json.loads(cached.read_text())

    path = args.work / f"flat_{mode}_{corner}.tcl"
    path.write_text(script)
    try:
        result = subprocess.run([args.flat_timer, "-threads", "1", "-no_init", "-exit", str(path)], capture_output=True,
                                text=True, stdin=subprocess.DEVNULL, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return {"problem": f"the flat run did not finish: {error}"}
    output = result.stdout + result.stderr
    (args.work / f"flat_{mode}_{corner}.log").write_text(output)
    figures = {}
    part = None
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "sample" and words[1] in ("derated", "plain"):
            part = f"{words[1]} {words[2]}"
        elif words[:2] == ["sample", "end"]:
            part = None
        elif part and words[1:] == ["data", "arrival", "time"] and len(words) == 4:
            figures.setdefault(part, []).append(float(words[0]))
    # a full report names the arrival twice, the second time negated in the slack sum
    parts = [f"{derates} {delay}" for derates in ("derated", "plain") for delay in ("min", "max")]
    single = all(len(figures.get(part, [])) == 2 and figures[part][1] == -figures[part][0] for part in parts)
    if result.returncode != 0 or not single:
        errors = [line for line in output.splitlines() if line.startswith("Error")] or ["no single sample path in each report"]
        return {"problem": f"exit {result.returncode}: {errors[0]}"}
    found = {part: figures[part][0] for part in parts}
    if cached is not None:
        cached.write_text(json.dumps(found))
    return found


# the model against flat timing of the final layout, at the same clock slew and load
# a comparison that cannot run, and a model off by more than the outer bound, fail under names of their
# own, so that a pending row on the close bound never covers them
FLAT_OUTER_MARGIN_PS = 20.0
FLAT_OUTER_SHARE = 0.03


def check_flat(items, mode, corner, model, flat, args):
    key = f"flat/{mode}/{corner}"
    if "problem" in flat:
        items.add(f"flat_run/{mode}/{corner}", False, flat["problem"])
        return
    if model is None:
        items.add(f"flat_run/{mode}/{corner}", False, "no model figure to compare")
        return
    early, late = model
    text = (f"{args.clock} to {args.sample}: early model {early:.1f}, flat {flat['plain min']:.1f} "
            f"(derated {flat['derated min']:.1f}); late model {late:.1f}, flat {flat['plain max']:.1f} "
            f"(derated {flat['derated max']:.1f}) ps")
    for name, margin, share in ((key, args.flat_margin, args.flat_share),
                                (f"flat_outer/{mode}/{corner}", FLAT_OUTER_MARGIN_PS, FLAT_OUTER_SHARE)):
        misses = []
        for end, value, plain in (("early", early, flat["plain min"]), ("late", late, flat["plain max"])):
            if abs(value - plain) > margin + share * plain:
                misses.append(end)
        line = text
        if misses:
            line += f"; {' and '.join(misses)} apart by more than {margin:g} ps + {share:.0%}"
        items.add(name, not misses, line)


# a faster corner must give a smaller figure; a model copied or mixed from another corner does not
def check_order(items, key, figures, corners, prefix=""):
    known = [corner for corner in corners if corner in figures]
    values = [figures[corner] for corner in known]
    ordered = len(known) == len(corners) and all(later < earlier for earlier, later in zip(values, values[1:]))
    text = prefix + ", ".join(f"{corner} {value:.1f}" for corner, value in zip(known, values)) + " ps"
    if len(known) < len(corners):
        text += f"; no figure for {', '.join(corner for corner in corners if corner not in known)}"
    items.add(key, ordered, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the views")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="final DEF")
    parser.add_argument("--database", type=Path, required=True, help="final database, which the manifest names")
    parser.add_argument("--stamp", type=Path, required=True, help="stage stamp of the final database")
    parser.add_argument("--corners", nargs="+", required=True, help="corners, slowest first")
    parser.add_argument("--modes", nargs="+", default=["func"], choices=["func", "shift"])
    parser.add_argument("--libs", nargs="+", action="append", default=[], metavar=("CORNER", "LIBERTY"),
                        help="a corner and its cell and macro views, once a corner")
    parser.add_argument("--sample", required=True, help="output port whose clock to output is compared")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--sample-slew", type=float, default=20.0, help="clock slew, ps")
    parser.add_argument("--sample-load", type=float, default=10.0, help="load, fF")
    parser.add_argument("--func-sdc", type=Path, required=True)
    parser.add_argument("--shift-sdc", type=Path, required=True)
    parser.add_argument("--platform-script", type=Path, required=True)
    parser.add_argument("--timer", default="sta", help="OpenSTA, which reads each Liberty view")
    parser.add_argument("--flat-timer", required=True, help="the layout tool, which times the final database")
    parser.add_argument("--flat-margin", type=float, default=5.0, help="allowed gap between model and flat timing, ps")
    parser.add_argument("--flat-share", type=float, default=0.01, help="and this share of the flat figure")
    parser.add_argument("--flat-cache", type=Path, help="folder that keeps flat figures between runs on the same inputs")
    parser.add_argument("--jobs", type=int, default=1, help="flat runs at once, one thread each")
    parser.add_argument("--work", type=Path, required=True, help="folder for the timer's scripts and logs")
    args = parser.parse_args()
    args.libs = {entry[0]: entry[1:] for entry in args.libs}

    if not args.layout.is_file():
        print(f"FAIL  no final DEF {args.layout}")
        return 1
    missing = [corner for corner in args.corners if not args.libs.get(corner)]
    if missing:
        print(f"FAIL  no Liberty given for {', '.join(missing)}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    if args.flat_cache:
        args.flat_cache.mkdir(parents=True, exist_ok=True)
    items = Items("views")
    layout = read_def(args.layout)
    die = ((layout.die[2] - layout.die[0]) / layout.dbu, (layout.die[3] - layout.die[1]) / layout.dbu)

    sources = {f"{TOP}_func.sdc": args.func_sdc, f"{TOP}_shift.sdc": args.shift_sdc, "setup_platform.py": args.platform_script}
    args.database_digest = sha256(args.database) if args.database.is_file() else None
    present = check_files(items, args.views, view_names(args.corners, args.modes), sources, args.database,
                          args.database_digest, args.stamp)

    if f"{TOP}.gds" in present:
        check_gds(items, args.views / f"{TOP}.gds", die)

    if f"{TOP}.lef" in present:
        try:
            check_abstract(items, read_abstract(args.views / f"{TOP}.lef"), layout)
        except (ValueError, IndexError) as error:
            items.add("lef/read", False, str(error))

    if f"{TOP}.v" in present:
        check_netlist(items, args.views / f"{TOP}.v", layout)

    for corner in args.corners:
        name = f"{TOP}_{corner}.spef"
        if name in present:
            with open(args.views / name, "rb") as stream:
                design = re.search(rb'^\*DESIGN\s+"?([^"\s]+)', stream.read(4096), re.M)
            named = design.group(1).decode() if design else "not named"
            nets = present[name].nets
            items.add(f"spef/{corner}", named == TOP and nets > 0, f"design {named}, {nets} nets")

    constraints = {"func": args.func_sdc, "shift": args.shift_sdc}
    args.spef_digests = {corner: present[f"{TOP}_{corner}.spef"].digest for corner in args.corners
                         if f"{TOP}_{corner}.spef" in present}
    runs = {}
    with ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        for mode in args.modes:
            sdc = undriven(constraints[mode], args.work)
            for corner in args.corners:
                if f"{TOP}_{corner}.spef" in present:
                    runs[mode, corner] = pool.submit(flat_run, args, mode, corner, sdc)

        for mode in args.modes:
            try:
                clocks = sdc_periods(constraints[mode], liberty_time_unit(Path(args.libs[args.corners[0]][0])))
                items.add(f"sdc/{mode}", bool(clocks), ", ".join(f"{clock} {period:g} ps" for clock, period in sorted(clocks.items()))
                          or f"no clock in {constraints[mode]}")
            except (OSError, ValueError) as error:
                clocks = {}
                items.add(f"sdc/{mode}", False, str(error))
            delays = {}
            periods = {}
            for corner in args.corners:
                name = f"{model_name(mode, corner)}.lib"
                figures = None
                if name in present:
                    figures = check_model(items, mode, corner, args.views / name, layout, args, clocks)
                    if figures is not None:
                        delays[corner], periods[corner] = figures
                flat = runs[mode, corner].result() if (mode, corner) in runs else {"problem": "no parasitics"}
                check_flat(items, mode, corner, figures[0] if figures else None, flat, args)

            point = f"{args.clock} to {args.sample} at {args.sample_slew:g} ps, {args.sample_load:g} fF: "
            for end, index in (("early", 0), ("late", 1)):
                check_order(items, f"clock_to_output/{mode}/{end}", {corner: pair[index] for corner, pair in delays.items()},
                            args.corners, point)
            for clock in sorted(set().union(*periods.values()) | set(clocks)):
                check_order(items, f"minimum_period/{mode}/{clock}",
                            {corner: found[clock] for corner, found in periods.items() if clock in found}, args.corners)

    return items.conclude()


if __name__ == "__main__":
    sys.exit(main())
