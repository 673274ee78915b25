#!/usr/bin/env python3
"""Run the CI steps as make targets, one after the other, and count them."""

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from open_items import own_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--make", default="make")
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()

    args.logs.mkdir(parents=True, exist_ok=True)
    rows = own_rows("ci")
    passed = 0
    failed = 0
    lines = []
    for step in args.steps:
        log = args.logs / f"{step}.log"
        print(f"ci: {step}", flush=True)
        start = time.monotonic()
        with open(log, "w") as stream:
            process = subprocess.Popen(shlex.split(args.make) + ["--no-print-directory", step],
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, text=True)
            for line in process.stdout:
                sys.stdout.write(line)
                stream.write(line)
            status = process.wait()
        seconds = time.monotonic() - start
        # a failing step stands open while signoff/pending lists it as ci/STEP
        row = rows.get(f"ci/{step}")
        if status == 0 and row is None:
            state = "passed"
        elif status == 0:
            state = "failed: it passes, so its pending row ci/%s must go" % step
        elif row is not None:
            state = f"open ({row})"
        else:
            state = f"failed ({status}); see {log}"
        if state.startswith("failed"):
            failed += 1
        else:
            passed += 1
        lines.append(f"ci: {step:16} {seconds:6.0f} s  {state}")
        print(lines[-1], flush=True)

    for key in sorted(rows):
        if key.removeprefix("ci/") not in args.steps:
            failed += 1
            lines.append(f"ci: {key} is listed in signoff/pending, but no such step runs")

    print("\n".join(["", *lines]))
    summary = f"{passed} passed, {failed} failed"
    (args.logs / "summary.txt").write_text(summary + "\n")
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
