#!/usr/bin/env python3
"""Count the die windows that the sign-off DRC samples of one or more runs have covered."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="drc folders of sign-off runs")
    parser.add_argument("--uncovered", action="store_true", help="list the windows that no sample has covered")
    args = parser.parse_args()

    covered = set()
    total = None
    failed = False
    for folder in args.folders:
        clips = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or 0))
        if not clips:
            print(f"FAIL  {folder}: no window clips")
            failed = True
            continue
        width, height = die_of(clips[0])
        columns, rows = math.ceil(width / WINDOW_UM - 1e-6), math.ceil(height / WINDOW_UM - 1e-6)
        if total is not None and total != columns * rows:
            print(f"FAIL  {folder}: a die of {columns} x {rows} windows, unlike the folders before it")
            failed = True
            continue
        total = columns * rows
        pitch_x, pitch_y = width / columns, height / rows
        windows = set()
        for clip in clips:
            try:
                windows.add(window_of(clip, columns, rows, pitch_x, pitch_y))
            except ValueError as error:
                print(f"FAIL  {folder}: {error}")
                failed = True
        if len(windows) != len(clips):
            print(f"FAIL  {folder}: {len(clips)} clips name only {len(windows)} windows")
            failed = True
        new = len(windows - covered)
        covered |= windows
        print(f"{folder}: {len(windows)} of {total} windows, {new} not in the folders before it")

    if total:
        print(f"covered: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}% of the die)")
    if total and args.uncovered:
        for column in range(columns):
            for row in range(rows):
                if (column, row) not in covered:
                    print(f"uncovered: window x {column * pitch_x:.2f} to {(column + 1) * pitch_x:.2f}, "
                          f"y {row * pitch_y:.2f} to {(row + 1) * pitch_y:.2f} um")
    return 1 if failed or not total else 0


if __name__ == "__main__":
    sys.exit(main())
