#!/usr/bin/env python3
"""Power by group of two sign-off runs of the power check: the whole workload and its measured window."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

GROUPS = (("registers", "sequential"), ("clock network", "clock"), ("other logic", "combinational"), ("pads", "pad"))
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
WINDOW_NOTE = re.compile(r"^activity is counted from (\S+) to (\S+) ns of the run's (\S+)$")
TOTAL_ITEM = re.compile(r"^\S+ mW on the run (\S+), mode (\S+), corner (\S+)$")
TOLERANCE_MW = 1e-6

# the layout, its netlist and constraints, the bench and the macro models set the power; the netlist's simulation
# takes the RTL files too, so a change there is listed but does not stop the comparison
BINDING_INPUT = re.compile(r"^(build/|constraints/|tb/|sim/macros/|design\.json$)")


class ReportError(Exception):
    pass


def figure(figures, name, path):
    value = figures.get(name, {}).get("value") if isinstance(figures.get(name), dict) else None
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ReportError(f"{path}: power check has no figure {name}")
    return float(value)


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise ReportError(f"{path}: not JSON ({error})") from None
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise ReportError(f"{path}: no power check in the report")
    if check.get("status") != "pass":
        raise ReportError(f"{path}: power check status is {check.get('status')}, not pass")

    figures = check.get("figures", {})
    run = {"path": folder, "inputs": report.get("inputs", {}), "total": figure(figures, "power_mw", path),
           "length": figure(figures, "workload_ns", path),
           "groups": {key: figure(figures, f"{key}_power_mw", path) for _, key in GROUPS + (("macros", "macro"),)}}

    total_items = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    match = TOTAL_ITEM.match(total_items[0]) if len(total_items) == 1 else None
    if not match:
        raise ReportError(f"{path}: power check has no total item naming the run, mode and corner")
    run["workload"], run["mode"], run["corner"] = match.groups()

    windows = [WINDOW_NOTE.match(note) for note in check.get("notes", [])]
    windows = [match for match in windows if match]
    if len(windows) > 1:
        raise ReportError(f"{path}: more than one window note")
    run["window"] = windows[0].groups() if windows else None
    return run


def read_groups(folder):
    clocks = folder / "power" / "clocks.log"
    table = folder / "power" / "instances.tsv"
    for path in (clocks, table):
        if not path.is_file():
            raise ReportError(f"{path}: no such file")

    group_of = {}
    for number, line in enumerate(clocks.read_text().splitlines(), 1):
        if line.startswith("GROUP "):
            fields = line.split()
            if len(fields) != 3:
                raise ReportError(f"{clocks}:{number}: group line not parsed: {line[:120]}")
            group_of[fields[2]] = fields[1]
    if not group_of:
        raise ReportError(f"{clocks}: no GROUP lines")

    sums = {key: 0.0 for _, key in GROUPS}
    sums["macro"] = 0.0
    with table.open() as lines:
        header = lines.readline().rstrip("\n").split("\t")
        needed = ("instance", "cell", "total_w")
        missing = [column for column in needed if column not in header]
        if missing:
            raise ReportError(f"{table}: header lacks {', '.join(missing)}")
        index = {column: header.index(column) for column in needed}
        rows = 0
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError(f"{table}:{number}: {len(fields)} fields, header has {len(header)}")
            try:
                watts = float(fields[index["total_w"]])
            except ValueError:
                raise ReportError(f"{table}:{number}: power not a number: {line.strip()[:120]}") from None
            if not math.isfinite(watts):
                raise ReportError(f"{table}:{number}: power not finite: {line.strip()[:120]}")
            if KIT_CELL.search(fields[index["cell"]]):
                group = group_of.get(fields[index["instance"]], "combinational")
            else:
                group = "macro"
            sums[group] = sums.get(group, 0.0) + watts * 1e3
            rows += 1
    if rows == 0:
        raise ReportError(f"{table}: no instances")
    unknown = sorted(set(sums) - {key for _, key in GROUPS} - {"macro"})
    if unknown:
        raise ReportError(f"{clocks}: unknown groups {', '.join(unknown)}")
    return sums


def check_run(run):
    sums = read_groups(run["path"])
    for label, key in GROUPS:
        if abs(sums[key] - run["groups"][key]) > TOLERANCE_MW:
            raise ReportError(f"{run['path']}: {label} give {sums[key]:.6f} mW in power/instances.tsv against "
                              f"{run['groups'][key]:.6f} mW in report.json, so the two files are not of one run")
    # power.macro_mw of the limits is added to each SRAM after the timer has written its table
    run["macro_liberty"] = sums["macro"]
    run["macro_fixed"] = run["groups"]["macro"] - sums["macro"]
    if run["macro_fixed"] < -TOLERANCE_MW:
        raise ReportError(f"{run['path']}: macros give {sums['macro']:.6f} mW in power/instances.tsv, more than the "
                          f"{run['groups']['macro']:.6f} mW of report.json")
    grouped = sum(run["groups"].values())
    if abs(grouped - run["total"]) > 1e-3:
        raise ReportError(f"{run['path']}: groups add up to {grouped:.4f} mW, total is {run['total']:.4f} mW")


def compare(whole, window):
    if whole["window"] is not None:
        raise ReportError(f"{whole['path']}: the whole run is limited to {whole['window'][0]} to "
                          f"{whole['window'][1]} ns")
    if window["window"] is None:
        raise ReportError(f"{window['path']}: the power check names no window")
    for key in ("workload", "mode", "corner"):
        if whole[key] != window[key]:
            raise ReportError(f"the runs differ in {key}: {whole[key]} against {window[key]}")
    # the note gives its times to six digits
    start, end, length = window["window"]
    if length != f"{whole['length']:g}":
        raise ReportError(f"the window lies in a run of {length} ns, the whole run lasts {whole['length']:g} ns, "
                          f"so the two simulations differ")
    if abs(float(end) - float(start) - window["length"]) > 1e-5 * float(end):
        raise ReportError(f"{window['path']}: window {start} to {end} ns against workload_ns {window['length']:g}")
    common = sorted(set(whole["inputs"]) & set(window["inputs"]))
    if not any(name.endswith(".def") or name.endswith(".odb") for name in common):
        raise ReportError("the reports share no layout input, so they cannot be compared")
    changed = [name for name in common if whole["inputs"][name] != window["inputs"][name]]
    binding = [name for name in changed if BINDING_INPUT.match(name)]
    if binding:
        raise ReportError(f"the runs read different files: {', '.join(binding)}")
    if abs(whole["macro_fixed"] - window["macro_fixed"]) > TOLERANCE_MW:
        raise ReportError(f"the fixed macro allowance differs: {whole['macro_fixed']:.4f} against "
                          f"{window['macro_fixed']:.4f} mW")
    return [name for name in changed if name not in binding]


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for number, row in enumerate(rows):
        lines.append("  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in
                                                              zip(row[1:], widths[1:])]).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--whole", type=Path, required=True, help="folder of a sign-off run over the whole workload")
    parser.add_argument("--window", type=Path, required=True, help="folder of a power run limited to the window")
    parser.add_argument("--out", type=Path, help="copy of the printed table")
    args = parser.parse_args()

    whole, window = read_report(args.whole), read_report(args.window)
    check_run(whole)
    check_run(window)
    others = compare(whole, window)

    def row(label, first, second):
        return [label, f"{first:.3f}", f"{second:.3f}", f"{second - first:+.3f}"]

    start, end, _ = window["window"]
    rows = [["mW", "whole run", "window", "change"],
            row("macros", whole["groups"]["macro"], window["groups"]["macro"]),
            row("  Liberty", whole["macro_liberty"], window["macro_liberty"]),
            row("  fixed allowance", whole["macro_fixed"], window["macro_fixed"])]
    for label, key in GROUPS:
        if key != "pad" or whole["groups"][key] or window["groups"][key]:
            rows.append(row(label, whole["groups"][key], window["groups"][key]))
    rows.append(row("total", whole["total"], window["total"]))

    lines = [f"power by group, run {whole['workload']}, mode {whole['mode']}, corner {whole['corner']}",
             f"whole run  {args.whole}, 0 to {whole['length']:.3f} ns",
             f"window     {args.window}, {start} to {end} ns ({window['length']:g} ns)"]
    if others:
        lines.append(f"inputs that differ between the runs: {', '.join(others)}")
    lines.append("")
    lines += table(rows)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print(f"power_groups: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
