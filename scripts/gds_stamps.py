#!/usr/bin/env python3
"""Find the dates in the library and structure headers of GDS files, and write GDS files without them."""

import argparse
import os
import shutil
import struct
import sys
from pathlib import Path

HEADER, BGNLIB, ENDLIB, BGNSTR, STRNAME = 0x00, 0x01, 0x04, 0x05, 0x06
DATED = {BGNLIB: "library", BGNSTR: "structure"}
DATE_WORDS = 12


class StampError(Exception):
    pass


def read_stamps(path):
    """Dates of the library, and the name and dates of every structure."""
    if not path.is_file():
        raise StampError(f"{path}: no such file")
    data = path.read_bytes()
    if len(data) < 4 or data[2] != HEADER:
        raise StampError(f"{path}: not a GDS stream")
    library = None
    structures = []
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise StampError(f"{path}: the stream is cut short, record {record:#04x} of {length} bytes at byte {offset}")
        if record in DATED:
            if length != 4 + 2 * DATE_WORDS:
                raise StampError(f"{path}: {DATED[record]} header of {length} bytes at byte {offset}")
            dates = struct.unpack_from(f">{DATE_WORDS}h", data, offset + 4)
            if record == BGNLIB:
                library = dates
            else:
                structures.append(["", dates])
        elif record == STRNAME and structures and not structures[-1][0]:
            structures[-1][0] = data[offset + 4:offset + length].rstrip(b"\0").decode(errors="replace")
        elif record == ENDLIB:
            if library is None:
                raise StampError(f"{path}: no library header")
            return library, structures
        offset += length
    raise StampError(f"{path}: the stream is cut short, no end of library")


def dated_structures(structures):
    return [(name, dates) for name, dates in structures if any(dates)]


def shown(dates):
    year, month, day, hour, minute, second = dates[:6]
    return f"{year:04d}-{month:02d}-{day:02d} {hour:02d}:{minute:02d}:{second:02d}"


def check(paths):
    failed = 0
    for path in paths:
        try:
            library, structures = read_stamps(path)
        except StampError as error:
            print(f"FAIL  {error}")
            failed += 1
            continue
        dated = dated_structures(structures)
        if not any(library) and not dated:
            print(f"PASS  {path}: library and {len(structures)} structures without dates")
            continue
        failed += 1
        parts = [f"library dated {shown(library)}" if any(library) else "library without dates"]
        if dated:
            name, dates = dated[0]
            parts.append(f"{len(dated)} of {len(structures)} structures dated (first {name}, {shown(dates)})")
        print(f"FAIL  {path}: {', '.join(parts)}")
    return 1 if failed else 0


def rewrite(source, output):
    library, structures = read_stamps(source)

    # a file without dates is copied as it stands, because every rewrite orders the cells and layers anew
    if not any(library) and not dated_structures(structures):
        if output is None:
            print(f"gds_stamps: {source} has no dates")
        else:
            output.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, output)
            print(f"gds_stamps: {source} has no dates, copied to {output}")
        return 0
    output = output or source

    try:
        import klayout.db as db
    except ImportError:
        import pya as db
    layout = db.Layout()
    try:
        layout.read(str(source))
    except RuntimeError as error:
        raise StampError(f"{source} cannot be read: {error}")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False

    # written beside the target and then moved over it, so that a failed write leaves no half file
    partial = output.with_name(output.name + ".partial")
    output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(partial), options)
    library, structures = read_stamps(partial)
    version = getattr(db, "__version__", "")
    if any(library) or dated_structures(structures):
        partial.unlink()
        raise StampError(f"KLayout {version} still wrote dates into {partial}")
    os.replace(partial, output)
    print(f"gds_stamps: {output} written without dates from {source} ({len(structures)} structures, KLayout {version})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="fail on a date in any header, and on a file that cannot be read")
    check_parser.add_argument("gds", type=Path, nargs="+")
    rewrite_parser = commands.add_parser("rewrite", help="write the layout again without dates")
    rewrite_parser.add_argument("gds", type=Path)
    rewrite_parser.add_argument("--output", type=Path, help="target file, in place when not given")
    args = parser.parse_args()
    try:
        if args.command == "check":
            return check(args.gds)
        return rewrite(args.gds, args.output)
    except StampError as error:
        print(f"gds_stamps: FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
