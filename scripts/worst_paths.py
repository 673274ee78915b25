#!/usr/bin/env python3
"""Print the worst path of each path group of a sign-off run's final layout, with its depth and largest delays."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

SETUP_GROUPS = [
    ("core", "core register to register"),
    ("north", "from the north inputs"),
    ("south", "from the south inputs"),
    ("outputs", "to the outputs"),
    ("into_macros", "into the macros"),
    ("out_of_macros", "out of the macros"),
    ("reg_clk_to_clk", "crossing reg_clk to clk"),
    ("clk_to_reg_clk", "crossing clk to reg_clk"),
]
HOLD_GROUP = ("hold", "hold, any path")

SESSION = r"""
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
read_db $::env(WORST_LAYOUT)

# parasitics before the constraints, as the sign-off reads them, because the port budgets take the mean clock
# arrival that the constraints find when they are read
read_spef $::env(WORST_SPEF)

set ::clock_tree_built 1
cd $::env(WORST_ROOT)
foreach sdc $::env(WORST_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if { [llength [get_property $clock sources]] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps -capacitance fF

# buffers and macros
set buffers {}
foreach cell [get_lib_cells */*] {
  if { [get_property $cell is_buffer] } {
    lappend buffers [get_name $cell]
  }
}
puts "@buffers [lsort -unique $buffers]"
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if { [$cell isBlock] } {
      lappend macro_masters [$cell getName]
    }
  }
}
set macro_names [dict create]
set macro_inputs {}
foreach master [lsort -unique $macro_masters] {
  foreach inst [get_cells -filter "ref_name == $master"] {
    dict set macro_names [get_full_name $inst] 1
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"]] {
    if { [get_property $pin direction] eq "input" } {
      lappend macro_inputs $pin
    }
  }
}

proc instance_of { pin } {
  set name [get_full_name $pin]
  string range $name 0 [expr { [string last / $name] - 1 }]
}

proc split_pins { pins } {
  set core {}
  set macro {}
  foreach pin $pins {
    if { [dict exists $::macro_names [instance_of $pin]] } {
      lappend macro $pin
    } else {
      lappend core $pin
    }
  }
  list $core $macro
}

# an empty -from or -to would lift the bound and report some other path, so such a group is left empty
proc group_report { name args } {
  puts "@group $name"
  set empty {}
  foreach { option value } $args {
    if { $option in { -from -to } && [llength $value] == 0 } {
      lappend empty $option
    }
  }
  if { [llength $empty] } {
    puts "nothing to time: empty [join $empty { and }]"
  } else {
    report_checks {*}$args -group_path_count 1 -format full_clock_expanded -fields { fanout cap slew } -digits 1
  }
  puts "@end"
}

if { $::env(WORST_SIDE) eq "max" } {
  puts "@worst [sta::time_sta_ui [sta::worst_slack_cmd max]]"
  lassign [split_pins [all_registers -clock clk -clock_pins]] core_clock_pins macro_clock_pins

  # core: the first of the worst ends of core registers that is neither a port nor on a macro
  set core_end {}
  foreach end [find_timing_paths -path_delay max -from $core_clock_pins -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $end endpoint]
    if { [string first / [get_full_name $pin]] >= 0 && ![dict exists $macro_names [instance_of $pin]] } {
      set core_end $pin
      break
    }
  }
  group_report core -path_delay max -from $core_clock_pins -to $core_end

  group_report north -path_delay max -from [get_ports -filter "direction == input" n_*]
  group_report south -path_delay max -from [get_ports -filter "direction == input" s_*]
  group_report outputs -path_delay max -to [all_outputs]
  group_report into_macros -path_delay max -to $macro_inputs
  group_report out_of_macros -path_delay max -from $macro_clock_pins
  group_report reg_clk_to_clk -path_delay max -from [get_clocks reg_clk] -to [get_clocks clk]
  group_report clk_to_reg_clk -path_delay max -from [get_clocks clk] -to [get_clocks reg_clk]
} else {
  puts "@worst [sta::time_sta_ui [sta::worst_slack_cmd min]]"
  group_report hold -path_delay min
}
"""

POINT = re.compile(r"^(?P<name>\S+) \((?P<cell>[^)]+)\)$")


class Report:
    """The paths of one report_checks text, with the columns its header gives."""

    def __init__(self, text):
        self.paths = []
        self.trailing = ""
        self.unparsed = []
        blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
        for block in blocks[1:]:
            slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
            if slack is None:
                self.trailing = block
                continue
            try:
                self.paths.append(TimingPath(block, float(slack.group(1))))
            except (AttributeError, ValueError, StopIteration, TypeError):
                self.unparsed.append(block.split("\n")[0])

    def worst(self):
        return min(self.paths, key=lambda path: path.slack) if self.paths else None


class TimingPath:
    def __init__(self, text, slack):
        self.text = text
        self.slack = slack
        head = text.split("\nPath Group:")[0]
        self.start = re.search(r"^Startpoint: (\S+)", head, re.M).group(1)
        self.end = re.search(r"^Endpoint: (\S+)", head, re.M).group(1)
        self.start_text = " ".join(re.search(r"^Startpoint: (.*?)(?=^Endpoint:)", head, re.M | re.S).group(1).split())
        self.end_text = " ".join(re.search(r"^Endpoint: (.*)", head, re.M | re.S).group(1).split())
        group = re.search(r"^Path Group: (.*)$", text, re.M)
        self.group = group.group(1).strip() if group else "?"
        self.points = []
        ends = None
        for line in text.splitlines():
            if line.lstrip().startswith("Fanout") and "Description" in line:
                ends = {match.end(): match.group(0) for match in re.finditer(r"\S+", line)}
                description = line.index("Description") - 3
                continue
            if ends is None or set(line.strip()) <= {"-"}:
                continue
            point = {"fanout": None, "delay": None, "time": None}
            for match in re.finditer(r"\S+", line[:description]):
                column = ends.get(match.end())
                if column == "Fanout":
                    point["fanout"] = int(match.group(0))
                elif column == "Delay":
                    point["delay"] = float(match.group(0))
                elif column == "Time":
                    point["time"] = float(match.group(0))
            label = line[description:].strip()
            if label[:2] in ("^ ", "v "):
                label = label[2:]
            point["label"] = label
            found = POINT.match(label)
            point["name"], point["cell"] = (found.group("name"), found.group("cell")) if found else (None, None)
            self.points.append(point)
        self.analyse()

    def analyse(self):
        labels = [point["label"] for point in self.points]
        arrival = labels.index("data arrival time")
        required = labels.index("data required time", arrival)
        launch_edge = next((point["time"] for point in self.points[:arrival] if point["label"].startswith("clock ")), 0.0)
        self.port_start = "input port" in self.start_text
        if self.port_start and "input external delay" in labels[:arrival]:
            first = labels.index("input external delay")
            self.launch = self.points[first - 1]["time"] - launch_edge if first > 0 else None
            data = self.points[first:arrival]
        else:
            first = next((index for index, point in enumerate(self.points[:arrival])
                          if point["name"] and point["name"].startswith(self.start + "/")), None)
            if first is None:
                first = next(index for index, point in enumerate(self.points[:arrival]) if point["name"] == self.start)
            self.launch = self.points[first]["time"] - launch_edge
            data = self.points[first + 1:arrival]
        self.arrival = self.points[arrival]["time"]
        self.data_delay = sum(point["delay"] or 0.0 for point in data)

        self.steps = []
        self.cells = []
        start_instance = self.start
        for point in data:
            if point["delay"] is None:
                continue
            if point["cell"] is None:
                self.steps.append((point["delay"], point["label"]))
            elif point["fanout"] is not None and point["cell"] not in ("in", "out"):
                instance = point["name"].rsplit("/", 1)[0]
                self.steps.append((point["delay"], f"{point['cell']} {instance}"))
                if instance != start_instance:
                    self.cells.append(point["cell"])
            elif point["fanout"] is not None:
                self.steps.append((point["delay"], f"drive of {point['name']}"))
            else:
                self.steps.append((point["delay"], f"wire to {point['name']}"))

        capture = self.points[arrival + 1:required + 1]
        capture_edge = next((point["time"] for point in capture if point["label"].startswith("clock ") or point["label"] == "max_delay"), None)
        clock_pin = [point for point in capture if point["name"] and point["name"].startswith(self.end + "/")]
        self.capture = clock_pin[-1]["time"] - capture_edge if clock_pin and capture_edge is not None else None
        self.margins = [(point["label"], point["delay"]) for point in capture
                        if point["cell"] is None and point["delay"] not in (None, 0.0)
                        and not point["label"].startswith("clock ") and point["label"] not in ("data required time",)]
        self.required = self.points[required]["time"]


def check_report(path, problems):
    if not path.is_file():
        problems.append(f"no file {path}")
        return None
    report = Report(path.read_text())
    if report.unparsed:
        problems.append(f"{path} has paths that don't parse, the first from {report.unparsed[0]}")
    elif not report.paths:
        problems.append(f"{path} holds no complete path")
    elif report.trailing.strip():
        problems.append(f"{path} ends inside a path (from {report.trailing.split(chr(10))[0]}), so it is cut off")
    else:
        return report
    return None


def run_session(side, libs, spef, args, threads):
    environment = dict(os.environ, WORST_LIBS=" ".join(libs), WORST_LAYOUT=str(args.run / "layout" / "final.odb"),
                       WORST_SPEF=str(spef), WORST_SDC=" ".join(args.sdc), WORST_ROOT=str(ROOT), WORST_SIDE=side)
    log = args.logs / f"{side}.log"
    stream = open(log, "w")
    process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(args.logs / "worst_paths.tcl")],
                               env=environment, stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    return process, stream, log


def sections(text):
    found = {}
    for name, body in re.findall(r"^@group (\S+)\n(.*?)^@end$", text, re.M | re.S):
        found[name] = Report(body)
    return found


def describe(title, path, buffers):
    if path is None:
        print(f"{title}\n  MISSING: no path in this group; see the session's log\n")
        return
    buffer_count = sum(1 for cell in path.cells if cell in buffers)
    print(f"{title}    slack {path.slack:.1f} ps    (path group {path.group})")
    print(f"  startpoint  {path.start_text}")
    print(f"  endpoint    {path.end_text}")
    print(f"  depth       {len(path.cells)} cells on the data path: {len(path.cells) - buffer_count} logic, {buffer_count} buffer(s)")
    launch = f"launch clock {path.launch:.1f} ps, " if path.launch is not None else ""
    print(f"  arrival     {launch}data path {path.data_delay:.1f} ps, arrives at {path.arrival:.1f} ps")
    capture = f"capture clock {path.capture:.1f} ps, " if path.capture is not None else ""
    margins = ", ".join(f"{label} {delay:+.1f}" for label, delay in path.margins)
    print(f"  required    {capture}{margins}, required at {path.required:.1f} ps")
    largest = sorted(path.steps, key=lambda step: -abs(step[0]))[:4]
    print(f"  largest     " + "; ".join(f"{text} {delay:.1f}" for delay, text in largest))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=Path, required=True, help="the output folder of a sign-off run that timed the final layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="SS", help="the run's slow corner")
    parser.add_argument("--fast", default="FF", help="the run's fast corner")
    parser.add_argument("--sdc", nargs="+", required=True, help="the mode's constraints, as the sign-off configuration lists them")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps between this timer's worst slack and the run's")
    args = parser.parse_args()

    # the run's own reports and inputs
    problems = []
    summary = args.run / "report.json"
    figures = {}
    if not summary.is_file():
        problems.append(f"no file {summary}")
    else:
        try:
            figures = json.loads(summary.read_text()).get("figures", {})
        except json.JSONDecodeError as error:
            problems.append(f"{summary} does not parse: {error}")
    setup_key = f"setup_slack_{args.mode}_{args.slow}_ns"
    hold_key = f"hold_slack_{args.mode}_{args.fast}_ns"
    for key in (setup_key, hold_key):
        if summary.is_file() and not problems and key not in figures:
            problems.append(f"{summary} has no figure {key}")
    setup_report = check_report(args.run / "timing" / args.mode / args.slow / "setup.rpt", problems)
    hold_report = check_report(args.run / "timing" / args.mode / args.fast / "hold.rpt", problems)
    spefs = {corner: args.run / "parasitics" / f"{corner}.spef" for corner in (args.slow, args.fast)}
    for path in [args.run / "layout" / "final.odb", *spefs.values(), *map(Path, args.sdc + args.slow_libs + args.fast_libs)]:
        if not path.is_file():
            problems.append(f"no file {path}")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        print("worst paths: the run folder can't be read; make it with signoff run ... --only slack --out DIR")
        return 1

    # one session for each corner, side by side
    args.logs.mkdir(parents=True, exist_ok=True)
    (args.logs / "worst_paths.tcl").write_text(SESSION.lstrip())
    slow_threads = max(1, args.threads - 1)
    sessions = {"max": run_session("max", args.slow_libs, spefs[args.slow], args, slow_threads)}
    if args.threads < 2:
        sessions["max"][0].wait()
    sessions["min"] = run_session("min", args.fast_libs, spefs[args.fast], args, 1)
    outputs = {}
    for side, (process, stream, log) in sessions.items():
        status = process.wait()
        stream.close()
        text = log.read_text()
        if status != 0:
            problems.append(f"the {side} session ended with {status}; see {log}")
        outputs[side] = text

    print(f"Worst paths of {args.run}, mode {args.mode}: setup at {args.slow}, hold at {args.fast}.")
    print(f"The run's reports hold only the worst paths of each clock group, so these were timed here by openroad on the run's")
    print(f"layout (layout/final.odb) and parasitics (parasitics/{args.slow}.spef, {args.fast}.spef) with {' '.join(args.sdc)}, its derates")
    print(f"and propagated clocks; logs in {args.logs}.\n")

    failed = list(problems)
    buffers = set()
    groups = {}
    worst = {}
    for side, text in outputs.items():
        found = re.search(r"^@buffers (.*)$", text, re.M)
        buffers |= set(found.group(1).split()) if found else set()
        found = re.search(r"^@worst (-?[\d.]+)", text, re.M)
        if found:
            worst[side] = float(found.group(1))
        groups.update(sections(text))

    # agreement with the run
    for side, key, report, name in [("max", setup_key, setup_report, f"setup at {args.slow}"),
                                    ("min", hold_key, hold_report, f"hold at {args.fast}")]:
        theirs = figures[key] * 1000
        reported = report.worst()
        line = f"{name}: worst {worst.get(side, float('nan')):.1f} ps here, {theirs:.1f} ps in the run ({reported.start} to {reported.end})"
        if side not in worst or abs(worst[side] - theirs) > args.tolerance or abs(reported.slack * 1000 - theirs) > args.tolerance:
            failed.append(line + ", which differ")
        else:
            print(f"agrees  {line}")
    print()

    rows = []
    for key, title in SETUP_GROUPS + [HOLD_GROUP]:
        report = groups.get(key)
        if report is not None and (report.trailing.strip() or report.unparsed):
            failed.append(f"the report of group {key} is cut off or does not parse")
        path = report.worst() if report is not None else None
        describe(title, path, buffers)
        if path is None:
            failed.append(f"no path in group '{title}'")
            rows.append((title, None, None, None, "MISSING", ""))
        else:
            buffer_count = sum(1 for cell in path.cells if cell in buffers)
            rows.append((title, path.slack, len(path.cells), buffer_count, path.start, path.end))

    print(f"{'group':28} {'slack ps':>9} {'depth':>6} {'bufs':>5}  startpoint -> endpoint")
    for title, slack, depth, buffer_count, start, end in rows:
        if slack is None:
            print(f"{title:28} {'MISSING':>9}")
        else:
            print(f"{title:28} {slack:9.1f} {depth:6d} {buffer_count:5d}  {start} -> {end}")
    for line in failed:
        print(f"FAIL  {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
