#!/usr/bin/env python3
"""List the spare-cell groups of a layout and hold them to their rules: tied inputs, open outputs, allowed cells and reach.

With a list of the spares that a metal-only change took into use, those must have every input driven and off the tie
nets, and every other spare must stay as placement left it."""

import argparse
import math
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from open_items import Items

GROUP = re.compile(r"^(spare_g\d+_\d+)_")
ALLOWED = re.compile(r"^(NAND|NOR|INV|AOI|OAI|MUX|BUF|DFF)")
TIE_KINDS = {"CORE TIEHIGH", "CORE TIELOW"}
REACH_UM = 25.0
AREA_SHARE = 0.01
NAMED = 5


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not path.is_file():
            raise LayoutError(f"no file {path}")
        master = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and pin is None:
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.directions[pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    if not masters:
        raise LayoutError("no MACRO in the LEF files")
    return masters


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


def statements(lines, path, first, section):
    """Yield each "- ... ;" statement of a section as its words, with the line it starts on."""
    words = []
    start = first
    for number, line in lines:
        parts = line.split()
        if parts == ["END", section]:
            if words:
                raise LayoutError(f"{path}:{start}: statement cut off: {' '.join(words)[:120]}")
            return
        if not words:
            start = number
        for word in parts:
            if word == ";":
                yield start, words
                words = []
            else:
                words.append(word)
    raise LayoutError(f"{path}: the {section} section from line {first} has no end")


def read_def(path, ports=None):
    if not path.is_file():
        raise LayoutError(f"no file {path}")
    dbu = None
    components = {}
    nets = {}
    seen = set()
    sections = ["COMPONENTS", "NETS"] + (["PINS"] if ports is not None else [])
    lines = enumerate(path.read_text().splitlines(), 1)
    for number, line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = float(words[3])
        if words[:1] not in [[section] for section in sections]:
            continue
        section = words[0]
        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
            raise LayoutError(f"{path}:{number}: unreadable section header: {line.strip()}")
        declared = int(words[1])
        count = 0
        for start, statement in statements(lines, path, number, section):
            if len(statement) < 2 or statement[0] != "-" or statement.count("-") != 1:
                raise LayoutError(f"{path}:{start}: unreadable statement: {' '.join(statement)[:120]}")
            count += 1
            if section == "COMPONENTS":
                components[statement[1]] = component(statement, path, start)
            elif section == "PINS":
                ports[statement[1]] = port_direction(statement)
            else:
                nets[statement[1]] = connections(statement, path, start)
        if count != declared:
            raise LayoutError(f"{path}: {count} {section.lower()} read, {declared} declared")
        seen.add(section)
    if dbu is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS line")
    for section in sections:
        if section not in seen:
            raise LayoutError(f"no {section} section in {path}")
    return dbu, components, nets


def component(words, path, start):
    if len(words) < 3 or words[2] == "+":
        raise LayoutError(f"{path}:{start}: unreadable component: {' '.join(words)[:120]}")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            place = words[index + 1:index + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                raise LayoutError(f"{path}:{start}: unreadable place of {words[1]}")
            try:
                return Component(words[1], words[2], word, float(place[1]), float(place[2]), place[4])
            except ValueError:
                raise LayoutError(f"{path}:{start}: unreadable place of {words[1]}") from None
    return Component(words[1], words[2], "UNPLACED", None, None, None)


# the connections come first, as "( instance pin )", before the first option
def connections(words, path, start):
    found = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise LayoutError(f"{path}:{start}: unreadable connection in net {words[1]}")
        found.append((words[index + 1], words[index + 2]))
        index += 4
    return found


def port_direction(words):
    for index, word in enumerate(words[:-2]):
        if word == "+" and words[index + 1] == "DIRECTION":
            return words[index + 2]
    return None


def read_used(path):
    if not path.is_file():
        raise LayoutError(f"no file {path}")
    used = []
    for line in path.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) > 1:
            raise LayoutError(f"{path}: more than one name on the line '{line.strip()}'")
        used += words
    return used


def centre(item, master, dbu):
    width, height = master.width, master.height
    if item.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return item.x / dbu + width / 2, item.y / dbu + height / 2


def names(items):
    items = sorted(items)
    return ", ".join(items[:NAMED]) + (f" and {len(items) - NAMED} more" if len(items) > NAMED else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the final layout")
    parser.add_argument("--placed-def", type=Path, required=True, help="the placement stage's layout, which names the groups")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--patterns", required=True, help="the don't-use list in one string, as make gives it")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--used", type=Path, help="the spares that a metal-only change took into use, one name a line")
    args = parser.parse_args()
    items = Items("spares")
    patterns = args.patterns.split()

    try:
        masters = read_lefs(args.lef)
        ports = {} if args.used else None
        dbu, components, nets = read_def(args.layout, ports)
        placed_dbu, placed, placed_nets = read_def(args.placed_def)
        listed_names = read_used(args.used) if args.used else []
    except (LayoutError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        items.add("read", False, str(error))
        return items.conclude()
    items.add("read", True, f"{len(components)} components and {len(nets)} nets in {args.layout}")
    if not patterns:
        items.add("patterns", False, "the don't-use list is empty")
        return items.conclude()
    unknown = {item.master for item in components.values() if item.master not in masters}
    if unknown:
        items.add("masters", False, f"{len(unknown)} masters not in the LEF files: {names(unknown)}")
        return items.conclude()

    # groups
    groups = defaultdict(list)
    stray = []
    for item in components.values():
        if item.name.startswith("spare_"):
            match = GROUP.match(item.name)
            if match:
                groups[match.group(1)].append(item)
            else:
                stray.append(item.name)
    expected = {match.group(1) for match in map(GROUP.match, placed) if match}
    missing = expected - set(groups)
    items.add("groups", expected and not missing and not stray,
              f"{len(groups)} groups, {len(expected)} in the placed layout"
              + (f"; missing: {names(missing)}" if missing else "")
              + (f"; spare cells outside any group: {names(stray)}" if stray else ""))

    # spares in use
    # a listed name must be a gate or flop of a group in both layouts, never a tie cell
    spares = {item.name: item for members in groups.values() for item in members
              if masters[item.master].kind not in TIE_KINDS}
    used = {name for name in listed_names if name in spares and name in placed}
    if args.used:
        twice = sorted({name for name in listed_names if listed_names.count(name) > 1})
        strangers = [name for name in dict.fromkeys(listed_names) if name not in used]
        items.add("used", not twice and not strangers,
                  f"{len(used)} spares listed in {args.used}"
                  + (f"; not a spare gate or flop of both layouts: {names(strangers)}" if strangers else "")
                  + (f"; listed twice: {names(twice)}" if twice else ""))

    empty = []
    barred = []
    for group, members in groups.items():
        gates = [item for item in members if masters[item.master].kind not in TIE_KINDS and item.name not in used]
        if not gates:
            empty.append(group)
        for item in members:
            kind = masters[item.master].kind
            if kind in TIE_KINDS:
                continue
            listed = [pattern for pattern in patterns if fnmatchcase(item.master, pattern)]
            if listed or kind != "CORE" or not ALLOWED.match(item.master):
                barred.append(f"{item.name} ({item.master}" + (f", listed as {listed[0]})" if listed else ")"))
    items.add("empty", not empty, f"{len(empty)} groups without a {'free ' if args.used else ''}gate or flop" + (f": {names(empty)}" if empty else ""))
    cells = sum(len(members) for members in groups.values())
    items.add("cells", not barred, f"{len(barred)} of {cells} spare cells barred or of a kind not allowed"
              + (f": {names(barred)}" if barred else ""))

    unfixed = [item.name for members in groups.values() for item in members if item.status != "FIXED"]
    items.add("fixed", not unfixed, f"{len(unfixed)} spare cells not fixed" + (f": {names(unfixed)}" if unfixed else ""))

    # pins
    pins = {}
    for net, joined in nets.items():
        for instance, pin in joined:
            pins[(instance, pin)] = net
    ties = {name for name, item in components.items()
            if masters[item.master].kind in TIE_KINDS}
    driven = []
    untied = []
    for members in groups.values():
        for item in members:
            if item.name in used:
                continue
            master = masters[item.master]
            for pin, direction in master.directions.items():
                net = pins.get((item.name, pin))
                if direction == "OUTPUT" and item.name not in ties and net is not None:
                    others = [joined for joined in nets[net] if joined != (item.name, pin)]
                    if others:
                        driven.append(f"{item.name}/{pin} on {net} with {len(others)} other pins")
                elif direction == "INPUT":
                    sources = [] if net is None else [instance for instance, _ in nets[net] if instance in ties]
                    if not sources:
                        untied.append(f"{item.name}/{pin}" + (" open" if net is None else f" on {net}"))
    items.add("outputs", not driven, f"{len(driven)} spare outputs connected" + (f": {names(driven)}" if driven else ""))
    items.add("inputs", not untied, f"{len(untied)} spare inputs not on a tie cell" + (f": {names(untied)}" if untied else ""))

    # a spare in use has every input on a driven net other than a tie net of the groups
    if args.used:
        spare_ties = {item.name for members in groups.values() for item in members if item.name not in spares}

        def drives(instance, pin):
            if instance == "PIN":
                return ports.get(pin) in ("INPUT", "INOUT")
            return instance in components and \
                masters[components[instance].master].directions.get(pin) in ("OUTPUT", "INOUT")

        tied = []
        floating = []
        idle = []
        for name in sorted(used):
            for pin, direction in masters[spares[name].master].directions.items():
                net = pins.get((name, pin))
                joined = [] if net is None else [other for other in nets[net] if other != (name, pin)]
                if direction == "OUTPUT" and not joined:
                    idle.append(f"{name}/{pin}")
                if direction != "INPUT":
                    continue
                if net is None:
                    floating.append(f"{name}/{pin} open")
                elif any(instance in spare_ties for instance, _ in joined):
                    tied.append(f"{name}/{pin} on {net}")
                elif not any(drives(*other) for other in joined):
                    floating.append(f"{name}/{pin} on {net}, which nothing drives")
        items.add("used/inputs", not tied and not floating,
                  f"{len(tied)} inputs of the spares in use on a tie net" + (f": {names(tied)}" if tied else "")
                  + f", {len(floating)} floating" + (f": {names(floating)}" if floating else "")
                  + (f"; outputs that drive nothing: {names(idle)}" if idle else ""))

        # the change is metal-only, so every spare keeps its master and place, and those not in use their nets
        placed_pins = {}
        for net, joined in placed_nets.items():
            for instance, pin in joined:
                placed_pins[(instance, pin)] = net
        moved = []
        changed = []
        for members in groups.values():
            for item in members:
                before = placed.get(item.name)
                if before is None:
                    moved.append(f"{item.name} not in the placed layout")
                    continue
                if before.master != item.master or before.orient != item.orient or before.x is None or item.x is None \
                        or abs(before.x / placed_dbu - item.x / dbu) > 0.0005 or abs(before.y / placed_dbu - item.y / dbu) > 0.0005:
                    moved.append(item.name)
                if item.name in used:
                    continue
                for pin, direction in masters[item.master].directions.items():
                    now = pins.get((item.name, pin))
                    then = placed_pins.get((item.name, pin))
                    if direction == "OUTPUT" and item.name not in spare_ties:
                        now = now if now is not None and len(nets[now]) > 1 else None
                        then = then if then is not None and len(placed_nets[then]) > 1 else None
                    if now != then:
                        changed.append(f"{item.name}/{pin} on {now or 'no net'}, placed on {then or 'no net'}")
        items.add("places", not moved, f"{len(moved)} spare cells moved or of another master since placement"
                  + (f": {names(moved)}" if moved else ""))
        items.add("unlisted", not changed, f"{len(changed)} pins of spares not in use on other nets than at placement"
                  + (f": {names(changed)}" if changed else ""))

    # reach
    # every group is measured from the middle of the box round its cells
    centres = {}
    for group, members in groups.items():
        boxes = []
        for item in members:
            if item.x is None:
                continue
            x, y = centre(item, masters[item.master], dbu)
            boxes.append((x, y))
        if boxes:
            xs = [x for x, _ in boxes]
            ys = [y for _, y in boxes]
            centres[group] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    logic = [item for item in components.values()
             if masters[item.master].kind == "CORE" and not item.name.startswith("spare_")]
    unplaced = [item.name for item in logic if item.x is None]
    far = []
    worst = 0.0
    for item in logic:
        if item.x is None:
            continue
        x, y = centre(item, masters[item.master], dbu)
        nearest = min((math.hypot(x - gx, y - gy) for gx, gy in centres.values()), default=math.inf)
        worst = max(worst, nearest)
        if nearest > REACH_UM:
            far.append(f"{item.name} {nearest:.1f} um")
    items.add("reach", logic and centres and not far and not unplaced,
              f"{len(logic)} logic cells, the farthest {worst:.1f} um from a group centre, {len(far)} beyond {REACH_UM:.0f} um"
              + (f": {names(far)}" if far else "") + (f"; unplaced: {names(unplaced)}" if unplaced else ""))

    # area
    def area(item):
        return masters[item.master].width * masters[item.master].height

    cell_area = sum(area(item) for item in components.values()
                    if masters[item.master].kind.startswith("CORE")
                    and masters[item.master].kind not in ("CORE SPACER", "CORE WELLTAP"))
    spare_area = sum(area(item) for members in groups.values() for item in members)
    share = spare_area / cell_area if cell_area else math.inf
    items.add("area", share <= AREA_SHARE,
              f"{spare_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area ({share:.2%}), at most {AREA_SHARE:.0%}")

    # report
    lines = [f"spare cells of {args.layout}", "",
             f"groups {len(groups)}, cells {cells}, area {spare_area:.1f} um2 of {cell_area:.1f} um2 ({share:.2%})",
             f"farthest logic cell {worst:.1f} um from a group centre", ""]
    free = {group: [item for item in members if item.name in spares and item.name not in used]
            for group, members in groups.items()}
    if args.used:
        lines += [f"spares in use from {args.used}: {len(used)}, free {sum(map(len, free.values()))} of {len(spares)} gates and flops", ""]
        for group in sorted(groups):
            taken = sorted(item.name for item in groups[group] if item.name in used)
            lines.append(f"{group}  free {len(free[group]):2} of {len(free[group]) + len(taken):2}"
                         + (f"  in use: {', '.join(taken)}" if taken else ""))
        lines.append("")
    for group in sorted(groups):
        gx, gy = centres.get(group, (math.nan, math.nan))
        lines.append(f"{group}  centre {gx:.3f} {gy:.3f}  {len(groups[group])} cells" + (f", {len(free[group])} free" if args.used else ""))
        for item in sorted(groups[group], key=lambda item: (item.x is None, item.x, item.name)):
            place = "unplaced" if item.x is None else f"{item.x / dbu:.3f} {item.y / dbu:.3f} {item.orient} {item.status}"
            lines.append(f"  {item.name:32} {item.master:24} {place}" + ("  in use" if item.name in used else ""))
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print(f"report {args.report}")
    return items.conclude()


if __name__ == "__main__":
    sys.exit(main())
