"""Cuts the reference and the netlist of a changed layout down to the fan-in cones of what the change reaches."""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict, deque

WORD_REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
                  "$aldff", "$aldffe"}
WORD_OUTPUTS = {"$alu": {"X", "Y", "CO"}, "$fa": {"X", "Y"}, "$lcu": {"CO"}}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}


def fail(message):
    sys.exit(f"cone: {message}")


def evaluate(expression, values):
    text = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ")
    if "^" in text:
        fail(f"next state {expression!r} is not read")
    names = set(re.findall(r"[A-Za-z_]\w*", text)) - {"not", "and", "or"}
    return bool(eval(text, {}, {name: values.get(name, False) for name in names}))


def read_liberty(paths):
    """Kind of each cell that matters here: flops with the polarity of each output, clock gates, boxes."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                if re.search(r"direction\s*:\s*output", pin.group(2)):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                    outputs[pin.group(1)] = function.group(1).strip() if function else None
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
            if flop:
                state, complement, group = flop.groups()
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", group).group(1)
                # the polarity is read with every other input of the next state at 0, which is the
                # functional mode of the scan flops
                low, high = evaluate(next_state, {"D": False}), evaluate(next_state, {"D": True})
                if low == high:
                    fail(f"{name}: next state {next_state!r} does not follow D")
                polarity = {}
                for pin, function in outputs.items():
                    plain = (function or "").replace(" ", "")
                    if plain in (state, "!" + complement):
                        polarity[pin] = low
                    elif plain in (complement, "!" + state):
                        polarity[pin] = not low
                    else:
                        fail(f"{name}/{pin}: function {function!r} is not read")
                cells[name] = ("flop", polarity)
            elif re.search(r"\blatch\s*\(", body):
                cells[name] = ("latch", {})
            elif "clock_gating_integrated_cell" in body:
                cells[name] = ("gate", {})
            elif not re.search(r"\bfunction\s*:", body):
                cells[name] = ("box", {})
            else:
                cells[name] = ("gate", {})
    return cells


class Design:
    def __init__(self, path, top, liberty):
        self.data = json.load(open(path))
        self.module = self.data["modules"][top]
        self.cells = self.module["cells"]
        self.liberty = liberty
        self.drivers = {}
        self.loads = defaultdict(list)
        self.next_bit = 2
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.next_bit = max(self.next_bit, bit + 1)
                        if self.is_output(name, port):
                            self.drivers[bit] = (name, port, index)
                        else:
                            self.loads[bit].append((name, port, index))
        for port in self.module["ports"].values():
            self.next_bit = max([self.next_bit] + [bit + 1 for bit in port["bits"] if isinstance(bit, int)])

    def kind(self, name):
        cell_type = self.cells[name]["type"].lstrip("\\")
        if cell_type.startswith("$"):
            if cell_type in WORD_REGISTERS:
                return "register"
            if cell_type.startswith(("$mem", "$dlatch", "$adlatch", "$sr", "$_")):
                fail(f"{name}: cell {cell_type} is not read")
            return "gate"
        if cell_type not in self.liberty:
            if not self.cells[name]["connections"]:
                return "gate"
            fail(f"{name}: cell {cell_type} is in no library")
        kind = self.liberty[cell_type][0]
        if kind == "latch":
            fail(f"{name}: latch {cell_type} is not read")
        return "register" if kind == "flop" else kind

    def is_output(self, name, port):
        cell = self.cells[name]
        cell_type = cell["type"].lstrip("\\")
        if "port_directions" in cell:
            return cell["port_directions"][port] == "output"
        if cell_type in WORD_REGISTERS:
            return port == "Q"
        return port in WORD_OUTPUTS.get(cell_type, {"Y"})

    def register_outputs(self, name):
        """Output pins of a register, each with True where it holds the complement of the register."""
        cell_type = self.cells[name]["type"].lstrip("\\")
        if cell_type in WORD_REGISTERS:
            return {"Q": False}
        return self.liberty[cell_type][1]

    def fan_in(self, name, port, index):
        cell = self.cells[name]
        cell_type = cell["type"].lstrip("\\")
        width = len(cell["connections"][port])
        found = []
        for other, bits in cell["connections"].items():
            if self.is_output(name, other):
                continue
            if cell_type in WORD_REGISTERS:
                per_bit = other in ("D", "SET", "CLR", "AD")
            else:
                per_bit = cell_type in BITWISE and (other in ("A", "B") or other == "S" and cell_type == "$bwmux")
            found.extend([bits[index]] if per_bit and len(bits) == width else bits)
        return [bit for bit in found if isinstance(bit, int)]

    # cells of the fan-in cones of registers, boxes and outputs, and the register bits that end them
    def cone(self, registers, boxes, outputs):
        kept = set(registers) | set(boxes)
        queue = deque()
        for name in kept:
            for port, bits in self.cells[name]["connections"].items():
                if not self.is_output(name, port):
                    queue.extend(bit for bit in bits if isinstance(bit, int))
        for port in outputs:
            queue.extend(bit for bit in self.module["ports"][port]["bits"] if isinstance(bit, int))
        seen = set()
        ends = set()
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in self.drivers:
                continue
            name, port, index = self.drivers[bit]
            if self.kind(name) == "register":
                if name not in kept:
                    ends.add(bit)
                continue
            if name in kept and self.kind(name) != "gate":
                continue
            if self.kind(name) == "box":
                kept.add(name)
                for other, bits in self.cells[name]["connections"].items():
                    if not self.is_output(name, other):
                        queue.extend(b for b in bits if isinstance(b, int))
                continue
            kept.add(name)
            queue.extend(self.fan_in(name, port, index))
        return kept, ends

    # registers, boxes and outputs that the seed cells reach through gates
    def reach(self, seeds):
        registers, boxes, outputs = set(), set(), set()
        output_bits = defaultdict(list)
        for name, port in self.module["ports"].items():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    output_bits[bit].append(name)
        queue = deque()
        seen = set()

        def enter(name):
            kind = self.kind(name)
            if kind == "register":
                registers.add(name)
            elif kind == "box":
                boxes.add(name)
            elif name not in seen:
                seen.add(name)
                for port, bits in self.cells[name]["connections"].items():
                    if self.is_output(name, port):
                        queue.extend(bit for bit in bits if isinstance(bit, int))

        for name in seeds:
            enter(name)
        visited = set()
        while queue:
            bit = queue.popleft()
            if bit in visited:
                continue
            visited.add(bit)
            outputs.update(output_bits.get(bit, []))
            for name, _, _ in self.loads.get(bit, []):
                enter(name)
        return registers, boxes, outputs

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def rewrite(self, kept, inputs, outputs, extra_cells, ports_kept, tie):
        module = self.module
        module["cells"] = {name: self.cells[name] for name in kept}
        module["cells"].update(extra_cells)
        ports = {name: port for name, port in module["ports"].items()
                 if port["direction"] == "input" or name in ports_kept}
        for name, bit in inputs.items():
            ports[name] = {"direction": "input", "bits": [bit]}
        for name, bit in outputs.items():
            ports[name] = {"direction": "output", "bits": [bit]}
        module["ports"] = ports

        driven = {bit for port in ports.values() if port["direction"] == "input" for bit in port["bits"]}
        for name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if self.is_output(name, port) if name in self.cells else cell["port_directions"][port] == "output":
                    driven.update(bits)
        tied = 0
        for name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, int) and bit not in driven:
                        if not tie:
                            fail(f"{name}/{port} is left undriven by the cut")
                        bits[index] = "0"
                        tied += 1

        used = {bit for cell in module["cells"].values() for bits in cell["connections"].values() for bit in bits}
        used.update(bit for port in ports.values() for bit in port["bits"])
        netnames = {}
        for name, net in module["netnames"].items():
            if name in ports:
                continue
            if any(bit in used for bit in net["bits"]):
                netnames[name] = net
        for name, port in ports.items():
            netnames[name] = {"hide_name": 0, "bits": port["bits"], "attributes": {}}
        module["netnames"] = netnames
        return tied

    def write(self, path):
        json.dump(self.data, open(path, "w"))


def register_names(design):
    """Every name and index under which a bit of a reference register is seen, and one name for each bit."""
    bits = {}
    for name, cell in design.cells.items():
        if design.kind(name) == "register":
            for index, bit in enumerate(cell["connections"]["Q"]):
                if isinstance(bit, int):
                    bits[bit] = (name, index)
    keys = {}
    label = {}
    for net, entry in sorted(design.module["netnames"].items()):
        if entry["hide_name"]:
            continue
        offset, width = entry.get("offset", 0), len(entry["bits"])
        for position, bit in enumerate(entry["bits"]):
            if bit not in bits:
                continue
            index = offset + (width - 1 - position if entry.get("upto") else position)
            keys[(net, index)] = bit
            if width == 1:
                keys[(net, None)] = bit
            text = net if width == 1 and offset == 0 else f"{net}[{index}]"
            if text in design.module["ports"]:
                text += "_q"
            if bit not in label or re.match(r"^_\d+_", label[bit]) and not re.match(r"^_\d+_", net):
                label[bit] = text
    for bit, (name, index) in bits.items():
        label.setdefault(bit, f"{name}[{index}]")
    return bits, keys, label


def flop_key(name):
    base = name.split("$")[0]
    match = re.match(r"^(.*)\[(\d+)\]$", base)
    return (match.group(1), int(match.group(2))) if match else (base, None)


def read_list(path, columns):
    rows = []
    for line in open(path).read().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            if len(words) != columns:
                fail(f"{path}: line {line!r} does not have {columns} words")
            rows.append(words)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--golden", required=True, help="reference as JSON")
    parser.add_argument("--candidate", required=True, help="netlist of the layout as JSON")
    parser.add_argument("--spares", required=True, help="spare cells that the change uses")
    parser.add_argument("--rename", required=True, help="spare flops and the names that they take in the netlist")
    parser.add_argument("--changed-nets", required=True)
    parser.add_argument("--inverter", required=True, help="cell/input/output of an inverter of the library")
    parser.add_argument("--golden-out", required=True)
    parser.add_argument("--candidate-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    golden = Design(args.golden, args.top, liberty)
    candidate = Design(args.candidate, args.top, liberty)
    inverter, inverter_in, inverter_out = args.inverter.split("/")
    if liberty.get(inverter, ("",))[0] != "gate":
        fail(f"no inverter {inverter} in the libraries")

    # seeds: the spare cells in use, under the names that the netlist gives the flops
    renamed = dict(read_list(args.rename, 2))
    seeds = []
    for (spare,) in read_list(args.spares, 1):
        name = renamed.get(spare, spare)
        if name not in candidate.cells:
            fail(f"spare cell {spare} ({name}) is not in the netlist")
        seeds.append(name)
    if not seeds:
        fail("no spare cell in use")
    changed = {name for (name,) in read_list(args.changed_nets, 1)}
    names = defaultdict(set)
    for net, entry in candidate.module["netnames"].items():
        if len(entry["bits"]) == 1:
            names[entry["bits"][0]].add(net)
    for name in seeds:
        for port, bits in candidate.cells[name]["connections"].items():
            if candidate.is_output(name, port) and names[bits[0]] and not changed & names[bits[0]]:
                fail(f"{name}/{port} drives {sorted(names[bits[0]])[0]}, which is not a changed net")

    # points: registers, boxes and outputs that the seeds reach, each register taken whole as the
    # reference holds it
    reached, boxes, outputs = candidate.reach(seeds)
    golden_bits, golden_keys, label = register_names(golden)
    flop_bit = {}
    for name, cell in candidate.cells.items():
        if candidate.kind(name) == "register":
            bit = golden_keys.get(flop_key(name))
            if bit is not None:
                flop_bit[name] = bit
    # ports take the names of the flops of the netlist where there are such
    for name, bit in flop_bit.items():
        base, index = flop_key(name)
        text = base if index is None else f"{base}[{index}]"
        label[bit] = text + "_q" if text in golden.module["ports"] else text
    for name in reached:
        if name not in flop_bit:
            fail(f"flop {name} has no register in the reference")
    golden_points = {golden_bits[flop_bit[name]][0] for name in reached}
    point_bits = {bit for name in golden_points for bit in golden.cells[name]["connections"]["Q"]}
    candidate_points = {name for name, bit in flop_bit.items() if bit in point_bits}
    missing = point_bits - {flop_bit[name] for name in candidate_points}
    if missing:
        fail(f"registers of the reference without a flop in the netlist: {sorted(label[bit] for bit in missing)[:8]}")
    for name in boxes:
        if name not in golden.cells or golden.kind(name) != "box":
            fail(f"box {name} is not a box of the reference")
    for name in outputs:
        if golden.module["ports"].get(name, {}).get("direction") != "output":
            fail(f"output {name} is not an output of the reference")

    # cones, ended at registers that become inputs of both designs
    golden_kept, golden_ends = golden.cone(golden_points, boxes, outputs)
    candidate_kept, candidate_ends = candidate.cone(candidate_points, boxes, outputs)
    flop_of = {}
    for name, bit in flop_bit.items():
        if bit in flop_of:
            fail(f"flops {flop_of[bit]} and {name} hold one register bit")
        flop_of[bit] = name
    ended_flops = {candidate.drivers[bit][0] for bit in candidate_ends}
    for name in ended_flops:
        if name not in flop_bit:
            fail(f"flop {name} ends a cone and has no register in the reference")
    cut = golden_ends | {flop_bit[name] for name in ended_flops}

    golden_inputs = {label[bit]: bit for bit in cut}
    golden_outputs = {label[bit]: bit for bit in point_bits}
    if len(golden_inputs) != len(cut) or len(golden_outputs) != len(point_bits):
        fail("two register bits of the reference share a name")

    # the flops of the netlist hold the register or its complement, so each port goes through an
    # inverter where the output pin is inverted
    extra = {}

    def invert(source, target, name):
        extra[name] = {"hide_name": 0, "type": inverter, "parameters": {}, "attributes": {},
                       "port_directions": {inverter_in: "input", inverter_out: "output"},
                       "connections": {inverter_in: [source], inverter_out: [target]}}

    candidate_inputs, candidate_outputs = {}, {}
    alias = {}
    for bit in cut:
        port = candidate.new_bit()
        candidate_inputs[label[bit]] = port
        flop = flop_of.get(bit)
        if flop not in ended_flops:
            continue
        for pin, inverted in candidate.register_outputs(flop).items():
            for out in candidate.cells[flop]["connections"].get(pin, []):
                if inverted:
                    invert(port, out, f"cut_in_{len(extra)}")
                else:
                    alias[out] = port
    for bit in point_bits:
        flop = flop_of[bit]
        pins = candidate.register_outputs(flop)
        pin = sorted(pins)[0]
        out = candidate.cells[flop]["connections"].get(pin, ["0"])[0]
        if not isinstance(out, int):
            fail(f"{flop}/{pin} drives no net")
        if pins[pin]:
            port = candidate.new_bit()
            invert(out, port, f"cut_out_{len(extra)}")
            candidate_outputs[label[bit]] = port
        else:
            candidate_outputs[label[bit]] = out
    if alias:
        for name in candidate_kept:
            for bits in candidate.cells[name]["connections"].values():
                bits[:] = [alias.get(bit, bit) for bit in bits]
        for name in outputs:
            bits = candidate.module["ports"][name]["bits"]
            bits[:] = [alias.get(bit, bit) for bit in bits]

    golden_tied = golden.rewrite(golden_kept, golden_inputs, golden_outputs, {}, outputs, tie=True)
    candidate.rewrite(candidate_kept, candidate_inputs, candidate_outputs, extra, outputs, tie=False)
    golden.write(args.golden_out)
    candidate.write(args.candidate_out)

    lines = [f"cone: {len(golden_points)} registers ({len(point_bits)} bits), {len(boxes)} boxes and "
             f"{len(outputs)} outputs reached from {len(seeds)} spare cells",
             f"cone: {len(cut)} register bits cut to inputs; {len(golden_kept)} reference cells "
             f"({golden_tied} unused inputs tied), {len(candidate_kept)} netlist cells kept"]
    words = sorted((re.sub(r"\[\d+\]$", "", label[golden.cells[name]["connections"]["Q"][0]]),
                    len(golden.cells[name]["connections"]["Q"])) for name in golden_points)
    lines += [f"point: {word} ({width} bits)" for word, width in words]
    lines += [f"point: box {name}" for name in sorted(boxes)] + [f"point: output {name}" for name in sorted(outputs)]
    lines += [f"input: {name}" for name in sorted(golden_inputs)]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:2]))


if __name__ == "__main__":
    main()
