#!/usr/bin/env python3
"""Compare the timing arcs of two timing models of the block, table by table."""
import argparse
import re
import sys
from pathlib import Path


def arcs(path):
    text = Path(path).read_text()
    found = {}
    for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        name = pin.group(1)
        depth = 0
        start = pin.end() - 1
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    body = text[start:index]
                    break
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n(?=\s*(timing|\}|[a-z_]+\s*:|internal_power))",
                                  body, re.S):
            block = timing.group(1)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", block)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", block)
            sense = re.search(r"timing_sense\s*:\s*\"?([^\";]+)", block)
            for table in re.finditer(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                                     r"\s*\([^)]*\)\s*\{(.*?)\}", block, re.S):
                values = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", " ".join(
                    re.findall(r"values\s*\((.*?)\)\s*;", table.group(2), re.S)))]
                key = (name, related.group(1) if related else "", kind.group(1) if kind else "combinational",
                       sense.group(1) if sense else "", table.group(1))
                found[key] = values
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="model of the release")
    parser.add_argument("changed", help="model of the change")
    parser.add_argument("--delays-only", action="store_true")
    args = parser.parse_args()
    before, after = arcs(args.release), arcs(args.changed)
    if not before or not after:
        sys.exit(f"compare_liberty: no timing tables read ({len(before)} and {len(after)})")
    missing = sorted(set(before) ^ set(after))
    steps = []
    for key in sorted(set(before) & set(after)):
        a, b = before[key], after[key]
        if len(a) != len(b):
            steps.append((float("inf"), key))
            continue
        steps.append((max((abs(x - y) for x, y in zip(a, b)), default=0.0), key))
    steps.sort(key=lambda item: -item[0])
    print(f"compare_liberty: {args.changed} against {args.release}: {len(steps)} tables, "
          f"{sum(1 for step, _ in steps if step == 0)} equal, {sum(1 for step, _ in steps if step > 0.1)} over 0.1 ps, "
          f"{sum(1 for step, _ in steps if step > 1)} over 1 ps, {len(missing)} in one model only")
    for step, key in steps[:3]:
        if step > 0:
            shown = "another table shape" if step == float("inf") else f"{step:.3f} ps"
            print(f"compare_liberty:   {shown}  {' '.join(part for part in key if part)}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
