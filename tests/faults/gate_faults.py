#!/usr/bin/env python3
"""Plant faults in copies of the final netlist and show that the gate-level checks fail on them."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))

from scan_chains import Chains, Netlist, display, read_lef_outputs  # noqa: E402


def written(net):
    return f"{net} " if net.startswith("\\") else net


class Copy:
    """The netlist text with cells rewired, added or tied."""

    def __init__(self, text):
        self.text = text
        self.wires = []
        self.cells = []

    def span(self, instance):
        pattern = re.compile(r"^ \S+ " + re.escape(instance) + r"\s+\(", re.M)
        found = list(pattern.finditer(self.text))
        if len(found) != 1:
            raise SystemExit(f"gate_faults: {len(found)} instances named {display(instance)}")
        start = found[0].start()
        return start, self.text.index(";", start)

    def pin(self, instance, pin):
        start, end = self.span(instance)
        match = re.search(r"\." + pin + r"\(([^()]*)\)", self.text[start:end])
        if not match:
            raise SystemExit(f"gate_faults: {display(instance)} has no pin {pin}")
        return match.group(1).strip()

    def connect(self, instance, pin, net):
        start, end = self.span(instance)
        statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({written(net)})", self.text[start:end])
        if count != 1:
            raise SystemExit(f"gate_faults: {display(instance)} has {count} pins {pin}")
        self.text = self.text[:start] + statement + self.text[end:]

    def add(self, cell, instance, pins, wires):
        self.wires.extend(wires)
        connections = ", ".join(f".{pin}({written(net)})" for pin, net in pins.items())
        self.cells.append(f" {cell} {instance} ({connections});\n")

    def write(self, path):
        text = self.text
        if self.wires:
            first = text.index("\n wire ")
            text = text[:first] + "".join(f"\n wire {wire};" for wire in self.wires) + text[first:]
        if self.cells:
            end = text.rindex("endmodule")
            text = text[:end] + "".join(self.cells) + text[end:]
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, stdin=subprocess.DEVNULL)
    return result.returncode, result.stdout + result.stderr


def expect(name, command, patterns, report, passing=False):
    status, output = run(command)
    missing = [pattern for pattern in patterns if not re.search(pattern, output, re.M)]
    caught = (status == 0 if passing else status != 0) and not missing
    report.append((name, caught, status, missing))
    word = ("passed" if caught else "FAILED") if passing else ("caught" if caught else "MISSED")
    print(f"{word:7} {name}: exit {status}" + (f", no match for {missing}" if missing else ""))
    if not caught:
        print(output[-3000:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--make", default="make")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist)
    chains = Chains(netlist, read_lef_outputs(args.lef), 16)
    chains.trace()
    if chains.errors:
        raise SystemExit(f"gate_faults: the netlist itself does not trace: {chains.errors[0]}")
    members = [row["members"] for row in chains.table]
    text = args.netlist.read_text()
    report = []

    def check(target, name, patterns, copy=None, passing=False):
        folder = out / name
        path = args.netlist.resolve() if copy is None else folder / "6_final.v"
        if copy is not None:
            copy.write(path)
        command = args.make.split() + ["--no-print-directory", target, f"GATE_NETLIST={path}", f"GATE_RUN_DIR={folder}"]
        expect(f"{target} {name}", command, patterns, report, passing)

    # the clean netlist first, so that a caught fault is not a failure of the design
    check("scan-shift", "clean", [r"^scan shift: PASS"], passing=True)
    check("reset-x", "clean", [r"^reset x: PASS"], passing=True)

    # a chain cut by a scan input tied low
    copy = Copy(text)
    flop = members[3][200]
    copy.add("TIELOx1_ASAP7_75t_L", "fault_tie_low", {"L": "fault_low"}, ["fault_low"])
    copy.connect(flop, "SI", "fault_low")
    check("scan-shift", "si_tied_low", [r"scan_chains: FAIL: SI of \S+ is driven by TIELOx1_ASAP7_75t_L fault_tie_low pin L"], copy)

    # two scan inputs of one chain swapped, which closes a loop off the chain
    copy = Copy(text)
    first, second = members[5][100], members[5][300]
    first_net, second_net = copy.pin(first, "SI"), copy.pin(second, "SI")
    copy.connect(first, "SI", second_net)
    copy.connect(second, "SI", first_net)
    flops = sum(len(chain) for chain in members)
    check("scan-shift", "si_swapped", [rf"scan_chains: FAIL: 200 of {flops} scan flops are on no chain",
                                       rf"scan_chains: FAIL: chains hold {flops - 200} flops"], copy)

    # an inverter added in front of one scan input
    copy = Copy(text)
    flop = members[7][400]
    copy.add("INVx1_ASAP7_75t_L", "fault_inverter", {"A": copy.pin(flop, "SI"), "Y": "fault_inverted"}, ["fault_inverted"])
    copy.connect(flop, "SI", "fault_inverted")
    check("scan-shift", "inverted", [r"scan_chains: FAIL: chain 7: odd inversion, 1 inverter from \S+ to the next stage"], copy)

    # the shift enable of one flop tied low, which only the simulation sees
    copy = Copy(text)
    flop = members[9][500]
    copy.add("TIELOx1_ASAP7_75t_L", "fault_tie_low", {"L": "fault_low"}, ["fault_low"])
    copy.connect(flop, "SE", "fault_low")
    check("scan-shift", "se_tied_low", [rf"^scan shift: chain  9 length {len(members[9])}, \d+ bits compared, (?:[1-9]\d* mismatches|\d+ mismatches, [1-9]\d* unknown)",
                                        r"scan shift: FAIL"], copy)

    # a clock gate whose test enable is tied low
    copy = Copy(text)
    gate = sorted(name for name, (cell, _) in netlist.instances.items() if cell.startswith("ICG"))[0]
    copy.add("TIELOx1_ASAP7_75t_L", "fault_tie_low", {"L": "fault_low"}, ["fault_low"])
    copy.connect(gate, "SE", "fault_low")
    check("scan-shift", "gate_closed", [r"^scan_chains: \d+ shift cycles", r"scan shift: FAIL"], copy)

    # the flop behind n_wv_valid fed from its own output, so the reset never reaches it
    copy = Copy(text)
    source, _, _, error = chains.walk_back("n_wv_valid", "n_wv_valid")
    if error or source[0] != "flop":
        raise SystemExit(f"gate_faults: no flop behind n_wv_valid: {error}")
    copy.connect(source[1], "D", copy.pin(source[1], "QN"))
    check("reset-x", "wv_valid_unreset", [r"^reset x: n_wv_valid: .*, [1-9]\d* unknown cycles in the window", r"reset x: FAIL"], copy)

    # the same on the register port's acknowledge
    copy = Copy(text)
    flop = [name for name in netlist.instances if display(name).startswith("u_regs.port_ack$")]
    if len(flop) != 1:
        raise SystemExit(f"gate_faults: {len(flop)} flops named u_regs.port_ack")
    copy.connect(flop[0], "D", copy.pin(flop[0], "QN"))
    check("reset-x", "ack_unreset", [r"^reset x: reg_ack: .*, [1-9]\d* unknown cycles in the window", r"reset x: FAIL"], copy)

    # the core reset synchronizer with its asynchronous reset tied inactive
    copy = Copy(text)
    copy.add("TIEHIx1_ASAP7_75t_L", "fault_tie_high", {"H": "fault_high"}, ["fault_high"])
    stages = [name for name, (cell, _) in netlist.instances.items()
              if cell.startswith("DFF") and re.match(r"u_core_reset\.stages\[\d\]", display(name))]
    if len(stages) != 2:
        raise SystemExit(f"gate_faults: {len(stages)} stages in the core reset synchronizer")
    for stage in stages:
        copy.connect(stage, "RESETN", "fault_high")
    check("reset-x", "sync_unreset", [r"^reset x: 7 control outputs, [1-9]\d* unknown after reset", r"reset x: FAIL"], copy)

    missed = [name for name, caught, _, _ in report if not caught]
    print(f"{len(report) - len(missed)} passed, {len(missed)} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
