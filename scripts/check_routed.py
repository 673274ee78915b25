#!/usr/bin/env python3
"""Hold the routed layout to zero router violations and to non-negative slack in every scene."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from open_items import Items

SCENES = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--route-log", type=Path, required=True)
    parser.add_argument("--eco-log", type=Path, required=True)
    parser.add_argument("--final-log", type=Path, required=True)
    args = parser.parse_args()
    items = Items("routed")

    # router violations, from the last count of detailed routing
    counts = re.findall(r"Number of violations = (\d+)", args.route_log.read_text()) if args.route_log.is_file() else []
    if counts:
        items.add("drc", int(counts[-1]) == 0, f"{counts[-1]} router violations")
    else:
        items.add("drc", False, f"no violation count in {args.route_log}")

    # the ECO stage either leaves the routed design as it stands or routes its edits again
    text = args.eco_log.read_text() if args.eco_log.is_file() else ""
    counts = re.findall(r"Number of violations = (\d+)", text)
    if counts:
        items.add("eco/drc", int(counts[-1]) == 0, f"{counts[-1]} router violations after the ECO")
    elif "the routed design stands" in text:
        items.add("eco/drc", True, "no ECO edit, the routed design stands")
    else:
        items.add("eco/drc", False, f"neither a violation count nor a verdict in {args.eco_log}")

    # slack of each scene, with extracted parasitics
    text = args.final_log.read_text() if args.final_log.is_file() else ""
    pattern = r"^final: (\w+)\s+(\w+) setup wns\s+(-?[\d.]+) tns\s+(-?[\d.]+)\s+hold wns\s+(-?[\d.]+) tns\s+(-?[\d.]+) ps$"
    found = {(m[0], m[1]): m[2:] for m in re.findall(pattern, text, re.M)}
    for mode, corner in SCENES:
        figures = found.get((mode, corner))
        if figures is None:
            items.add(f"setup/{mode}/{corner}", False, f"no line for this scene in {args.final_log}")
            items.add(f"hold/{mode}/{corner}", False, f"no line for this scene in {args.final_log}")
            continue
        setup, setup_total, hold, hold_total = map(float, figures)
        items.add(f"setup/{mode}/{corner}", setup >= 0, f"worst {setup:.1f} ps, total {setup_total:.1f} ps")
        items.add(f"hold/{mode}/{corner}", hold >= 0, f"worst {hold:.1f} ps, total {hold_total:.1f} ps")
    return items.conclude()


if __name__ == "__main__":
    sys.exit(main())
