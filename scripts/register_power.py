#!/usr/bin/env python3
"""Registers of a routed netlist by clock gate, with their workload activity and power."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER_CELL = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
BUFFER_CELL = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CANDIDATE_SHARE = 0.10
WIDE_GROUP = 8


class ReportError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# netlist

def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ReportError(f"{path}: no module found")
    top, body = match.group(1), match.group(3)

    inputs = set()
    instances = {}
    connections = defaultdict(list)
    aliases = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for statement in re.split(r";(?=\s)", body):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            if words[0] == "input":
                declaration = re.match(r"input\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
                for name in declaration.group(4).split(","):
                    name = unescape(name)
                    if declaration.group(1):
                        high, low = int(declaration.group(2)), int(declaration.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f"{name}[{bit}]")
                    else:
                        inputs.add(name)
            continue
        if words[0] == "assign":
            sides = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
            if not sides:
                raise ReportError(f"{path}: assignment not understood: {statement[:120]}")
            aliases[unescape(sides.group(1))] = unescape(sides.group(2))
            continue

        instance = re.match(r"(\S+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise ReportError(f"{path}: statement not understood: {statement[:120]}")
        cell, name, pin_text = instance.group(1), unescape(instance.group(2)), instance.group(3)
        pins = {}
        for pin, net in pin_pattern.findall(pin_text):
            net = unescape(net)
            if net:
                pins[pin] = net
                connections[net].append((name, pin))
        instances[name] = (cell, pins)

    return top, inputs, instances, connections, aliases


def driver_of(net, inputs, instances, connections, aliases):
    while net in aliases:
        net = aliases[net]
    if net in inputs:
        return net, None, None
    drivers = [(name, pin) for name, pin in connections.get(net, ()) if pin in OUTPUT_PINS]
    if len(drivers) != 1:
        return net, None, drivers
    name, pin = drivers[0]
    return net, name, pin


class ClockTracer:
    def __init__(self, inputs, instances, connections, aliases, clock_ports, nested=False):
        self.inputs = inputs
        self.instances = instances
        self.connections = connections
        self.aliases = aliases
        self.clock_ports = clock_ports
        self.nested = nested
        self.memo = {}
        self.selects = {}

    # returns (kind, source, inverted): kind is "gate", "port" or "mux"
    def trace(self, net):
        path = []
        inverted = False
        seen = set()
        while True:
            if net in self.memo:
                kind, source, parity = self.memo[net]
                result = (kind, source, inverted ^ parity)
                break
            if net in seen:
                raise ReportError(f"clock net {net} lies on a loop")
            seen.add(net)
            path.append((net, inverted))

            net, name, pin = driver_of(net, self.inputs, self.instances, self.connections, self.aliases)
            if name is None:
                if pin is None and net in self.inputs:
                    if net not in self.clock_ports:
                        raise ReportError(f"clock net comes from input {net}, which is not a clock root")
                    result = ("port", net, inverted)
                    break
                raise ReportError(f"clock net {net} has {len(pin or [])} drivers")

            cell, pins = self.instances[name]
            if GATE_CELL.match(cell) and pin == "GCLK":
                result = ("gate", name, inverted)
                break
            if (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and pin == "Y" and "A" in pins:
                inverted ^= bool(INVERTER_CELL.match(cell))
                net = pins["A"]
                continue

            # a select of clock ports ends the trace; its inputs must reach the ports through buffers alone
            reached = set()
            if not self.nested:
                for input_pin, input_net in pins.items():
                    if input_pin in OUTPUT_PINS:
                        continue
                    try:
                        kind, source, _ = ClockTracer(self.inputs, self.instances, self.connections, self.aliases,
                                                      self.clock_ports, nested=True).trace(input_net)
                    except ReportError:
                        continue
                    if kind == "port":
                        reached.add(source)
            if not reached:
                raise ReportError(f"clock net {net} is driven by {name} ({cell}), which is neither a buffer, "
                                  f"an inverter, a clock gate nor a select of clock ports")
            self.selects[name] = (pin, sorted(reached))
            result = ("mux", name, inverted)
            break

        kind, source, final = result
        for visited, parity in path:
            self.memo[visited] = (kind, source, final ^ parity)
        return result


# activity and power

def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = entry.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: activity entry not parsed: {line[:120]}")
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise ReportError(f"{path}:{number}: activity values not numbers: {line[:120]}") from None
            if not (math.isfinite(rate) and rate >= 0 and 0 <= probability <= 1):
                raise ReportError(f"{path}:{number}: activity values out of range: {line[:120]}")
            activity[tcl_unescape(match.group(1))] = (rate, probability)
    if not activity:
        raise ReportError(f"{path}: no activity entries")
    return activity


def read_power(path):
    power = {}
    with path.open() as lines:
        header = lines.readline().rstrip("\n").split("\t")
        needed = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
        missing = [column for column in needed if column not in header]
        if missing:
            raise ReportError(f"{path}: header lacks {', '.join(missing)}")
        index = {column: header.index(column) for column in needed}
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            try:
                values = {column: float(fields[index[column]]) for column in needed[2:]}
            except ValueError:
                raise ReportError(f"{path}:{number}: power not a number: {line.strip()[:120]}") from None
            values["cell"] = fields[index["cell"]]
            power[fields[index["instance"]]] = values
    if not power:
        raise ReportError(f"{path}: no instances")
    return power


def pin_key(instance, pin):
    return f"{instance.replace('/', '.')}.{pin}"


def lookup(activity, key, what):
    if key not in activity:
        raise ReportError(f"activity file has no entry for {key} ({what})")
    return activity[key]


def power_of(power, instance, cell):
    if instance not in power:
        raise ReportError(f"power file has no row for {instance} ({cell})")
    return power[instance]


# names

def register_group(instance):
    name = instance.split("$", 1)[0]
    scope, _, leaf = name.rpartition(".")
    leaf = re.sub(r"(\[\d+\])+$", "", leaf)
    return f"{scope}.{leaf}" if scope else leaf


def common_scope(groups):
    if not groups:
        return ""
    parts = [group.split(".")[:-1] for group in groups]
    scope = []
    for level in zip(*parts):
        if len(set(level)) != 1:
            break
        scope.append(level[0])
    return ".".join(scope)


def table(rows, header, right):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if column in right else text.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def mw(watts):
    return f"{watts * 1e3:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist (6_final.v)")
    parser.add_argument("--activity", type=Path, required=True, help="activity.tcl of a sign-off run")
    parser.add_argument("--power", type=Path, required=True, help="instances.tsv of a sign-off run")
    parser.add_argument("--out", type=Path, required=True, help="report to write")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "reg_clk"], help="clock roots among the inputs")
    args = parser.parse_args()

    for path in (args.netlist, args.activity, args.power):
        if not path.is_file():
            raise ReportError(f"{path}: no such file")

    top, inputs, instances, connections, aliases = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    power = read_power(args.power)
    for port in args.clock_ports:
        if port not in inputs:
            raise ReportError(f"{args.netlist}: clock port {port} is not an input of {top}")

    tracer = ClockTracer(inputs, instances, connections, aliases, set(args.clock_ports))

    # clock roots and their frequencies
    def root_frequency(kind, source):
        if kind == "port":
            return lookup(activity, source, "clock port")[0] / 2
        output = tracer.selects[source][0]
        return lookup(activity, pin_key(source, output), "clock select output")[0] / 2

    def root_name(kind, source):
        return source if kind == "port" else f"{source} ({' or '.join(tracer.selects[source][1])})"

    # registers
    registers = {}
    tied = []
    for name, (cell, pins) in instances.items():
        if GATE_CELL.match(cell) or not REGISTER_CELL.match(cell):
            continue
        if "CLK" not in pins:
            raise ReportError(f"register {name} ({cell}) has no clock connection")

        # spare flops have their clock on a tie cell and are counted apart
        _, driver, _ = driver_of(pins["CLK"], tracer.inputs, tracer.instances, tracer.connections, tracer.aliases)
        if driver is not None and TIE_CELL.match(instances[driver][0]):
            tied.append(name)
            continue
        output = next((pin for pin in ("QN", "Q") if pin_key(name, pin) in activity), None)
        if output is None:
            raise ReportError(f"activity file has no entry for {pin_key(name, 'QN')} or {pin_key(name, 'Q')} "
                              f"(register output)")
        try:
            kind, source, inverted = tracer.trace(pins["CLK"])
        except ReportError as error:
            raise ReportError(f"register {name} has no traceable clock: {error}") from None
        registers[name] = {"cell": cell, "kind": kind, "source": source, "inverted": inverted,
                           "toggles": activity[pin_key(name, output)][0],
                           "power": power_of(power, name, cell)}
    if not registers:
        raise ReportError(f"{args.netlist}: no registers found")

    # clock gates
    gates = {}
    for name, (cell, pins) in instances.items():
        if not GATE_CELL.match(cell):
            continue
        for pin in ("CLK", "ENA", "GCLK"):
            if pin not in pins:
                raise ReportError(f"clock gate {name} has no {pin} connection")
        try:
            kind, source, inverted = tracer.trace(pins["CLK"])
        except ReportError as error:
            raise ReportError(f"clock gate {name} has no traceable clock: {error}") from None
        if kind == "gate":
            raise ReportError(f"clock gate {name} is clocked by another gate ({source}), which this report does "
                              f"not resolve")
        clock_rate = lookup(activity, pin_key(name, "CLK"), "clock gate input")[0]
        if clock_rate <= 0:
            raise ReportError(f"clock gate {name} has a clock input that never toggles")
        gates[name] = {"root": root_name(kind, source), "frequency": root_frequency(kind, source),
                       "enable": lookup(activity, pin_key(name, "ENA"), "clock gate enable")[1],
                       "ratio": lookup(activity, pin_key(name, "GCLK"), "clock gate output")[0] / clock_rate,
                       "power": power_of(power, name, cell)["total_w"], "registers": []}

    for name, register in registers.items():
        if register["kind"] == "gate":
            gate = gates[register["source"]]
            gate["registers"].append(name)
            register["root"] = gate["root"]
            register["frequency"] = gate["frequency"]
        else:
            register["root"] = root_name(register["kind"], register["source"])
            register["frequency"] = root_frequency(register["kind"], register["source"])
        if register["frequency"] <= 0:
            raise ReportError(f"register {name}: clock {register['root']} never toggles in the workload")
        register["share"] = register["toggles"] / register["frequency"]

        # a register output changes at most once a cycle, so a higher rate belongs to another clock or workload
        if register["share"] > 1.001:
            raise ReportError(f"register {name} changes {register['share']:.3f} times a cycle of {register['root']}")

    lines = [f"registers of {top} by clock gate, workload activity and power",
             f"netlist   {args.netlist}", f"activity  {args.activity}", f"power     {args.power}", ""]
    roots = sorted({register["root"] for register in registers.values()})
    for root in roots:
        frequency = next(register["frequency"] for register in registers.values() if register["root"] == root)
        lines.append(f"clock {root}: {frequency / 1e6:.1f} MHz")
    lines.append("")

    # gates table
    gate_rows = []
    gate_groups = []
    for name in sorted(gates):
        gate = gates[name]
        members = gate["registers"]
        groups = defaultdict(int)
        for member in members:
            groups[register_group(member)] += 1
        scope = common_scope(list(groups))
        names = ", ".join(f"{group[len(scope) + 1 if scope else 0:]} ({count})"
                          for group, count in sorted(groups.items()))
        gate_groups.append(f"{name}: {scope + ' ' if scope else ''}{names or 'none'}")
        flag = " *" if abs(gate["enable"] - gate["ratio"]) > 0.05 else ""
        gate["register_power"] = sum(registers[member]["power"]["total_w"] for member in members)
        gate_rows.append([name, gate["root"], len(members), f"{gate['enable']:.4f}", f"{gate['ratio']:.4f}{flag}",
                          mw(gate["register_power"]), mw(gate["power"])])
    lines.append("clock gates")
    lines.append("")
    if gate_rows:
        lines += table(gate_rows, ["gate", "clock", "registers", "enabled", "gclk/clk", "registers mW", "gate mW"],
                       {2, 3, 4, 5, 6})
    else:
        lines.append("none")
    lines.append("")
    lines.append("enabled is the static probability of ENA, gclk/clk the toggle rate of GCLK over that of CLK. "
                 "A * marks a gate whose two shares differ by more than 0.05.")
    lines.append("")
    lines.append("RTL registers behind each gate, with their scope and bit counts")
    lines.append("")
    lines += gate_groups
    lines.append("")

    # ungated registers by RTL register
    ungated = {name: register for name, register in registers.items() if register["kind"] != "gate"}
    groups = defaultdict(list)
    for name, register in ungated.items():
        groups[register_group(name)].append(register)
    group_rows = []
    for group, members in groups.items():
        total = sum(member["power"]["total_w"] for member in members)
        share = sum(member["toggles"] for member in members) / sum(member["frequency"] for member in members)
        low = sum(1 for member in members if member["share"] < CANDIDATE_SHARE)
        best = sum(member["power"]["internal_w"] * (1 - member["share"]) for member in members)
        group_rows.append((total, [group, members[0]["root"], len(members), f"{share:.4f}",
                                   f"{max(member['share'] for member in members):.4f}", low, mw(total), mw(best)]))
    group_rows.sort(key=lambda row: (-row[0], row[1][0]))
    lines.append("ungated registers by RTL register, largest power first")
    lines.append("")
    lines += table([row for _, row in group_rows],
                   ["register", "clock", "count", "changes", "max", f"under {CANDIDATE_SHARE:.0%}", "mW",
                    "best saving mW"], {2, 3, 4, 5, 6, 7})
    lines.append("")
    lines.append("changes is the mean share of clock cycles in which a register's output changes (output toggle "
                 "rate over clock frequency), max the largest share of one register. "
                 "best saving is the group's internal power times the share of cycles in which it holds its value, "
                 "before the cost of a gate (see totals).")
    lines.append("")

    # totals and candidates
    def power_sum(members, field="total_w"):
        return sum(member["power"][field] for member in members)

    def saving_of(members):
        return sum(member["power"]["internal_w"] * (1 - member["share"]) for member in members)

    gated = [register for register in registers.values() if register["kind"] == "gate"]
    candidates = defaultdict(list)
    for name, register in ungated.items():
        if register["share"] < CANDIDATE_SHARE:
            candidates[register_group(name)].append(register)
    wide = [member for members in candidates.values() if len(members) >= WIDE_GROUP for member in members]
    wide_groups = sum(1 for members in candidates.values() if len(members) >= WIDE_GROUP)
    every = [member for members in candidates.values() for member in members]
    gate_power = sum(gate["power"] for gate in gates.values())
    gate_cost = gate_power / len(gates) if gates else 0.0

    total_rows = [
        ["registers", len(registers), mw(power_sum(registers.values())), ""],
        ["gated", len(gated), mw(power_sum(gated)), ""],
        ["ungated", len(ungated), mw(power_sum(ungated.values())), ""],
        [f"ungated, changing in under {CANDIDATE_SHARE:.0%} of cycles", len(every), mw(power_sum(every)),
         mw(saving_of(every) - gate_cost * len(candidates))],
        [f"  in RTL registers of {WIDE_GROUP} bits or more", len(wide), mw(power_sum(wide)),
         mw(saving_of(wide) - gate_cost * wide_groups)],
        ["clock gates", len(gates), mw(gate_power), ""],
    ]
    lines.append("totals")
    lines.append("")
    lines += table(total_rows, ["", "count", "mW", "saving mW"], {1, 2, 3})
    lines.append("")
    lines.append(f"registers clocked on an inverted clock: {sum(1 for item in registers.values() if item['inverted'])}")
    lines.append(f"registers with a clock on a tie cell (spare cells), not counted above: {len(tied)}")
    lines.append(f"candidate RTL registers: {len(candidates)}, of which {wide_groups} have {WIDE_GROUP} bits or more")
    lines.append("")
    lines.append("The saving takes a candidate's internal power as clock-pin power and scales it by the share of "
                 "cycles in which the register would still be clocked, taken as the share in which its output "
                 f"changes, then charges each RTL register one gate at the mean power of the present gates "
                 f"({mw(gate_cost)} mW). It is an upper bound, because an RTL enable that is asserted in more "
                 "cycles than the value changes, data-pin internal power and the added enable logic all reduce it. "
                 "The leaf clock buffers behind a new gate would also stop toggling, which is not counted.")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"register_power: {len(registers)} registers, {len(gated)} behind {len(gates)} gates, "
          f"{len(every)} ungated under {CANDIDATE_SHARE:.0%} ({mw(power_sum(every))} mW), "
          f"report in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print(f"register_power: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
