#!/usr/bin/env python3
"""Count the die windows that the sign-off DRC samples of one or more runs have covered, and judge the others."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTE_OPTIONS = {"SHAPE", "MASK", "STYLE"}
PLACED_KEYWORDS = {"PLACED", "FIXED", "COVER"}
TURNED = {"E", "W", "FE", "FW"}
MACROS_ONLY = "over macros only"
HOLDS_BLOCK = "holds standard cells or routing"
EMPTY = "empty but outside the macros"


class LayoutError(Exception):
    pass


class Grid:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.columns = math.ceil(width / WINDOW_UM - 1e-6)
        self.rows = math.ceil(height / WINDOW_UM - 1e-6)
        self.pitch_x, self.pitch_y = width / self.columns, height / self.rows

    def windows_of(self, left, bottom, right, top):
        """The windows that a box in um overlaps; a box of no width counts on one side of a window edge."""
        first_column = int(left // self.pitch_x)
        last_column = math.ceil(right / self.pitch_x) - 1 if right > left else first_column
        first_row = int(bottom // self.pitch_y)
        last_row = math.ceil(top / self.pitch_y) - 1 if top > bottom else first_row
        for column in range(max(first_column, 0), min(last_column, self.columns - 1) + 1):
            for row in range(max(first_row, 0), min(last_row, self.rows - 1) + 1):
                yield column, row

    def box(self, column, row):
        return (column * self.pitch_x, row * self.pitch_y, (column + 1) * self.pitch_x, (row + 1) * self.pitch_y)


def window_of(path, columns, rows, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    lefts, rights, bottoms, tops = [], [], [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            lefts.append(box.left)
            rights.append(box.right)
            bottoms.append(box.bottom)
            tops.append(box.top)
    if not lefts:
        raise ValueError(f"{path.name} holds no shape outside the die boundary")

    # a clip keeps every shape that touches its window whole, so long wires reach far beyond it,
    # but nearly every shape reaches into the window: the span from the low right edges to the
    # high left edges lies inside the window and its margin; the outer 5% are left out, because
    # a few clips also hold a cell far from their window
    rights.sort()
    lefts.sort()
    tops.sort()
    bottoms.sort()
    low = len(lefts) // 20
    high = len(lefts) - 1 - low
    center_x = (rights[low] + lefts[high]) / 2
    center_y = (tops[low] + bottoms[high]) / 2
    column = int(center_x // pitch_x)
    row = int(center_y // pitch_y)
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path.name} centre lies outside the die")
    return column, row


def die_of(path):
    layout = db.Layout()
    layout.read(str(path))
    index = layout.find_layer(*BOUNDARY)
    if index is None:
        raise ValueError(f"{path.name} has no die boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
    box = layout.top_cell().dbbox_per_layer(index)
    if box.empty():
        raise ValueError(f"{path.name} has an empty die boundary")
    return box.width(), box.height()


def read_lefs(paths):
    sizes, blocks = {}, set()
    for path in paths:
        try:
            lines = path.read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise LayoutError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
        found = 0
        master = None
        in_pin = False
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = words[1]
                in_pin = False
                found += 1
            elif master is None:
                continue
            elif words[0] in ("PIN", "OBS"):
                in_pin = True
            elif words[0] == "CLASS" and not in_pin and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "SIZE" and not in_pin:
                try:
                    sizes[master] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise LayoutError(f"{path}:{number}: unreadable SIZE of {master}: {line.strip()}")
            elif words == ["END", master]:
                if master not in sizes:
                    raise LayoutError(f"{path}:{number}: {master} has no SIZE")
                master = None
        if master is not None:
            raise LayoutError(f"{path}: MACRO {master} has no END")
        if not found:
            raise LayoutError(f"{path} defines no MACRO")
    return sizes, blocks


def point_of(values, previous):
    if len(values) not in (2, 3):
        raise ValueError(f"point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return x, y


def wiring_of(words, special):
    """Yield the boxes, in database units, of the wires, vias and patches of one net."""
    routing = False
    previous = None
    half_width = 0
    virtual = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1] if index + 1 < len(words) else ""
            if keyword in ROUTE_KEYWORDS:
                routing, previous = True, None
                index += 2
                if special:
                    half_width = int(words[index + 1]) // 2
                    index += 2
                continue
            if routing and keyword in ROUTE_OPTIONS:
                index += 3
                continue
            routing = False
            if keyword in ("RECT", "POLYGON"):
                index += 3
                corners = []
                while index < len(words) and words[index] == "(":
                    close = words.index(")", index)
                    corners.append(point_of(words[index + 1:close], corners[-1] if corners else None))
                    index = close + 1
                xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
                yield min(xs), min(ys), max(xs), max(ys)
                continue
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            previous = None
            index += 2
            if special:
                half_width = int(words[index]) // 2
                index += 1
            continue
        if word == "VIRTUAL":
            virtual = True
            index += 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            left, bottom, right, top = (int(value) for value in words[index + 2:close])
            yield previous[0] + left, previous[1] + bottom, previous[0] + right, previous[1] + top
            index = close + 1
            continue
        if word == "(":
            close = words.index(")", index)
            point = point_of(words[index + 1:close], previous)
            start = point if previous is None or virtual else previous
            yield (min(start[0], point[0]) - half_width, min(start[1], point[1]) - half_width,
                   max(start[0], point[0]) + half_width, max(start[1], point[1]) + half_width)
            previous, virtual = point, False
            index = close + 1
            continue
        index += 1


def read_def(path, sizes, blocks):
    """Count, for each window, the standard cells, net wires and supply wires that the DEF puts there."""
    try:
        handle = path.open()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    dbu = None
    grid = None
    macros = db.Region()
    counts = {"cells": {}, "wires": {}, "supply": {}}
    sections = {}
    section = None
    words = []
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            if section is None:
                if parts[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = float(parts[3])
                elif parts[0] == "DIEAREA":
                    if dbu is None:
                        raise LayoutError(f"{path}:{number}: DIEAREA before UNITS")
                    values = [int(part) for part in parts if part.lstrip("-").isdigit()]
                    if len(values) < 4 or len(values) % 2:
                        raise LayoutError(f"{path}:{number}: unreadable DIEAREA: {line.strip()}")
                    xs, ys = values[0::2], values[1::2]
                    if min(xs) != 0 or min(ys) != 0:
                        raise LayoutError(f"{path}:{number}: the die does not start at the origin")
                    grid = Grid(max(xs) / dbu, max(ys) / dbu)
                elif parts[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    if grid is None:
                        raise LayoutError(f"{path}:{number}: {parts[0]} before DIEAREA")
                    if len(parts) != 3 or not parts[1].isdigit() or parts[2] != ";":
                        raise LayoutError(f"{path}:{number}: unreadable section header: {line.strip()}")
                    section = parts[0]
                    declared = int(parts[1])
                    sections[section] = 0
                continue
            if parts == ["END", section]:
                if words:
                    raise LayoutError(f"{path}:{start}: statement cut off: {' '.join(words)[:120]}")
                if sections[section] != declared:
                    raise LayoutError(f"{path}:{number}: {sections[section]} {section} "
                                      f"where the header gives {declared}")
                section = None
                continue
            if not words:
                start = number
            for part in parts:
                if part != ";":
                    words.append(part)
                    continue
                sections[section] += 1
                try:
                    if section == "COMPONENTS":
                        place(words, sizes, blocks, grid, dbu, macros, counts["cells"])
                    else:
                        kind = "supply" if section == "SPECIALNETS" else "wires"
                        for box in wiring_of(words, section == "SPECIALNETS"):
                            for window in grid.windows_of(*(value / dbu for value in box)):
                                counts[kind][window] = counts[kind].get(window, 0) + 1
                except (IndexError, ValueError, TypeError) as error:
                    raise LayoutError(f"{path}:{start}: unreadable statement ({error}): {' '.join(words)[:120]}")
                words = []
                start = number
    if section is not None:
        raise LayoutError(f"{path}: the {section} section has no end")
    for name in ("COMPONENTS", "NETS"):
        if not sections.get(name):
            raise LayoutError(f"{path} has no {name}")
    return grid, macros, counts, dbu


def place(words, sizes, blocks, grid, dbu, macros, cells):
    if words[0] != "-" or len(words) < 3:
        raise ValueError("not a component")
    master = words[2]
    spots = [index for index, word in enumerate(words) if word in PLACED_KEYWORDS and words[index - 1] == "+"]
    if not spots:
        return
    index = spots[0]
    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
    if master not in sizes:
        raise LayoutError(f"no LEF gives the size of {master} ({words[1]})")
    width, height = sizes[master]
    if orient in TURNED:
        width, height = height, width
    right, top = x + round(width * dbu), y + round(height * dbu)
    if master in blocks:
        macros.insert(db.Box(x, y, right, top))
        return
    for window in grid.windows_of(x / dbu, y / dbu, right / dbu, top / dbu):
        cells[window] = cells.get(window, 0) + 1


def classify(grid, macros, counts, dbu, window):
    left, bottom, right, top = grid.box(*window)
    outline = db.Region(db.Box(round(left * dbu), round(bottom * dbu), round(right * dbu), round(top * dbu)))
    inside = (outline - macros).is_empty()
    share = (outline & macros).area() / outline.area()
    found = {kind: counts[kind].get(window, 0) for kind in counts}

    # the wires above a macro are drawn in the GDS and checked by the deck, so only a window that the DEF
    # gives no cell and no wire counts as empty
    kind = HOLDS_BLOCK if any(found.values()) else MACROS_ONLY if inside else EMPTY
    contents = (f"macros over {100 * share:.0f}%, {found['cells']} cells, {found['wires']} wire shapes, "
                f"{found['supply']} supply shapes")
    return kind, inside, contents


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="drc folders of sign-off runs")
    parser.add_argument("--uncovered", action="store_true", help="list the windows that no sample has covered")
    parser.add_argument("--def", dest="layout", type=Path,
                        help="the final DEF, to tell windows over macros alone from those that hold the block")
    parser.add_argument("--lef", nargs="+", type=Path, default=[], help="LEF files of every cell and macro of the DEF")
    args = parser.parse_args()

    # the block's content per window
    layout = None
    if args.layout:
        try:
            sizes, blocks = read_lefs(args.lef)
            layout = read_def(args.layout, sizes, blocks)
        except LayoutError as error:
            print(f"FAIL  {error}")
            return 1
        if not blocks:
            print("note: the LEF files name no macro of class BLOCK")

    # the windows of each draw
    grid = layout[0] if layout else None
    covered = set()
    failed = False
    for folder in args.folders:
        clips = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or 0))
        if not clips:
            print(f"FAIL  {folder}: no window clips")
            failed = True
            continue
        die = Grid(*die_of(clips[0]))
        if grid is not None and (die.columns, die.rows) != (grid.columns, grid.rows):
            print(f"FAIL  {folder}: a die of {die.columns} x {die.rows} windows, unlike "
                  f"the {grid.columns} x {grid.rows} before it")
            failed = True
            continue
        if grid is not None and max(abs(die.width - grid.width), abs(die.height - grid.height)) > 0.001:
            print(f"FAIL  {folder}: a die of {die.width:.3f} x {die.height:.3f} um, unlike "
                  f"the {grid.width:.3f} x {grid.height:.3f} um before it")
            failed = True
            continue
        grid = grid or die
        total = grid.columns * grid.rows
        windows = set()
        for clip in clips:
            try:
                windows.add(window_of(clip, grid.columns, grid.rows, grid.pitch_x, grid.pitch_y))
            except ValueError as error:
                print(f"FAIL  {folder}: {error}")
                failed = True
        if len(windows) != len(clips):
            print(f"FAIL  {folder}: {len(clips)} clips name only {len(windows)} windows")
            failed = True
        new = len(windows - covered)
        covered |= windows
        print(f"{folder}: {len(windows)} of {total} windows, {new} not in the folders before it")

    if grid is None:
        return 1
    total = grid.columns * grid.rows
    print(f"covered: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}% of the die)")
    # the others, with their class
    uncovered = [(column, row) for column in range(grid.columns) for row in range(grid.rows)
                 if (column, row) not in covered]
    kinds = {MACROS_ONLY: 0, HOLDS_BLOCK: 0, EMPTY: 0}
    above_macros = 0
    for window in uncovered if args.uncovered or layout else []:
        left, bottom, right, top = grid.box(*window)
        line = f"uncovered: window x {left:.2f} to {right:.2f}, y {bottom:.2f} to {top:.2f} um"
        if layout:
            kind, inside, contents = classify(*layout, window)
            kinds[kind] += 1
            above_macros += kind == HOLDS_BLOCK and inside
            line += f": {kind} ({contents})"
        print(line)
    if layout:
        for kind, count in kinds.items():
            print(f"uncovered {kind}: {count}")
        if above_macros:
            print(f"note: {above_macros} of them lie wholly inside macro outlines, "
                  f"with cells or wires of the block over the macros")
        if kinds[HOLDS_BLOCK]:
            print(f"FAIL  {kinds[HOLDS_BLOCK]} uncovered windows hold standard cells or routing")
            failed = True
        if kinds[EMPTY]:
            print(f"FAIL  {kinds[EMPTY]} uncovered windows outside the macros hold nothing, "
                  f"so the DEF does not describe a filled layout")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
