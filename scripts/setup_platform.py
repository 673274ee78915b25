#!/usr/bin/env python3
"""Build the project's view of the ASAP7 platform.

The memory release in use withdrew the fakeram_256x128 shape. The platform is
copied from the flow installation into the build folder, the shape's views are
deleted and every line that names it is dropped, so that any later reference to
the shape fails to resolve.
"""

import argparse
import gzip
import hashlib
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"


def source_digest(source: Path) -> str:
    digest = hashlib.sha256()
    digest.update(Path(__file__).read_bytes())
    for path in sorted(source.rglob("*")):
        if path.is_file():
            digest.update(str(path.relative_to(source)).encode())
            digest.update(path.read_bytes())
    return digest.hexdigest()


def read_text(path: Path):
    raw = path.read_bytes()
    if path.suffix == ".gz":
        raw = gzip.decompress(raw)
    if b"\0" in raw[:4096]:
        return None
    return raw.decode("utf-8", errors="surrogateescape")


def write_text(path: Path, text: str) -> None:
    raw = text.encode("utf-8", errors="surrogateescape")
    if path.suffix == ".gz":
        raw = gzip.compress(raw, mtime=0)
    path.write_bytes(raw)


def strip_references(target: Path) -> list:
    changed = []
    for path in sorted(target.rglob("*")):
        if not path.is_file():
            continue
        if WITHDRAWN in path.name:
            path.unlink()
            changed.append(f"removed {path.relative_to(target)}")
            continue
        text = read_text(path)
        if text is None:
            # binary files such as GDS libraries name their structures in plain bytes
            if WITHDRAWN.encode() in path.read_bytes():
                raise SystemExit(f"error: binary file {path} holds {WITHDRAWN}; "
                                 "it cannot be edited safely")
            continue
        if WITHDRAWN not in text:
            continue
        kept = [line for line in text.splitlines(keepends=True) if WITHDRAWN not in line]
        write_text(path, "".join(kept))
        changed.append(f"dropped {len(text.splitlines()) - len(kept)} lines "
                       f"from {path.relative_to(target)}")
    return changed


def check_clean(target: Path) -> None:
    for path in target.rglob("*"):
        if not path.is_file():
            continue
        if WITHDRAWN in path.name:
            raise SystemExit(f"error: {path} is still present")
        text = read_text(path)
        body = text if text is not None else path.read_bytes().decode("latin-1")
        if WITHDRAWN in body:
            raise SystemExit(f"error: {path} still names {WITHDRAWN}")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7")
    parser.add_argument("--target", type=Path, default=Path("build/platform/asap7"))
    parser.add_argument("--force", action="store_true", help="rebuild even if current")
    parser.add_argument("--digest", action="store_true",
                        help="print the digest of the source platform and this script, and stop")
    args = parser.parse_args()

    source = args.source.resolve()
    target = args.target
    if not (source / "config.mk").is_file():
        print(f"error: no platform at {source}", file=sys.stderr)
        return 1
    stamp = target.parent / (target.name + ".sha256")

    digest = source_digest(source)
    if args.digest:
        print(digest)
        return 0
    if not args.force and target.is_dir() and stamp.is_file() \
            and stamp.read_text().strip() == digest:
        print(f"platform {target} is current")
        return 0

    # a partial copy from an interrupted run must not survive
    if stamp.exists():
        stamp.unlink()
    if target.exists():
        shutil.rmtree(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copytree(source, target, symlinks=False)
    for path in target.rglob("*"):
        path.chmod(path.stat().st_mode | 0o200)

    changes = strip_references(target)
    if not any(change.startswith("removed") for change in changes):
        print(f"error: {source} has no views of {WITHDRAWN}; "
              "the kit is not the one this script was written for", file=sys.stderr)
        return 1
    for change in changes:
        print(change)
    check_clean(target)

    stamp.write_text(digest + "\n")
    print(f"platform {target} built from {source} without {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
