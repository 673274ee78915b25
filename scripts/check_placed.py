#!/usr/bin/env python3
"""Time a placed layout in every mode, setup at the slow corner with hold at the fast one as a figure, and check its macros and supplies."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from open_items import Items

SESSION = Path(__file__).resolve().parent / "placed_timing.tcl"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--rc", type=Path, required=True, help="the platform's wire and layer RC settings")
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--propagated", action="store_true", help="the layout has its clock tree")
    args = parser.parse_args()

    for path in [args.layout, args.rc, *map(Path, args.lef + args.slow_libs + args.fast_libs)]:
        if not path.is_file():
            print(f"FAIL  no file {path}")
            return 1

    items = Items("placed")
    figures = []
    args.logs.mkdir(parents=True, exist_ok=True)
    for index, (mode, sdc) in enumerate(args.mode):
        environment = dict(os.environ,
                           LAYOUT_DEF=str(args.layout), LAYOUT_LEFS=" ".join(args.lef),
                           SLOW_LIBS=" ".join(args.slow_libs), FAST_LIBS=" ".join(args.fast_libs),
                           RC_TCL=str(args.rc), MODE=mode, MODE_SDC=sdc,
                           CLOCK_TREE_BUILT="1" if args.propagated else "0")
        log = args.logs / f"{mode}.log"
        with open(log, "w") as stream:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION)],
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
        results = [line.split(None, 3) for line in log.read_text().splitlines() if line.startswith("result ")]
        wanted = {f"setup/{mode}", f"hold/{mode}"} | ({"macros", "supply"} if index == 0 else set())
        found = set()
        for _, name, passed, text in results:
            if name == f"hold/{mode}" and not args.propagated:
                # hold with ideal clocks is repaired only after the tree is built, so here it is a figure
                figures.append(f"note  {'placed/' + name:32} {text}, with ideal clocks, not judged")
                found.add(name)
            elif name in wanted:
                items.add(name, passed == "1", text)
                found.add(name)
        if status != 0 or found != wanted:
            items.add(f"session/{mode}", False, f"the session ended with {status} and reported {len(found)} of {len(wanted)} results; see {log}")
    for line in figures:
        print(line)
    return items.conclude()


if __name__ == "__main__":
    sys.exit(main())
