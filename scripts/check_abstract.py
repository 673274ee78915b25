#!/usr/bin/env python3
"""Try the block's abstract as a chip would use it: pin access in the router, and each pin against the GDS."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def
from check_views import TOP, read_abstract
from open_items import Items

INSTANCE = "u_tce"
DESIGN = "abstract_test"
MARGIN = 5.0
SUPPLY_USES = ("POWER", "GROUND")
LAYER_ENTRY = re.compile(r"'([A-Za-z0-9_]+?)(?:\.(PIN|LABEL))?\s*:\s*(\d+)/(\d+)'")
TRACKS = re.compile(r"^\s*make_tracks\s+(\S+)\s+(.*)$", re.M)


def layer_map(path):
    entries = {}
    for name, purpose, number, datatype in LAYER_ENTRY.findall(path.read_text()):
        entries[name, purpose or "DRAWING"] = (int(number), int(datatype))
    if not entries:
        raise ValueError(f"{path} holds no layer map")
    return entries


# the block must sit where its own tracks and the test floorplan's coincide, so its corner is a common
# multiple of every track pitch of the platform's track script
def track_steps(path, dbu):
    steps = {"x": 1, "y": 1}
    for layer, options in TRACKS.findall(path.read_text()):
        words = options.split()
        for axis in ("x", "y"):
            if f"-{axis}_pitch" in words:
                pitch = round(float(words[words.index(f"-{axis}_pitch") + 1]) * dbu)
                steps[axis] = math.lcm(steps[axis], pitch)
    if steps == {"x": 1, "y": 1}:
        raise ValueError(f"{path} makes no tracks")
    return steps


def write_floorplan(path, abstract, signals, steps, dbu):
    width, height = (round(value * dbu) for value in abstract.size)
    x = math.ceil(MARGIN * dbu / steps["x"]) * steps["x"]
    y = math.ceil(MARGIN * dbu / steps["y"]) * steps["y"]
    lines = [
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {DESIGN} ;",
        f"UNITS DISTANCE MICRONS {dbu} ;",
        f"DIEAREA ( 0 0 ) ( {width + 2 * x} {height + 2 * y} ) ;",
        "COMPONENTS 1 ;", f"- {INSTANCE} {TOP} + FIXED ( {x} {y} ) N ;", "END COMPONENTS",
        f"NETS {len(signals)} ;",
    ]
    lines += [f"- net_{index} ( {INSTANCE} {name} ) + USE SIGNAL ;" for index, name in enumerate(signals)]
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return x / dbu, y / dbu


def run_router(args, floorplan):
    log = args.work / "access.log"
    environment = {
        "ABSTRACT_LEFS": " ".join(str(path.resolve()) for path in [args.tech_lef, *args.cell_lefs, args.lef]),
        "ABSTRACT_DEF": str(floorplan.resolve()),
        "ABSTRACT_TRACKS": str(args.tracks.resolve()),
        "ABSTRACT_LAYERS": args.layers,
        "ABSTRACT_INSTANCE": INSTANCE,
    }
    command = [args.router, "-threads", str(args.threads), "-no_init", "-exit", str(args.script.resolve())]
    try:
        result = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=1800,
                                env={**os.environ, **environment})
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"the router did not run: {error}"
    output = result.stdout + result.stderr
    log.write_text(output)
    pins = {}
    done = None
    problems = [line for line in output.splitlines() if line.startswith(("abstract_error", "Error"))]
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["abstract_pin"]:
            if len(words) != 6 or not all(word.isdigit() for word in words[3:]) or words[1] in pins:
                problems.append(f"unread line '{line}'")
                continue
            pins[words[1]] = (words[2], int(words[3]), int(words[4]), int(words[5]))
        elif words[:1] == ["abstract_done"]:
            done = words[1:]
    if result.returncode != 0 or done is None:
        problems.append(f"exit {result.returncode}" + ("" if done else ", no end line"))
    return pins, "; ".join(problems[:3])


def check_access(items, signals, pins, problem, place):
    items.add("router", pins is not None and not problem,
              problem or f"{TOP} at ({place[0]:.3f}, {place[1]:.3f}) um in an empty test floorplan, {len(pins)} signal pins listed")
    if pins is None:
        return
    unlisted = sorted(set(signals) - set(pins))
    without = sorted(name for name, (_, preferred, points, _) in pins.items() if preferred == 0 or points == 0)
    total = sum(points for _, _, points, _ in pins.values())
    if unlisted or without:
        parts = [f"{len(without)} pins without access point ({', '.join(without[:6])})"] if without else []
        parts += [f"{len(unlisted)} pins not listed ({', '.join(unlisted[:4])})"] if unlisted else []
        items.add("access", False, "; ".join(parts))
    else:
        items.add("access", True, f"{len(signals)} signal pins, {total} access points, each pin reached")
    off = sorted(name for name, (_, _, _, count) in pins.items() if count)
    layers = sorted({layer for layer, _, _, _ in pins.values()})
    if not pins:
        items.add("tracks", False, "no pin listed")
    else:
        items.add("tracks", not off, f"{len(off)} pins off the tracks of their layer ({', '.join(off[:6])})" if off
                  else f"every signal pin centred on a track of {', '.join(layers)}")


def gds_pins(path, layers):
    import klayout.db as layout_db
    layout = layout_db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != TOP:
        raise ValueError(f"top cells {', '.join(cell.name for cell in tops) or 'none'}")
    top = tops[0]
    index = {key: layout.find_layer(*numbers) for key, numbers in layers.items()}

    boundary = index.get(("DIEAREA", "DRAWING"))
    if boundary is None or top.shapes(boundary).is_empty():
        raise ValueError("no die area shape")
    origin = top.dbbox(boundary).p1

    labels = []
    for (name, purpose), layer in index.items():
        if purpose != "LABEL" or layer is None:
            continue
        for shape in top.shapes(layer).each(layout_db.Shapes.STexts):
            text = shape.dtext
            labels.append((text.string, name, text.trans.disp.x - origin.x, text.trans.disp.y - origin.y))

    def covered(layer_name, purpose, box):
        layer = index.get((layer_name, purpose))
        if layer is None:
            return False
        probe = layout_db.DBox(*box).moved(origin.x, origin.y).to_itype(layout.dbu)
        found = layout_db.Region(top.begin_shapes_rec_touching(layer, probe))
        return not (found & layout_db.Region(probe)).is_empty()

    return labels, covered


# a port that feeds nothing has no wire inside the block, so its pin shape stands alone
def unwired_ports(path):
    layout = read_def(path)
    return {connections[0][1] for connections in layout.nets.values()
            if len(connections) == 1 and connections[0][0] == "PIN"}


def check_gds(items, abstract, path, layers, unwired):
    try:
        labels, covered = gds_pins(path, layers)
    except (ImportError, RuntimeError, ValueError) as error:
        items.add("gds/read", False, str(error))
        return
    bare = []
    alone = set()
    for name, shapes in sorted(abstract.shapes.items()):
        for layer, box in shapes:
            missing = [purpose for purpose in ("PIN", "DRAWING") if not covered(layer, purpose, box)]
            if missing == ["DRAWING"] and name in unwired:
                alone.add(name)
            elif missing:
                bare.append(f"{name} on {layer} (no {' and no '.join(purpose.lower() for purpose in missing)})")
    count = sum(len(shapes) for shapes in abstract.shapes.values())
    text = (f"{len(bare)} LEF shapes without their GDS shapes: {', '.join(bare[:4])}" if bare
            else f"{count} LEF pin shapes, each over a pin shape and metal of its layer")
    if alone:
        text += f"; {len(alone)} ports that feed nothing have the pin shape only ({', '.join(sorted(alone)[:3])})"
    items.add("gds/shapes", not bare, text)

    inside = {}
    stray = []
    for text, layer, x, y in labels:
        shapes = abstract.shapes.get(text, [])
        if any(layer == own and box[0] <= x <= box[2] and box[1] <= y <= box[3] for own, box in shapes):
            inside[text] = inside.get(text, 0) + 1
        else:
            stray.append(f"{text} on {layer}")
    unlabelled = sorted(set(abstract.shapes) - set(inside))
    parts = [f"{len(unlabelled)} LEF pins without their label ({', '.join(unlabelled[:4])})"] if unlabelled else []
    parts += [f"{len(stray)} labels off a LEF pin of their name and layer ({', '.join(stray[:4])})"] if stray else []
    items.add("gds/labels", not parts, "; ".join(parts) or f"{len(labels)} labels, each inside the LEF pin of its name and layer")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True, help="the block's abstract")
    parser.add_argument("--gds", type=Path, required=True, help="the block's layout")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="final DEF, for the ports that feed nothing")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--cell-lefs", type=Path, nargs="+", required=True)
    parser.add_argument("--tracks", type=Path, required=True, help="the platform's track script")
    parser.add_argument("--layer-map", type=Path, required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--layers", default="M2-M7", help="signal routing layers of the test floorplan")
    parser.add_argument("--router", required=True, help="the layout tool")
    parser.add_argument("--script", type=Path, default=Path(__file__).resolve().parents[1] / "flow" / "abstract_access.tcl")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    items = Items("abstract")
    missing = [str(path) for path in [args.lef, args.gds, args.layout, args.tech_lef, *args.cell_lefs, args.tracks, args.layer_map, args.script]
               if not path.is_file()]
    if missing:
        print(f"FAIL  abstract/inputs missing: {', '.join(missing)}")
        return 1
    try:
        abstract = read_abstract(args.lef)
        dbu = int(re.search(r"DATABASE\s+MICRONS\s+(\d+)", args.tech_lef.read_text()).group(1))
        steps = track_steps(args.tracks, dbu)
        layers = layer_map(args.layer_map)
    except (ValueError, IndexError, AttributeError) as error:
        print(f"FAIL  abstract/inputs {error}")
        return 1

    signals = sorted(name for name in abstract.shapes if abstract.uses.get(name) not in SUPPLY_USES)
    floorplan = args.work / f"{DESIGN}.def"
    place = write_floorplan(floorplan, abstract, signals, steps, dbu)
    pins, problem = run_router(args, floorplan)
    check_access(items, signals, pins, problem, place)
    check_gds(items, abstract, args.gds, layers, unwired_ports(args.layout))
    return items.conclude()


if __name__ == "__main__":
    sys.exit(main())
