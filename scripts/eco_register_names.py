#!/usr/bin/env python3
"""Name each spare flop of a change after the flop that synthesis made of its register."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", type=Path, required=True, help="spare flop and register, a pair a line")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    instances = set(re.findall(r"^\s*\w+\s+\\(\S+)\s*\(", args.netlist.read_text(), re.M))
    lines = []
    for number, line in enumerate(args.registers.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"eco_register_names: line {number}: a spare flop and a register")
        spare, register = words
        found = sorted(name for name in instances if name == register or name.startswith(register + "$"))
        if len(found) != 1:
            sys.exit(f"eco_register_names: {register} matches {len(found)} flops of {args.netlist}: {found[:4]}")
        lines.append(f"{spare} {found[0]}")
    if not lines:
        sys.exit(f"eco_register_names: no register in {args.registers}")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"eco_register_names: {len(lines)} spare flops named after their registers")


if __name__ == "__main__":
    main()
