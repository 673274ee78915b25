#!/usr/bin/env python3
"""Damage copies of the hand-off views and show that the view check fails on each."""

import argparse
import hashlib
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
ROOT = Path(__file__).resolve().parents[2]


def copy_views(views, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for path in views.iterdir():
        (folder / path.name).symlink_to(path.resolve())


def rewrite(folder, name, change):
    path = folder / name
    text = path.read_text()
    path.unlink()
    path.write_text(change(text))


# the damaged view gets a true line in the manifest, so that only the check aimed at the fault can catch it
def list_again(folder, name):
    manifest = folder / "manifest.txt"
    data = (folder / name).read_bytes()
    line = f"{name:<20} {len(data):>10d}  {hashlib.sha256(data).hexdigest()}"
    lines = [line if words and words[0] == name else text
             for text, words in ((text, text.split()) for text in manifest.read_text().splitlines())]
    manifest.unlink()
    manifest.write_text("\n".join(lines) + "\n")


def without_pin(text, pin):
    damaged, count = re.subn(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", "", text, flags=re.M | re.S)
    if count != 1:
        raise SystemExit(f"the LEF has no pin {pin} to remove")
    return damaged


def pin_to_south(text, pin):
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, flags=re.M | re.S)
    if block is None:
        raise SystemExit(f"the LEF has no pin {pin} to move")
    moved = re.sub(r"RECT\s+(\S+) \S+ (\S+) \S+ ;", r"RECT  \1 0 \2 0.084 ;", block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def pin_block(text, pin):
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, flags=re.M | re.S)
    if block is None:
        raise SystemExit(f"the LEF has no pin {pin}")
    return block


def pin_moved(text, pin, dx, dy):
    block = pin_block(text, pin)

    def move(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def pin_on_layer(text, pin, layer):
    block = pin_block(text, pin)
    return text[:block.start()] + re.sub(r"LAYER \w+ ;", f"LAYER {layer} ;", block.group(0)) + text[block.end():]


def names_swapped(text, first, second):
    for pin in (first, second):
        pin_block(text, pin)
    swap = {first: second, second: first}
    return re.sub(rf"^(  (?:PIN|END) )({re.escape(first)}|{re.escape(second)})$", lambda match: match.group(1) + swap[match.group(2)],
                  text, flags=re.M)


# every clock to output table of the pin, later by the given time
def later_output(text, pin, delay):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"the model has no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end]

    def shift(group):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + delay:g}", group.group(2))
        return group.group(1) + values

    later, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)", shift, block)
    if not count:
        raise SystemExit(f"the pin {pin} has no delay table")
    return text[:start] + later + text[end:]


def before_end(text, line):
    at = text.rindex("endmodule")
    return text[:at] + line + "\n" + text[at:]


def renamed_library(text, old, new):
    damaged, count = re.subn(rf"^library \({old}\)", f"library ({new})", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"no library {old} to rename")
    return damaged


# a session with both corners loaded gave the fast model these, with the right clock to output
def slow_periods(text, slow):
    pattern = re.compile(r"(timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(\")([^\"]+)(\"\);\s*\}\s*"
                         r"fall_constraint\(scalar\) \{\s*values\(\")([^\"]+)")
    periods = [match.group(2, 4) for match in pattern.finditer(slow)]
    if not periods:
        raise SystemExit("the slow model has no minimum period")
    taken = iter(periods)

    def swap(match):
        rise, fall = next(taken)
        return match.group(1) + rise + match.group(3) + fall

    damaged, count = pattern.subn(swap, text)
    if count != len(periods):
        raise SystemExit("the models have different clock pins")
    return damaged


