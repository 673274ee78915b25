#!/usr/bin/env python3
"""Fail on every cell of the final layout that the flow's don't-use list names, unless the scan netlist already holds it."""

import argparse
import sys
from collections import Counter
from fnmatch import fnmatchcase
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from open_items import Items

NAMED_MASTERS = 10


class DefError(Exception):
    pass


def read_components(path):
    if not path.is_file():
        raise DefError(f"no file {path}")
    components = {}
    declared = None
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise DefError(f"{path}:{number}: unreadable section header: {line.strip()}")
                    declared = int(words[1])
                    start = number
                continue
            if words == ["END", "COMPONENTS"]:
                if statement:
                    raise DefError(f"{path}:{number}: component cut off: {' '.join(statement)[:120]}")
                break
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue

                # a component is "- name master", then options that each begin with "+"
                if len(statement) < 3 or statement[0] != "-" or statement.count("-") != 1 \
                        or statement[2] == "+" or statement[3:4] not in ([], ["+"]):
                    raise DefError(f"{path}:{number}: unreadable component: {' '.join(statement)[:120]} ;")
                components[statement[1]] = statement[2]
                statement = []
        else:
            if declared is None:
                raise DefError(f"no COMPONENTS section in {path}")
            raise DefError(f"{path}: the COMPONENTS section from line {start} has no end")
    if len(components) != declared:
        raise DefError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def cells(count):
    return f"{count} cell" + ("" if count == 1 else "s")


def masters_text(counter):
    named = ", ".join(f"{master} {count}" for master, count in counter.most_common(NAMED_MASTERS))
    more = len(counter) - NAMED_MASTERS
    return named + (f" and {more} more masters" if more > 0 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patterns", required=True, help="the don't-use list in one string, as make gives it")
    parser.add_argument("--final-def", type=Path, required=True)
    parser.add_argument("--scan-def", type=Path, required=True, help="the floorplan stage's DEF, after the scan swap")
    parser.add_argument("--fill-cells", required=True, help="the flow's fill cells in one string")
    args = parser.parse_args()
    items = Items("dont_use")
    patterns = args.patterns.split()
    fill_cells = set(args.fill_cells.split())

    # layouts
    layouts = {}
    for name, path in (("final", args.final_def), ("scan", args.scan_def)):
        try:
            layouts[name] = read_components(path)
            items.add(f"{name}-def", True, f"{len(layouts[name])} components in {path}")
        except (DefError, OSError, UnicodeDecodeError) as error:
            items.add(f"{name}-def", False, str(error))
    if not patterns:
        items.add("patterns", False, "the don't-use list is empty")
    if not fill_cells:
        items.add("fill", False, "no fill cells given")
    if len(layouts) < 2 or not patterns or not fill_cells:
        return items.conclude()
    final, scan = layouts["final"], layouts["scan"]

    # listed cells
    # the fill stage takes no don't-use list and needs FILLERxp5 for gaps of one site, so its cells are left out
    # a listed cell that keeps its instance name and master from the scan netlist was put there by the scan swap
    # or by the RTL, so only a master that a repair chose is counted
    listed = {}
    for master in set(final.values()) - fill_cells:
        matched = [pattern for pattern in patterns if fnmatchcase(master, pattern)]
        if matched:
            listed[master] = matched
    kept = Counter()
    chosen = {pattern: Counter() for pattern in patterns}
    new = Counter()
    resized = Counter()
    for instance, master in final.items():
        if master not in listed:
            continue
        if scan.get(instance) == master:
            kept[master] += 1
            continue
        for pattern in listed[master]:
            chosen[pattern][master] += 1
        (resized if instance in scan else new)[master] += 1

    fills = Counter(master for master in final.values() if master in fill_cells)
    items.add("fill", True, f"{cells(sum(fills.values()))} left to the fill stage"
              + (f": {masters_text(fills)}" if fills else ""))
    items.add("scan", True, f"{cells(sum(kept.values()))} of the list as the scan netlist holds them"
              + (f": {masters_text(kept)}" if kept else ""))
    for pattern in patterns:
        count = sum(chosen[pattern].values())
        items.add(pattern, count == 0, cells(count) + (f": {masters_text(chosen[pattern])}" if count else ""))
    total = sum(new.values()) + sum(resized.values())
    items.add("total", total == 0,
              f"{cells(total)} of the list chosen after the floorplan, {sum(new.values())} added and "
              f"{sum(resized.values())} resized from another master in the scan netlist")
    return items.conclude()


if __name__ == "__main__":
    sys.exit(main())
