#!/usr/bin/env python3
"""Copy of a DEF whose NETS section keeps only the listed nets, for a picture of a metal-only change."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--nets", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    wanted = {line.strip() for line in args.nets.read_text().splitlines() if line.strip()}
    out = []
    kept = 0
    section = None
    keep = False
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS "):
                section = "special"
                continue
            if line.startswith("NETS "):
                section = "nets"
                out.append("NETS @COUNT@ ;\n")
                continue
            if line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
                if section == "nets":
                    out.append(line)
                section = None
                continue
            if section == "special":
                continue
            if section == "nets":
                if line.startswith("    - "):
                    name = re.sub(r"\\(.)", r"\1", line.split()[1])
                    keep = name in wanted
                    kept += keep
                if keep:
                    out.append(line)
                continue
            out.append(line)
    if kept != len(wanted):
        sys.exit(f"eco_picture: {kept} of {len(wanted)} listed nets found in {args.def_path}")
    args.output.write_text("".join(out).replace("NETS @COUNT@ ;", f"NETS {kept} ;"))
    print(f"eco_picture: {kept} nets kept")


if __name__ == "__main__":
    main()
