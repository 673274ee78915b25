#!/usr/bin/env python3
"""Fail when a netlist, LEF, DEF, GDS or Liberty file of the build names the withdrawn SRAM shape."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

WITHDRAWN = b"fakeram_256x128"

VIEWS = (".v", ".sv", ".vg", ".lef", ".tlef", ".def", ".gds", ".gds2", ".gdsii", ".oas", ".lib", ".odb", ".db", ".spef", ".cdl", ".sp")
CHUNK = 1 << 22


def is_view(path):
    name = path.name.lower()
    if name.endswith(".gz"):
        name = name[:-3]
    return name.endswith(VIEWS)


def names_withdrawn(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    tail = b""
    with opener(path, "rb") as stream:
        while True:
            block = stream.read(CHUNK)
            if not block:
                return False
            if WITHDRAWN in tail + block:
                return True
            tail = block[-len(WITHDRAWN):]


def walk(root, excluded):
    seen = set()
    for folder, subfolders, files in os.walk(root, followlinks=True):
        real = os.path.realpath(folder)
        if real in seen or any(Path(folder).resolve().is_relative_to(skip) for skip in excluded):
            subfolders[:] = []
            continue
        seen.add(real)
        for name in files:
            yield Path(folder) / name


# the flow can read views from outside the build folder, so the files that its logs name are searched too
LOGGED_PATH = re.compile(rb"(/[\w.+\-/]+\.(?:v|sv|lef|tlef|def|gds|gds2|oas|lib|odb)(?:\.gz)?)\b")


def logged_views(log):
    with open(log, "rb") as stream:
        for match in LOGGED_PATH.finditer(stream.read()):
            yield Path(match.group(1).decode(errors="replace"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("roots", nargs="+", type=Path, help="folders or files to search")
    parser.add_argument("--exclude", action="append", type=Path, default=[], help="folder left out")
    args = parser.parse_args()

    excluded = [skip.resolve() for skip in args.exclude]
    files = {}
    logs = []
    for root in args.roots:
        if not root.exists():
            print(f"FAIL  {root} does not exist")
            return 1
        for path in ([root] if root.is_file() else walk(root, excluded)):
            if not path.is_file():
                continue
            if is_view(path):
                files.setdefault(path.resolve(), path)
            elif path.suffix == ".log":
                logs.append(path)

    for log in logs:
        for path in logged_views(log):
            if path.is_file() and is_view(path):
                files.setdefault(path.resolve(), path)

    if not files:
        print("FAIL  no netlist, LEF, DEF, GDS or Liberty file was found to search")
        return 1

    hits = sorted(str(shown) for real, shown in files.items() if names_withdrawn(real))
    for hit in hits:
        print(f"FAIL  {hit} names {WITHDRAWN.decode()}")
    print(f"withdrawn: {len(files)} files searched, {len(hits)} name {WITHDRAWN.decode()}")
    return 1 if hits else 0


if __name__ == "__main__":
    sys.exit(main())
