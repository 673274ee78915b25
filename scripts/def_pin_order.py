#!/usr/bin/env python3
"""Copy a DEF with the supply pins moved to the end of its PINS section."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    lines = args.source.read_text().split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith("PINS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END PINS")), None)
    if start is None or end is None:
        sys.exit(f"def_pin_order: {args.source} has no PINS section")

    entries = []
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            entries.append([line])
        elif entries:
            entries[-1].append(line)
        else:
            sys.exit(f"def_pin_order: unexpected line in PINS: {line}")
    supply = [entry for entry in entries if "+ USE POWER" in entry[0] or "+ USE GROUND" in entry[0]]
    if not supply:
        sys.exit("def_pin_order: no supply pin found")
    signal = [entry for entry in entries if entry not in supply]

    ordered = lines[:start + 1] + [line for entry in signal + supply for line in entry] + lines[end:]
    args.target.write_text("\n".join(ordered))
    print(f"def_pin_order: {len(signal)} signal pins, then {len(supply)} supply pins")


if __name__ == "__main__":
    main()
