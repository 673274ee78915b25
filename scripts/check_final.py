#!/usr/bin/env python3
"""Hold the final layout to the outline, threshold-voltage and clock-tree targets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_settings
from open_items import Items

SLVT_MAX_SHARE = 0.35
OUTLINE_SLACK_UM = 0.001
TARGET_ASPECT = 4.0
ASPECT_SLACK = 0.03

# derated (insertion, skew) in ps, from the Tulear-TCE specification, section Clock budgets
CLOCK_TARGETS = {
    ("func", "clk", "slow"): (362.0, 69.0),
    ("func", "clk", "fast"): (221.0, 42.0),
    ("func", "reg_clk", "slow"): (188.0, 36.0),
    ("func", "reg_clk", "fast"): (115.0, 22.0),
    ("shift", "clk", "slow"): (362.0, 69.0),
    ("shift", "clk", "fast"): (221.0, 42.0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True)
    args = parser.parse_args()
    items = Items("final")
    text = args.figures.read_text() if args.figures.is_file() else ""
    settings = read_settings(args.config)

    # outline
    # the core is frozen in the flow's settings, and the die adds the margin on every side
    die = re.search(r"^figures: die ([\d.]+) x ([\d.]+) um$", text, re.M)
    core = re.search(r"^figures: core ([\d.]+) x ([\d.]+) um at ([\d.]+) ([\d.]+)$", text, re.M)
    try:
        frozen = [float(settings[name]) for name in ("TCE_CORE_WIDTH", "TCE_CORE_HEIGHT", "TCE_CORE_MARGIN")]
    except (KeyError, ValueError):
        frozen = None
    if die is None or core is None:
        items.add("outline", False, f"no outline in {args.figures}")
    elif frozen is None:
        items.add("outline", False, f"no frozen core width, height and margin in {args.config}")
    else:
        width, height, margin = frozen
        core_width, core_height, core_x, core_y = map(float, core.groups())
        die_width, die_height = map(float, die.groups())
        expected = (width, height, width + 2 * core_x, height + 2 * core_y)
        found = (core_width, core_height, die_width, die_height)
        matches = all(abs(a - b) <= OUTLINE_SLACK_UM for a, b in zip(found, expected))
        matches = matches and abs(core_x - margin) <= 0.5 and abs(core_y - margin) <= 0.5
        items.add("outline", matches,
                  f"core {core_width:.3f} x {core_height:.3f} um ({core_width * core_height:.0f} um2), "
                  f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.0f} um2), "
                  f"frozen core {width:.3f} x {height:.3f} um")
        aspect = core_width / core_height
        items.add("aspect", abs(aspect - TARGET_ASPECT) <= ASPECT_SLACK * TARGET_ASPECT,
                  f"{aspect:.3f}:1, target {TARGET_ASPECT:.0f}:1 within {ASPECT_SLACK:.0%}")

    # utilization
    area = re.search(r"^figures: cell area ([\d.]+) um2, macro area ([\d.]+) um2, core area ([\d.]+) um2$", text, re.M)
    if area is None:
        items.add("utilization", False, f"no area line in {args.figures}")
    else:
        cells, macros, core_area = map(float, area.groups())
        utilization = (cells + macros) / core_area
        items.add("utilization", 0 < utilization < 1,
                  f"{utilization:.1%} of the core in standard cells ({cells:.0f} um2) and macros ({macros:.0f} um2)")

    # threshold voltages
    flavours = {flavour: (int(count), int(total)) for flavour, count, total in
                re.findall(r"^figures: vt (\w+) (\d+) of (\d+) cells$", text, re.M)}
    totals = {total for _, total in flavours.values()}
    if not flavours or len(totals) != 1 or sum(count for count, _ in flavours.values()) != totals.pop():
        items.add("slvt", False, f"no consistent cell count by threshold voltage in {args.figures}")
    else:
        total = sum(count for count, _ in flavours.values())
        slvt = flavours.get("SL", (0, total))[0]
        unknown = sorted(set(flavours) - {"L", "SL"})
        items.add("slvt", slvt <= SLVT_MAX_SHARE * total and not unknown,
                  f"{slvt} of {total} cells SLVT ({slvt / total:.1%}), at most {SLVT_MAX_SHARE:.0%}"
                  + (f", unexpected flavours {unknown}" if unknown else ""))

    # clock trees
    pattern = r"^figures: clock (\w+) (\w+) (\w+) insertion ([\d.-]+) to ([\d.-]+) ps skew ([\d.-]+) ps latest (\S+)$"
    found = {(m[0], m[1], m[2]): m[3:] for m in re.findall(pattern, text, re.M)}
    for key, (insertion_max, skew_max) in CLOCK_TARGETS.items():
        name = "/".join(key)
        # a missing line fails under a name of its own, so that a pending row on a figure never covers it
        if key not in found:
            items.add(f"tree/{name}", False, f"no line for this tree in {args.figures}")
            continue
        earliest, latest, skew, pin = found[key]
        earliest, latest, skew = float(earliest), float(latest), float(skew)
        items.add(f"insertion/{name}", latest <= insertion_max,
                  f"{earliest:.1f} to {latest:.1f} ps ({pin}), at most {insertion_max:.0f} ps")
        items.add(f"skew/{name}", skew <= skew_max, f"{skew:.1f} ps, at most {skew_max:.0f} ps")
    return items.conclude()


if __name__ == "__main__":
    sys.exit(main())
