#!/usr/bin/env python3
"""Table of the change's paths from the timing of each mode and corner: worst slack per endpoint."""
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE:CORNER:FILE")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    table = {}
    columns = []
    for session in args.sessions:
        mode, corner, path = session.split(":", 2)
        lines = Path(path).read_text().splitlines()
        if not lines or lines[-1] != "done":
            sys.exit(f"eco-new-paths: {path} is cut short")
        for check in ("max", "min"):
            columns.append((mode, corner, check))
        for line in lines[:-1]:
            words = line.replace("{", "").replace("}", "").split()
            if len(words) != 4 or words[0] not in ("max", "min"):
                sys.exit(f"eco-new-paths: {path}: unparsed line: {line[:100]}")
            check, start, end, slack = words
            key = (mode, corner, check)
            value = float(slack)
            row = table.setdefault(end, {})
            if key not in row or value < row[key][0]:
                row[key] = (value, start)
    if not table:
        sys.exit("eco-new-paths: no path through the change")
    header = "endpoint".ljust(48) + "".join(f"{m[:4]} {c} {'setup' if k == 'max' else 'hold'}".rjust(20) for m, c, k in columns)
    lines = ["# slack (ps) of the worst path through the change into each endpoint, by mode, corner and check", header]
    worst = {}
    for end in sorted(table):
        cells = []
        for column in columns:
            value = table[end].get(column)
            cells.append(f"{value[0]:20.1f}" if value else "-".rjust(20))
            if value and (column not in worst or value[0] < worst[column][0]):
                worst[column] = (value[0], end)
        lines.append(end[:47].ljust(48) + "".join(cells))
    lines.append("")
    for column in columns:
        if column in worst:
            lines.append(f"worst {column[0]} {column[1]} {'setup' if column[2] == 'max' else 'hold'}: "
                         f"{worst[column][0]:.1f} ps into {worst[column][1]}")
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("worst")))
    below = [column for column in columns if column in worst and worst[column][0] < 0]
    return 1 if below else 0


if __name__ == "__main__":
    sys.exit(main())