def raised_period(text, clock, period):
    pattern = re.compile(rf'(related_pin : "{re.escape(clock)}";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{{\s*values\(")'
                         r'[^"]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[^"]+')
    damaged, count = pattern.subn(rf"\g<1>{period:g}\g<2>{period:g}", text)
    if count != 1:
        raise SystemExit(f"the model has no minimum period of {clock}")
    return damaged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--abstract-args", required=True,
                        help="the options of scripts/check_abstract.py without --lef, --gds and --work, as one string")
    parser.add_argument("--check-args", nargs=argparse.REMAINDER, required=True,
                        help="the options of scripts/check_views.py, without --views and --work")
    args = parser.parse_args()

    views = args.views.resolve()
    slow = (views / "tce_slow.lib").read_text()
    abstract = [
        ("LEF with n_req_valid 2 um inside the block, under the obstruction",
         lambda folder: rewrite(folder, "tce.lef", lambda text: pin_moved(text, "n_req_valid", 0.0, -2.0)),
         "tce.lef", [r"^FAIL  abstract/access .*without access point \(.*n_req_valid"]),
        ("LEF with n_req_valid half a track off its grid",
         lambda folder: rewrite(folder, "tce.lef", lambda text: pin_moved(text, "n_req_valid", 0.024, 0.0)),
         "tce.lef", [r"^FAIL  abstract/tracks\s+1 pins off the tracks of their layer \(n_req_valid\)"]),
        ("LEF with the names of n_req_valid and n_req_ready swapped",
         lambda folder: rewrite(folder, "tce.lef", lambda text: names_swapped(text, "n_req_valid", "n_req_ready")),
         "tce.lef", [r"^FAIL  abstract/gds/labels .*off a LEF pin of their name and layer \(.*n_req_(valid|ready) on M5"]),
        ("LEF with n_req_valid on M6",
         lambda folder: rewrite(folder, "tce.lef", lambda text: pin_on_layer(text, "n_req_valid", "M6")),
         "tce.lef", [r"^FAIL  abstract/gds/shapes .*n_req_valid on M6 \(no pin and no drawing\)",
                     r"^FAIL  abstract/gds/labels .*n_req_valid on M5"]),
    ]
    faults = [
        ("fast model copied from the slow one",
         lambda folder: rewrite(folder, "tce_fast.lib", lambda _: renamed_library(slow, "tce_slow", "tce_fast")),
         "tce_fast.lib", [r"^FAIL  views/clock_to_output/func/early .* slow (\S+), typical \S+, fast \1 ps",
                          r"^FAIL  views/clock_to_output/func/late"]),
        ("fast model with the slow corner's minimum periods",
         lambda folder: rewrite(folder, "tce_fast.lib", lambda text: slow_periods(text, slow)),
         "tce_fast.lib", [r"^FAIL  views/minimum_period/func/clk\s+slow (\S+), typical \S+, fast \1 ps",
                          r"^PASS  views/clock_to_output/func/late"]),
        ("shift model copied from the functional one",
         lambda folder: rewrite(folder, "tce_shift_slow.lib", lambda _: renamed_library(slow, "tce_slow", "tce_shift_slow")),
         "tce_shift_slow.lib", [r"^FAIL  views/lib/shift/slow/clocks\s+clock pins clk, reg_clk, the shift SDC's clk$"]),
        ("slow model whose clk needs 709.4 ps",
         lambda folder: rewrite(folder, "tce_slow.lib", lambda text: raised_period(text, "clk", 709.4)),
         "tce_slow.lib", [r"^FAIL  views/lib/func/slow/periods\s+clk needs 709\.4 ps, more than its 690 ps period$",
                          r"^PASS  views/minimum_period/func/clk\s"]),
        ("slow model 60 ps late from clk to n_rd_valid",
         lambda folder: rewrite(folder, "tce_slow.lib", lambda text: later_output(text, "n_rd_valid", 60.0)),
         "tce_slow.lib", [r"^FAIL  views/flat_outer/func/slow .*early and late apart by more than",
                          r"^PASS  views/clock_to_output/func/late"]),
        ("LEF without the pin n_rd_valid",
         lambda folder: rewrite(folder, "tce.lef", lambda text: without_pin(text, "n_rd_valid")),
         "tce.lef", [r"^FAIL  views/lef/pins\s+1 missing from the LEF \(n_rd_valid\)"]),
        ("LEF with n_req_valid on the south edge",
         lambda folder: rewrite(folder, "tce.lef", lambda text: pin_to_south(text, "n_req_valid")),
         "tce.lef", [r"^FAIL  views/lef/edges\s+1 pins off their edge: n_req_valid on south, wanted north",
                     r"^FAIL  views/lef/places .*n_req_valid"]),
        ("netlist naming the withdrawn shape",
         lambda folder: rewrite(folder, "tce.v", lambda text: before_end(text, f" {WITHDRAWN} u_spare ();")),
         "tce.v", [rf"^FAIL  views/withdrawn\s+{WITHDRAWN} named in tce.v$"]),
        ("netlist with supply connections",
         lambda folder: rewrite(folder, "tce.v", lambda text: before_end(text, " TAPCELL_ASAP7_75t_L u_tap (.VDD(VDD), .VSS(VSS));")),
         "tce.v", [r"^FAIL  views/netlist/supplies\s+names VDD, VSS"]),
        ("empty typical parasitics",
         lambda folder: rewrite(folder, "tce_typical.spef", lambda _: ""),
         "tce_typical.spef", [r"^FAIL  views/files/tce_typical.spef\s+0 bytes"]),
        ("slow model cut short",
         lambda folder: rewrite(folder, "tce_slow.lib", lambda text: text[:len(text) // 2]),
         "tce_slow.lib", [r"^FAIL  views/lib/func/slow/read\s+exit [1-9]"]),
        ("manifest with a wrong digest",
         lambda folder: rewrite(folder, "manifest.txt", lambda text: re.sub(r"^(tce.gds\s+\d+\s+)\S", r"\g<1>x", text, flags=re.M)),
         None, [r"^FAIL  views/manifest .*differs for tce.gds"]),
        ("manifest naming another database",
         lambda folder: rewrite(folder, "manifest.txt", lambda text: re.sub(r"^(# database \S+ )\S", r"\g<1>x", text, flags=re.M)),
         None, [r"^FAIL  views/manifest/database "]),
        ("manifest without the commit",
         lambda folder: rewrite(folder, "manifest.txt", lambda text: re.sub(r"^# commit .*\n", "", text, flags=re.M)),
         None, [r"^FAIL  views/manifest/commit\s+not named"]),
    ]
    faults = [(name, damage, changed, patterns, "views") for name, damage, changed, patterns in faults]
    faults += [(name, damage, changed, patterns, "abstract") for name, damage, changed, patterns in abstract]

    args.out.mkdir(parents=True, exist_ok=True)
    missed = 0
    for name, damage, changed, patterns, check in faults:
        slug = re.sub(r"\W+", "_", name)
        folder = args.out / slug
        work = str(args.out / f"{slug}_work")
        if check == "views":
            command = [sys.executable, "scripts/check_views.py", *args.check_args, "--views", str(folder), "--work", work,
                       "--flat-cache", str(args.out / "flat_cache")]
        else:
            command = [sys.executable, "scripts/check_abstract.py", *shlex.split(args.abstract_args),
                       "--lef", str(folder / "tce.lef"), "--gds", str(folder / "tce.gds"), "--work", work]

        # the damaged copies go at once: one names the withdrawn shape, and the build folder is searched for it
        try:
            copy_views(views, folder)
            damage(folder)
            if changed:
                list_again(folder, changed)
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, stdin=subprocess.DEVNULL)
        finally:
            shutil.rmtree(folder, ignore_errors=True)
        output = result.stdout + result.stderr
        (args.out / f"{slug}.log").write_text(output)
        absent = [pattern for pattern in patterns if not re.search(pattern, output, re.M)]
        caught = result.returncode != 0 and not absent
        missed += not caught
        print(f"{'caught' if caught else 'MISSED':7} {name}: exit {result.returncode}"
              + (f", no match for {absent}" if absent else ""))
        if not caught:
            print(output[-3000:])

    print(f"{len(faults) - missed} caught, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
