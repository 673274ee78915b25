#!/usr/bin/env python3
"""Compare two GDS files layer by layer: tiled XOR of the polygons, and the texts as a set."""

import argparse
import re
import sys
import time
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db


class XorError(Exception):
    pass


class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.polygons = 0
        self.area = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.polygons += obj.count()
        self.area += obj.area()


def layer_names(path):
    """Names of the GDS layers from the layer-map entries of a KLayout technology file."""
    if not path.is_file():
        raise XorError(f"no file {path}")
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", path.read_text()):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise XorError(f"{path}: no layer map")
    return names


def read_layout(path, top_name):
    if not path.is_file():
        raise XorError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise XorError(f"{path} cannot be read: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise XorError(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise XorError(f"{path}: {len(tops)} top cells, name one with --top")
        top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def texts(layout, top, index):
    found = set()
    shapes = layout.begin_shapes(top, index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(args):
    names = layer_names(args.layer_map)
    start = time.time()
    first, first_top, first_layers = read_layout(args.first, args.top)
    second, second_top, second_layers = read_layout(args.second, args.top)
    if first_top.name != second_top.name:
        raise XorError(f"top cells differ: {first_top.name} and {second_top.name}")
    if abs(first.dbu - second.dbu) > 1e-12:
        raise XorError(f"database units differ: {first.dbu} and {second.dbu}")
    print(f"gds_xor: read both in {time.time() - start:.0f} s, top {first_top.name}, "
          f"{args.threads} threads, tiles {args.tile} um")

    rows = []
    unreadable = []
    for key in sorted(set(first_layers) | set(second_layers)):
        name = names.get(key, f"{key[0]}/{key[1]}")
        try:
            processor = db.TilingProcessor()
            processor.dbu = first.dbu
            processor.tile_size(args.tile, args.tile)
            processor.threads = args.threads
            for label, layout, top, layers in (("a", first, first_top, first_layers),
                                               ("b", second, second_top, second_layers)):
                if key in layers:
                    processor.input(label, layout.begin_shapes(top, layers[key]))
                else:
                    processor.input(label, db.Region())
            difference = Difference()
            processor.output("o", difference)
            processor.queue("_output(o, a ^ b, true)")
            processor.execute(f"xor {name}")
            text_sets = [texts(layout, top, layers[key]) if key in layers else set()
                         for layout, top, layers in ((first, first_top, first_layers),
                                                     (second, second_top, second_layers))]
        except RuntimeError as error:
            unreadable.append(name)
            print(f"gds_xor: layer {name} ({key[0]}/{key[1]}) cannot be read: {error}")
            continue
        area = difference.area * first.dbu * first.dbu
        text_count = len(text_sets[0] ^ text_sets[1])
        rows.append((name, f"{key[0]}/{key[1]}", difference.polygons, area, text_count))

    lines = [f"{'layer':<10} {'gds':>7} {'polygons':>9} {'area um2':>12} {'texts':>7}"]
    for name, gds, polygons, area, text_count in rows:
        lines.append(f"{name:<10} {gds:>7} {polygons:>9} {area:>12.6f} {text_count:>7}")
    differing = [row[0] for row in rows if row[2] or row[4]]
    lines.append(f"{len(differing)} of {len(rows)} layers differ: {' '.join(differing) or 'none'}")
    print("\n".join(lines))
    if args.table:
        args.table.write_text("\n".join(lines) + "\n")
    print(f"gds_xor: took {time.time() - start:.0f} s")

    if unreadable:
        print(f"gds_xor: FAIL: {len(unreadable)} layers could not be compared: {' '.join(unreadable)}")
        return 2
    if args.allow is not None:
        allowed = {name for name in args.allow.split(",") if name}
        outside = [name for name in differing if name not in allowed]
        if outside:
            print(f"gds_xor: FAIL: layers outside {args.allow or 'the empty list'} differ: {' '.join(outside)}")
            return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--layer-map", type=Path, required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--top", help="top cell, if a file has several")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--allow", help="comma-separated layers that may differ; any other fails")
    parser.add_argument("--table", type=Path, help="file for the table")
    args = parser.parse_args()
    try:
        return compare(args)
    except XorError as error:
        print(f"gds_xor: FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
