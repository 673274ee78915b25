#!/usr/bin/env python3
"""Map a gate-level change onto the spare cells of a routed layout and write the edits as a Tcl script."""

import argparse
import math
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

KINDS = {
    "nand2": ("NAND2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "nor2": ("NOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "inv": ("INVx1_ASAP7_75t_L", ["A"], "Y"),
    "buf": ("BUFx2_ASAP7_75t_L", ["A"], "Y"),
    "aoi21": ("AOI21x1_ASAP7_75t_L", ["A1", "A2", "B"], "Y"),
    "oai21": ("OAI21x1_ASAP7_75t_L", ["A1", "A2", "B"], "Y"),
    "dff": ("DFFHQNx1_ASAP7_75t_L", ["D"], "QN"),
}
# a gate may take a spare of another kind with its inputs joined: the AOI21 with A1 = A2 is a NOR2, the
# OAI21 with A1 = A2 a NAND2, and a NAND2 or NOR2 with both inputs joined an inverter; the pins that
# each input reaches follow, in the order of the gate's inputs
ALTERNATIVES = {
    "nand2": {"nand2": [["A"], ["B"]], "oai21": [["A1", "A2"], ["B"]]},
    "nor2": {"nor2": [["A"], ["B"]], "aoi21": [["A1", "A2"], ["B"]]},
    "inv": {"inv": [["A"]], "nand2": [["A", "B"]], "nor2": [["A", "B"]]},
}
SPARE = re.compile(r"^(spare_g\d+_\d+)_([a-z0-9]+)_(\d+)$")
LEAF = re.compile(r"^clknet_leaf_\d+_clk_trunk_tap_\d+_net$")
NEW_NET_PREFIX = "eco1_"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    components = {}
    nets = defaultdict(list)
    highest = {}
    routed = None
    units = 1000
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END "):
                section = None
                current = None
            elif section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[unescape(name)] = (master, int(x), int(y), orient)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = routed = unescape(stripped.split()[1])
                    nets[current]
                    body = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                elif routed is not None:
                    body = stripped
                else:
                    continue
                layers = [int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", body)]
                layers += [int(upper) for upper in re.findall(r"\b(?:VIA|via)\d_?(\d)", body)]
                if layers:
                    highest[routed] = max([highest.get(routed, 0)] + layers)
                if current is not None:
                    head = re.split(r"(?:^|\s)[+;]", body, maxsplit=1)
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head[0]):
                        nets[current].append((unescape(inst), pin))
                    if len(head) > 1 or body.endswith(";"):
                        current = None
                if body.endswith(";"):
                    routed = None
    return units, components, nets, highest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--change", type=Path, required=True)
    parser.add_argument("--tcl", type=Path, required=True)
    parser.add_argument("--spares", type=Path, required=True)
    parser.add_argument("--nets", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--registers", type=Path, required=True,
                        help="written: each spare flop in use and the register of the RTL that it holds")
    parser.add_argument("--max-layer", type=int, default=4,
                        help="highest metal of an existing net that the change may route again")
    args = parser.parse_args()

    units, components, nets, highest = read_def(args.def_path)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    if not components or not nets:
        sys.exit("eco_change: no components or nets read from the DEF")

    def where(inst):
        if inst == "PIN":
            return None
        master, x, y, _ = components[inst]
        return (x / units, y / units)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # the change
    gates = []
    moves = []
    weights = {}
    group_sets = {}
    tap_weight = 1.0
    for number, line in enumerate(args.change.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "tap_weight":
            tap_weight = float(words[1])
            continue
        if words[0] == "groups":
            if len(words) != 3:
                sys.exit(f"eco_change: line {number}: groups NAME GROUP,GROUP,...")
            group_sets[words[1]] = words[2]
            continue
        if words[0] == "weight":
            for net in words[2:]:
                weights[net] = float(words[1])
            continue
        if words[0] == "move":
            if len(words) != 3 or "/" not in words[1]:
                sys.exit(f"eco_change: line {number}: move INSTANCE/PIN NET")
            inst, pin = words[1].rsplit("/", 1)
            if (inst, pin) not in pin_net:
                sys.exit(f"eco_change: line {number}: {words[1]} is on no net")
            moves.append((inst, pin, words[2]))
            continue
        kind = words[0]
        if kind not in KINDS:
            sys.exit(f"eco_change: line {number}: unknown kind {kind}")
        group = None
        register = None
        if words[-1].startswith("="):
            register = words.pop()[1:]
        if words[-1].startswith("@"):
            group = words.pop()[1:]
            group = group_sets.get(group, group)
        inputs = words[2:]
        if len(inputs) != len(KINDS[kind][1]):
            sys.exit(f"eco_change: line {number}: {kind} takes {len(KINDS[kind][1])} inputs")
        gates.append({"kind": kind, "out": words[1], "inputs": inputs, "line": number, "group": group,
                      "register": register})

    outputs = {gate["out"]: gate for gate in gates}
    if len(outputs) != len(gates):
        sys.exit("eco_change: a new net has two drivers")
    for inst, pin, net in moves:
        if net not in outputs:
            sys.exit(f"eco_change: move to {net}, which no gate drives")

    # references to the design
    def reference(text):
        if text.startswith("tree:") or text.startswith("old:"):
            body = text.split(":", 1)[1]
            polarity = 1
            if text.startswith("tree:"):
                if body[-1] not in "+-":
                    sys.exit(f"eco_change: {text} needs + or -")
                polarity = 1 if body[-1] == "+" else -1
                body = body[:-1]
            inst, pin = body.rsplit("/", 1)
            if (inst, pin) not in pin_net:
                sys.exit(f"eco_change: {body} is on no net")
            return text.split(":")[0], pin_net[(inst, pin)], polarity
        if text in outputs:
            return "new", text, 1
        sys.exit(f"eco_change: {text} is neither a gate output nor a reference")

    # copies of a signal through buffers, inverters and hold cells
    depth = {}

    def copies(root):
        found = {root: 1}
        depth[root] = 0
        queue = deque([root])
        while queue:
            net = queue.popleft()
            for inst, pin in nets[net]:
                if inst == "PIN" or pin != "A":
                    continue
                master = components[inst][0]
                if not re.match(r"^(BUF|HB|INV)", master) or inst.startswith("spare_"):
                    continue
                output = pin_net.get((inst, "Y"))
                if output is None or output in found or output.startswith("clknet"):
                    continue
                found[output] = found[net] * (-1 if master.startswith("INV") else 1)
                depth[output] = depth[net] + 1
                queue.append(output)
        return found

    def net_points(net):
        return [where(inst) for inst, _ in nets[net] if inst != "PIN"]

    # anchors: the places of the design pins that each gate reaches
    anchors = defaultdict(list)
    for gate in gates:
        for text in gate["inputs"]:
            kind, net, _ = reference(text)
            if kind == "tree":
                inst, pin = text.split(":", 1)[1][:-1].rsplit("/", 1)
                anchors[gate["out"]].append(where(inst))
            elif kind == "old":
                anchors[gate["out"]].extend(net_points(net))
    for inst, pin, net in moves:
        anchors[net].append(where(inst))

    neighbours = defaultdict(set)
    for gate in gates:
        for text in gate["inputs"]:
            if text in outputs:
                neighbours[gate["out"]].add(text)
                neighbours[text].add(gate["out"])

    # free spare cells by kind
    free = defaultdict(list)
    for inst, (master, x, y, _) in components.items():
        match = SPARE.match(inst)
        if match:
            kind = match.group(2)
            if kind in KINDS:
                free[kind].append(inst)
    for kind in free:
        free[kind].sort()

    def spare_kind(inst):
        return SPARE.match(inst).group(2)

    def pin_map(kind, inst):
        return ALTERNATIVES.get(kind, {kind: [[pin] for pin in KINDS[kind][1]]})[spare_kind(inst)]

    candidates = {kind: sorted(inst for alternative in ALTERNATIVES.get(kind, {kind: None}) for inst in free[alternative])
                  for kind in KINDS}

    def fits(name, inst):
        return spare_kind(inst) in ALTERNATIVES.get(outputs[name]["kind"], {outputs[name]["kind"]: None})

    # count of the change by kind against the free spares, all and within reach of each named group list
    needed = defaultdict(int)
    needed_by_group = defaultdict(lambda: defaultdict(int))
    for gate in gates:
        needed[gate["kind"]] += 1
        if gate["group"]:
            needed_by_group[gate["group"]][gate["kind"]] += 1
    count_lines = ["count: kind needed free"]
    for kind in KINDS:
        count_lines.append(f"count: {kind} {needed[kind]} {len(free[kind])}")
        if needed[kind] > len(candidates[kind]):
            sys.exit(f"eco_change: the change needs {needed[kind]} {kind}, {len(candidates[kind])} spares can serve")
    for group in sorted(needed_by_group):
        for kind, count in sorted(needed_by_group[group].items()):
            native = sum(1 for inst in free[kind] if any(inst.startswith(g + "_") for g in group.split(",")))
            available = sum(1 for inst in candidates[kind] if any(inst.startswith(g + "_") for g in group.split(",")))
            count_lines.append(f"count: @{group} {kind} {count} {native} ({available} with joined inputs)")
            if count > available:
                sys.exit(f"eco_change: @{group} needs {count} {kind}, {available} spares there can serve")

    places = {}

    def target(name):
        points = list(anchors[name]) + [places[other] for other in neighbours[name] if other in places]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # first guess: anchors spread through the gate graph
    guess = {name: target(name) for name in outputs}
    for _ in range(20):
        for name in outputs:
            points = list(anchors[name]) + [guess[o] for o in neighbours[name] if guess[o] is not None]
            if points:
                guess[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if any(value is None for value in guess.values()):
        sys.exit("eco_change: a gate reaches no design pin")

    # @GROUP or @GROUP,GROUP,... limits a gate to those groups
    def allowed(name, inst):
        group = outputs[name]["group"]
        return group is None or any(inst.startswith(choice + "_") for choice in group.split(","))

    assignment = {}
    for round_index in range(4):
        taken = set()
        # the gates with the fewest allowed spares choose first
        order = sorted(outputs, key=lambda name: (outputs[name]["group"] is None,
                                                  sum(1 for inst in candidates[outputs[name]["kind"]] if allowed(name, inst)),
                                                  -len(anchors[name]), outputs[name]["line"]))
        new_assignment = {}
        for name in order:
            kind = outputs[name]["kind"]
            point = guess[name]
            options = [inst for inst in candidates[kind] if inst not in taken and allowed(name, inst)]
            if not options:
                sys.exit(f"eco_change: no free spare {kind} left")
            # a spare of the gate's own kind is preferred where the distance is about the same
            best = min(options, key=lambda inst: (distance(where(inst), point) + (0 if spare_kind(inst) == kind else 5.0),
                                                  inst))
            taken.add(best)
            new_assignment[name] = best
        assignment = new_assignment
        places = {name: where(inst) for name, inst in assignment.items()}
        guess = {name: target(name) for name in outputs}

    # wire length: each new net spans its driver and loads, and each design input is drawn to the cell that
    # drives it; single moves and swaps between spares of one kind, as long as the total falls
    input_points = defaultdict(list)
    for gate in gates:
        for text in gate["inputs"]:
            kind, net, _ = reference(text)
            if kind == "tree":
                _, _, polarity = reference(text)
                points = [point for copy, sign in copies(net).items()
                          if sign == polarity and highest.get(copy, 0) <= args.max_layer for point in net_points(copy)]
                if not points:
                    sys.exit(f"eco_change: {text} has no copy of that polarity routed within M{args.max_layer}")
                input_points[gate["out"]].append(points)
            elif kind == "old":
                input_points[gate["out"]].append([where(next(i for i, p in nets[net] if p in ("Y", "QN", "Q")))])
    load_points = defaultdict(list)
    for inst, pin, net in moves:
        load_points[net].append(where(inst))
    readers = defaultdict(list)
    for gate in gates:
        for text in gate["inputs"]:
            if text in outputs:
                readers[text].append(gate["out"])

    def span(points):
        return max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)

    def cost_of(name):
        points = [places[name]] + [places[reader] for reader in readers[name]] + load_points[name]
        weight = weights.get(name, 1.0)
        # a tap on a design net loads that net with the wire to the gate, so it counts tap_weight times
        return weight * (span(points) + tap_weight * sum(min(distance(places[name], point) for point in options)
                                                         for options in input_points[name]))

    def touched(name):
        return {name} | set(neighbours[name])

    def local_cost(names):
        return sum(cost_of(n) for n in names)

    def move(name, inst, owner):
        other = owner.get(inst)
        old_inst = assignment[name]
        assignment[name] = inst
        places[name] = where(inst)
        owner[inst] = name
        del owner[old_inst]
        if other:
            assignment[other] = old_inst
            places[other] = where(old_inst)
            owner[old_inst] = other
        return other, old_inst

    # annealing first, with a fixed seed so that the mapping repeats, then single improving moves
    chance = random.Random(1)
    names = sorted(outputs, key=lambda n: outputs[n]["line"])
    owner = {inst: name for name, inst in assignment.items()}
    steps = 40000
    for step in range(steps):
        temperature = 20.0 * (0.002 ** (step / steps))
        name = chance.choice(names)
        inst = chance.choice(candidates[outputs[name]["kind"]])
        if inst == assignment[name] or not allowed(name, inst):
            continue
        other = owner.get(inst)
        if other is not None and not (allowed(other, assignment[name]) and fits(other, assignment[name])):
            continue
        group = touched(name) | (touched(other) if other else set())
        before = local_cost(group)
        other, old_inst = move(name, inst, owner)
        delta = local_cost(group) - before
        if delta > 0 and chance.random() >= math.exp(-delta / temperature):
            move(name, old_inst, owner)

    improved = True
    while improved:
        improved = False
        for name in sorted(outputs, key=lambda n: outputs[n]["line"]):
            kind = outputs[name]["kind"]
            users = {n: i for n, i in assignment.items()}
            owner = {inst: n for n, inst in users.items()}
            for inst in candidates[kind]:
                if inst == assignment[name] or not allowed(name, inst):
                    continue
                other = owner.get(inst)
                if other is not None and not (allowed(other, assignment[name]) and fits(other, assignment[name])):
                    continue
                names = touched(name) | (touched(other) if other else set())
                before = local_cost(names)
                old_inst = assignment[name]
                assignment[name] = inst
                places[name] = where(inst)
                if other:
                    assignment[other] = old_inst
                    places[other] = where(old_inst)
                if local_cost(names) < before - 1e-6:
                    improved = True
                    owner = {i: n for n, i in assignment.items()}
                    continue
                assignment[name] = old_inst
                places[name] = where(old_inst)
                if other:
                    assignment[other] = inst
                    places[other] = where(inst)

    # every group keeps a free gate or flop for a later change, as the spare check asks; a group that the
    # mapping filled gives up the gate whose move to a free spare of another group costs least
    sizes = defaultdict(int)
    for kind in free:
        for inst in free[kind]:
            sizes[SPARE.match(inst).group(1)] += 1

    def group_of(inst):
        return SPARE.match(inst).group(1)

    for _ in range(len(sizes)):
        filled = defaultdict(int)
        for inst in assignment.values():
            filled[group_of(inst)] += 1
        full = sorted(group for group in filled if filled[group] >= sizes[group])
        if not full:
            break
        taken = set(assignment.values())
        best = None
        for name in sorted(n for n in outputs if group_of(assignment[n]) == full[0]):
            for inst in candidates[outputs[name]["kind"]]:
                if inst in taken or not allowed(name, inst) or filled[group_of(inst)] + 1 >= sizes[group_of(inst)]:
                    continue
                old_inst = assignment[name]
                before = local_cost(touched(name))
                assignment[name] = inst
                places[name] = where(inst)
                cost = local_cost(touched(name)) - before
                assignment[name] = old_inst
                places[name] = where(old_inst)
                if best is None or (cost, name, inst) < best:
                    best = (cost, name, inst)
        if best is None:
            sys.exit(f"eco_change: the change takes every gate and flop of {full[0]}, and no gate of it can move")
        assignment[best[1]] = best[2]
        places[best[1]] = where(best[2])
        print(f"eco_change: {best[1]} moved to {best[2]}, so that {full[0]} keeps a free cell")
    else:
        sys.exit("eco_change: spare groups stay full")

    # design nets for the tree references, nearest to the gate that reads them
    chosen = {}
    for gate in gates:
        for index, text in enumerate(gate["inputs"]):
            kind, net, polarity = reference(text)
            if kind == "tree":
                here = places[gate["out"]]
                # each buffer or inverter between the source and a copy counts as 40 um of wire
                options = [(min(distance(here, p) for p in net_points(copy) or [(1e9, 1e9)]) + 40.0 * depth[copy], copy)
                           for copy, sign in copies(net).items()
                           if sign == polarity and highest.get(copy, 0) <= args.max_layer]
                if not options:
                    sys.exit(f"eco_change: {text} has no copy of that polarity")
                chosen[(gate["out"], index)] = min(options)[1]
            elif kind == "old":
                if highest.get(net, 0) > args.max_layer:
                    sys.exit(f"eco_change: {text} is routed up to M{highest[net]}, above M{args.max_layer}")
                chosen[(gate["out"], index)] = net
            else:
                chosen[(gate["out"], index)] = NEW_NET_PREFIX + net

    # clock leaves for the flops
    # a leaf drives registers only; a tree net that also feeds clock gates or buffers is a branch
    def registers_only(net):
        sinks = [components[inst][0] for inst, pin in nets[net] if inst != "PIN" and pin == "CLK"]
        return sinks and all(re.match(r"^(DFF|SDF)", master) for master in sinks) and \
            len(sinks) == len(nets[net]) - 1
    leaves = [net for net in nets if LEAF.match(net) and highest.get(net, 0) <= args.max_layer and registers_only(net)]
    if not leaves:
        sys.exit("eco_change: no ungated clock leaf found")
    clocks = {}
    for name, gate in outputs.items():
        if gate["kind"] == "dff":
            here = places[name]
            clocks[name] = min(leaves, key=lambda net: (min(distance(here, p) for p in net_points(net)), net))

    # edits
    used = sorted(assignment.values())
    groups = sorted({SPARE.match(inst).group(1) for inst in used})
    changed = set()
    lines = ["set block [ord::get_db_block]", ""]
    lines.append("# new nets")
    for name in sorted(outputs):
        lines.append(f"odb::dbNet_create $block {{{NEW_NET_PREFIX}{name}}}")
        changed.add(NEW_NET_PREFIX + name)
    lines.append("")

    def connect(inst, pin, net):
        lines.append(f"set iterm [[$block findInst {{{inst}}}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {{{net}}}]")

    # the spare cells and their tie nets are kept from the repairs by dont_touch, which also bars edits
    lines.append("# cells and nets released for the edits")
    for inst in sorted(assignment.values()):
        lines.append(f"[$block findInst {{{inst}}}] setDoNotTouch 0")
    ties = sorted({pin_net[(inst, pin)] for inst in assignment.values() for pin in ["A", "B", "A1", "A2", "D", "CLK"]
                   if (inst, pin) in pin_net})
    for net in ties:
        lines.append(f"[$block findNet {{{net}}}] setDoNotTouch 0")
    lines.append("")

    records = []
    for name in sorted(outputs, key=lambda n: outputs[n]["line"]):
        gate = outputs[name]
        inst = assignment[name]
        lines.append(f"# {name}")
        connections = []
        for index, pins in enumerate(pin_map(gate["kind"], inst)):
            net = chosen[(name, index)]
            for pin in pins:
                old = pin_net.get((inst, pin))
                if old:
                    changed.add(old)
                changed.add(net)
                connect(inst, pin, net)
                connections.append(f"{pin}={net}")
        if gate["kind"] == "dff":
            old = pin_net.get((inst, "CLK"))
            if old:
                changed.add(old)
            changed.add(clocks[name])
            connect(inst, "CLK", clocks[name])
            connections.append(f"CLK={clocks[name]}")
        output_pin = KINDS[spare_kind(inst)][2]
        connect(inst, output_pin, NEW_NET_PREFIX + name)
        connections.append(f"{output_pin}={NEW_NET_PREFIX}{name}")
        shown = gate["kind"] if spare_kind(inst) == gate["kind"] else f"{gate['kind']}:{spare_kind(inst)}"
        records.append((inst, shown, name, connections))
        lines.append("")
    lines.append("# moved loads")
    for inst, pin, net in moves:
        changed.add(pin_net[(inst, pin)])
        connect(inst, pin, NEW_NET_PREFIX + net)
        records.append((inst, "load", net, [f"{pin}={NEW_NET_PREFIX}{net} (was {pin_net[(inst, pin)]})"]))
    lines.append("")
    lines.append("# wires of every changed net")
    for net in sorted(changed):
        lines.append(f"set wire [[$block findNet {{{net}}}] getWire]")
        lines.append("if { $wire ne \"NULL\" } { odb::dbWire_destroy $wire }")
    lines.append("")
    lines.append("# the used spares stay out of reach of later repairs")
    for inst in sorted(assignment.values()):
        lines.append(f"[$block findInst {{{inst}}}] setDoNotTouch 1")
    for net in ties:
        lines.append(f"[$block findNet {{{net}}}] setDoNotTouch 1")
    args.tcl.write_text("\n".join(lines) + "\n")

    args.spares.write_text("".join(f"{inst}\n" for inst in used))
    flops = [(assignment[name], outputs[name]["register"]) for name in sorted(outputs) if outputs[name]["kind"] == "dff"]
    if any(register is None for _, register in flops):
        sys.exit("eco_change: every flop needs the name of its register (=NAME)")
    args.registers.write_text("".join(f"{inst} {register}\n" for inst, register in flops))
    args.nets.write_text("".join(f"{net}\n" for net in sorted(changed)))

    # report
    kinds = defaultdict(int)
    for name in outputs:
        kinds[spare_kind(assignment[name])] += 1
    out = [f"change: {len(outputs)} spare cells in {len(groups)} groups ("
           + ", ".join(f"{kinds[k]} {k}" for k in KINDS if kinds[k]) + f"), {len(moves)} loads moved, "
           + f"{len(changed)} nets changed"]
    longest = 0.0
    for net in sorted(changed):
        points = [where(inst) for inst, _ in nets.get(net, []) if inst != "PIN"]
        if net.startswith(NEW_NET_PREFIX):
            name = net[len(NEW_NET_PREFIX):]
            points = [places[name]] + [places[o["out"]] for o in gates if name in o["inputs"]]
            points += [where(inst) for inst, _, target_net in moves if target_net == name]
            span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
            longest = max(longest, span)
            out.append(f"net: {net} span {span:.1f} um, {len(points)} pins")
    out.append(f"change: longest new net span {longest:.1f} um")
    out.extend(count_lines)
    by_group = defaultdict(lambda: defaultdict(int))
    for name, inst in assignment.items():
        by_group[SPARE.match(inst).group(1)][spare_kind(inst)] += 1
    for group in sorted(by_group):
        out.append(f"group: {group} " + " ".join(f"{by_group[group][k]} {k}" for k in KINDS if by_group[group][k]))
    joined = sum(1 for name, inst in assignment.items() if spare_kind(inst) != outputs[name]["kind"])
    out.append(f"change: {joined} gates on a spare of another kind with inputs joined")
    for inst, kind, name, connections in records:
        out.append(f"cell: {inst} {kind} {name} " + " ".join(connections))
    args.report.write_text("\n".join(out) + "\n")
    print("\n".join(line for line in out if line.startswith("change:")))


if __name__ == "__main__":
    main()
