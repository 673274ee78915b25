#!/usr/bin/env python3
"""Plant bad inputs and show that each of the project's own checks fails on them."""

import argparse
import gzip
import re
import struct
import subprocess
import sys
from fnmatch import fnmatchcase
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
ROOT = Path(__file__).resolve().parents[2]
BACKSLASH = "\\"


def gds_record(kind, data_type, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", len(payload) + 4, kind, data_type) + payload


def write_gds(path, structure):
    date = struct.pack(">12H", *([2000, 1, 1, 0, 0, 0] * 2))
    units = bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54")
    path.write_bytes(b"".join([
        gds_record(0x00, 0x02, struct.pack(">H", 600)),
        gds_record(0x01, 0x02, date),
        gds_record(0x02, 0x06, b"faults"),
        gds_record(0x03, 0x05, units),
        gds_record(0x05, 0x02, date),
        gds_record(0x06, 0x06, structure.encode()),
        gds_record(0x07, 0x00),
        gds_record(0x04, 0x00),
    ]))


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, stdin=subprocess.DEVNULL)
    return result.returncode, result.stdout + result.stderr


def expect(name, command, patterns, report):
    status, output = run(command)
    missing = [pattern for pattern in patterns if not re.search(pattern, output, re.M)]
    caught = status != 0 and not missing
    report.append((name, caught, status, missing))
    print(f"{'caught' if caught else 'MISSED':7} {name}: exit {status}" + (f", no match for {missing}" if missing else ""))
    if not caught:
        print(output[-3000:])


def damage_def(text, pin, macro, flop):
    lines = text.split("\n")
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    low_y = die.group(2)
    done = set()
    in_pin = False
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1] == pin:
            in_pin = True
        if in_pin:
            match = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", line)
            if match:
                lines[index] = line.replace(match.group(0), f"+ {match.group(1)} ( {match.group(2)} {low_y} ) N")
                done.add("pin")
                in_pin = False
        if len(words) > 2 and words[0] == "-" and words[1] == macro:
            lines[index] = re.sub(r"\) (N|FN) ;", ") S ;", line)
            done.add("macro")
        if len(words) > 2 and words[0] == "-" and words[1] == flop:
            lines[index] = re.sub(r" SDFH(x\d)_ASAP7_75t_(\w+) ", r" DFFHQN\1_ASAP7_75t_\2 ", line)
            done.add("flop")
    if done != {"pin", "macro", "flop"}:
        raise SystemExit(f"the layout has no {sorted({'pin', 'macro', 'flop'} - done)} to damage")
    return "\n".join(lines)


def drop_statements(text, section, unwanted):
    """Remove the statements of a DEF section whose name unwanted() accepts, and count the rest again."""
    start = text.index(f"\n{section} ") + 1
    end = text.index(f"\nEND {section}\n", start)
    header, body = text[start:end].split("\n", 1)
    kept = []
    statement = []
    dropped = 0
    for line in body.split("\n"):
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        if unwanted(statement[0].split()[1]):
            dropped += 1
        else:
            kept.extend(statement)
        statement = []
    if statement or not dropped:
        raise SystemExit(f"the {section} section has {'a statement cut off' if statement else 'nothing to remove'}")
    count = int(header.split()[1]) - dropped
    return text[:start] + f"{section} {count} ;\n" + "\n".join(kept) + text[end:]


def rewired(text, detach, attach, create):
    """Take instance pins off their nets, put pins on existing nets and add new nets, in a DEF's NETS section."""
    start = text.index("\nNETS ") + 1
    end = text.index("\nEND NETS\n", start)
    header, body = text[start:end].split("\n", 1)
    for instance, pin in detach:
        body, count = re.subn(rf" \( {re.escape(instance)} {re.escape(pin)} \)(?=\s)", "", body, count=1)
        if not count:
            raise SystemExit(f"the layout has no net on {instance}/{pin}")
    for net, joined in attach.items():
        added = "".join(f"( {instance} {pin} ) " for instance, pin in joined)
        body, count = re.subn(rf"^(\s*- {re.escape(net)} )", lambda match: match.group(1) + added, body, count=1, flags=re.M)
        if not count:
            raise SystemExit(f"the layout has no net {net}")
    body += "".join(f"\n    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in joined) + " + USE SIGNAL ;"
                    for net, joined in create.items())
    return text[:start] + f"NETS {int(header.split()[1]) + len(create)} ;\n" + body + text[end:]


# a NAND of the group on two logic nets, driving the group's first inverter
def spare_change(text, group, nets, keep_tied=False):
    detach = [(f"{group}_nand2_0", "A"), (f"{group}_inv_0", "A")]
    attach = {nets[0]: [(f"{group}_nand2_0", "A")]}
    if not keep_tied:
        detach.append((f"{group}_nand2_0", "B"))
        attach[nets[1]] = [(f"{group}_nand2_0", "B")]
    create = {f"{group}_eco_n0": [(f"{group}_nand2_0", "Y"), (f"{group}_inv_0", "A")]}
    return rewired(text, detach, attach, create)


# each fault is a damaged copy of a built view, or a small view written here, so that no layout is kept in the repository
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--final-def", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--dont-use", required=True, help="the flow's don't-use list in one string")
    parser.add_argument("--fill-cells", required=True, help="the flow's fill cells in one string")
    parser.add_argument("--placed-check", nargs=argparse.REMAINDER, default=[],
                        help="the rest of a check_placed.py command line, without --def and --logs")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = []

    # withdrawn shape, as text, compressed text and GDS
    netlist = out / "withdrawn" / "tag_data.v"
    netlist.parent.mkdir(exist_ok=True)
    netlist.write_text(f"module tag_data (input clk);\n  {WITHDRAWN} u_macro (.clk (clk));\nendmodule\n")
    liberty = out / "withdrawn_lib" / "tag_data.lib.gz"
    liberty.parent.mkdir(exist_ok=True)
    liberty.write_bytes(gzip.compress(f"library (tag_data) {{\n  cell ({WITHDRAWN}) {{\n  }}\n}}\n".encode(), mtime=0))
    layout = out / "withdrawn_gds" / "tag_data.gds"
    layout.parent.mkdir(exist_ok=True)
    write_gds(layout, WITHDRAWN)
    for path in (netlist, liberty, layout):
        expect(f"withdrawn shape in {path.name}", [sys.executable, "scripts/check_withdrawn.py", str(path.parent)],
               [rf"^FAIL .*{re.escape(path.name)} names {WITHDRAWN}"], report)
    expect("nothing to search", [sys.executable, "scripts/check_withdrawn.py", str(out / "withdrawn_gds"), "--exclude", str(out / "withdrawn_gds")],
           [r"^FAIL  no netlist"], report)

    # placed layout with a north pin on the south edge, a macro turned over and a flop left without scan
    text = args.layout.read_text()
    pin = "n_req_valid"
    macro = re.search(r"^\s*- (\S+) fakeram_256x64 ", text, re.M).group(1)
    flop = re.search(r"^\s*- (\S+) SDFHx\d_ASAP7_75t_\w+ ", text, re.M).group(1)
    damaged = out / "floorplan" / "damaged.def"
    damaged.parent.mkdir(exist_ok=True)
    damaged.write_text(damage_def(text, pin, macro, flop))
    expect("floorplan on a damaged layout",
           [sys.executable, "scripts/check_floorplan.py", "--def", str(damaged), "--config", "flow/config.mk",
            "--lef", *args.lef, "--netlist", str(args.netlist)],
           [rf"^FAIL  floorplan/pins .*{pin} on south, wanted north",
            r"^FAIL  floorplan/macros/orientation .* 1 S",
            rf"^FAIL  floorplan/scan/flops .*plain: {re.escape(flop.replace(BACKSLASH, ''))}"], report)

    # settings whose frozen outline differs from the layout's
    settings = out / "floorplan" / "config.mk"
    settings.write_text(re.sub(r"^(export TCE_CORE_WIDTH\s*=\s*)\S+", r"\g<1>400.032", Path("flow/config.mk").read_text(), flags=re.M))
    expect("floorplan against another frozen outline",
           [sys.executable, "scripts/check_floorplan.py", "--def", str(args.layout), "--config", str(settings),
            "--lef", *args.lef, "--netlist", str(args.netlist)],
           [r"^FAIL  floorplan/outline\s+core 361.692 x 90.450 um, frozen 400.032 x 90.450 um"], report)

    # two macros on one spot
    if args.placed_check:
        macros = re.findall(r"^\s*- (\S+) fakeram_256x64 .*?\+ (?:PLACED|FIXED|FIRM) (\( \S+ \S+ \))", text, re.M)
        (moved, _), (_, target) = macros[0], macros[1]
        stacked = re.sub(rf"^(\s*- {re.escape(moved)} fakeram_256x64 .*?\+ (?:PLACED|FIXED|FIRM) )\( \S+ \S+ \)",
                         lambda match: match.group(1) + target, text, count=1, flags=re.M)
        overlapped = out / "placed" / "overlapped.def"
        overlapped.parent.mkdir(exist_ok=True)
        overlapped.write_text(stacked)
        expect("placed check on overlapping macros",
               [sys.executable, "scripts/check_placed.py", "--def", str(overlapped), "--logs", str(out / "placed" / "logs"), *args.placed_check],
               [r"^FAIL  placed/macros .*1 illegal: .* overlaps "], report)

    # routed check on a final report with a hold miss, and on a routing log without a count
    routed = out / "routed"
    routed.mkdir(exist_ok=True)
    (routed / "route.log").write_text("[INFO DRT-0199]   Number of violations = 0.\n")
    scenes = [("func", "slow", "20.4", "13.6"), ("func", "fast", "162.8", "-4.6"),
              ("shift", "slow", "7116.5", "13.6"), ("shift", "fast", "7395.5", "4.6")]
    (routed / "final.log").write_text("".join(
        f"final: {mode:5} {corner} setup wns {setup:>7} tns       0.0  hold wns {hold:>7} tns       0.0 ps\n"
        for mode, corner, setup, hold in scenes))
    (routed / "eco.log").write_text("eco: every scene meets setup and hold, the routed design stands\n")
    expect("routed check on a hold miss",
           [sys.executable, "scripts/check_routed.py", "--route-log", str(routed / "route.log"),
            "--eco-log", str(routed / "eco.log"), "--final-log", str(routed / "final.log")],
           [r"^FAIL  routed/hold/func/fast\s+worst -4.6 ps"], report)
    (routed / "empty.log").write_text("")
    expect("routed check on a log without a count",
           [sys.executable, "scripts/check_routed.py", "--route-log", str(routed / "empty.log"),
            "--eco-log", str(routed / "eco.log"), "--final-log", str(routed / "final.log")],
           [r"^FAIL  routed/drc\s+no violation count"], report)

    # routed check on an ECO route that ends with violations, and on an ECO log without a verdict
    (routed / "eco_violations.log").write_text("[INFO DRT-0199]   Number of violations = 0.\n"
                                               "[INFO DRT-0199]   Number of violations = 3.\n")
    expect("routed check on an ECO route with violations",
           [sys.executable, "scripts/check_routed.py", "--route-log", str(routed / "route.log"),
            "--eco-log", str(routed / "eco_violations.log"), "--final-log", str(routed / "final.log")],
           [r"^FAIL  routed/eco/drc\s+3 router violations after the ECO"], report)
    expect("routed check on an ECO log without a verdict",
           [sys.executable, "scripts/check_routed.py", "--route-log", str(routed / "route.log"),
            "--eco-log", str(routed / "empty.log"), "--final-log", str(routed / "final.log")],
           [r"^FAIL  routed/eco/drc\s+neither a violation count nor a verdict"], report)

    # worst paths from a run folder whose setup report stops inside a path and whose hold report is missing
    if args.placed_check:
        def option_values(option):
            words = args.placed_check[args.placed_check.index(option) + 1:]
            return words[:next((index for index, word in enumerate(words) if word.startswith("--")), len(words))]
        run_folder = out / "worst_paths" / "run"
        (run_folder / "timing" / "func" / "SS").mkdir(parents=True, exist_ok=True)
        (run_folder / "layout").mkdir(exist_ok=True)
        (run_folder / "parasitics").mkdir(exist_ok=True)
        for name in ("layout/final.odb", "parasitics/SS.spef", "parasitics/FF.spef"):
            (run_folder / name).write_text("")
        (run_folder / "report.json").write_text('{"figures": {"setup_slack_func_SS_ns": 0.0124, "hold_slack_func_FF_ns": 0.0036}}\n')
        path = ("Startpoint: s_mrd_id[6] (input port clocked by clk)\n"
                "Endpoint: u_cache.u_fill.g_buffer[0].g_half[0].u_gate.u_icg\n"
                "Path Group: clk\nPath Type: max\n\n"
                "Fanout       Cap      Slew     Delay      Time   Description\n"
                "-------------------------------------------------------------------------------------\n"
                "                              0.0000    0.0000   clock clk (rise edge)\n"
                "                              0.2800    0.5947 v input external delay\n"
                "     1    2.4005    0.0160    0.0042    0.5989 v s_mrd_id[6] (in)\n")
        complete = path + ("                                        0.7786   data arrival time\n"
                           "                                        0.7909   data required time\n"
                           "                                       -0.7786   data arrival time\n"
                           "                                        0.0124   slack (MET)\n\n\n")
        (run_folder / "timing" / "func" / "SS" / "setup.rpt").write_text(complete + path)
        expect("worst paths on a cut-off and a missing report",
               [sys.executable, "scripts/worst_paths.py", "--run", str(run_folder), "--sdc", "constraints/tce_func.sdc",
                "--slow-libs", *option_values("--slow-libs"), "--fast-libs", *option_values("--fast-libs"),
                "--logs", str(out / "worst_paths" / "logs")],
               [r"^FAIL  \S+/SS/setup.rpt ends inside a path", r"^FAIL  no file \S+/FF/hold.rpt"], report)

    # window count on a DRC folder without clips, and on a clip with no shape inside the die
    drc_folder = out / "drc_windows"
    (drc_folder / "empty").mkdir(parents=True, exist_ok=True)
    expect("window count on a folder without clips",
           [sys.executable, "scripts/drc_windows.py", str(drc_folder / "empty")],
           [r"^FAIL  \S+empty: no window clips"], report)
    blank = drc_folder / "blank"
    blank.mkdir(exist_ok=True)
    layout = subprocess.run([sys.executable, "-c", (
        "import klayout.db as db, sys\n"
        "layout = db.Layout(); layout.dbu = 0.00025; top = layout.create_cell('tce')\n"
        "top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 363.852, 92.61))\n"
        "layout.write(sys.argv[1])\n"), str(blank / "window0.gds")])
    expect("window count on a clip with no shape",
           [sys.executable, "scripts/drc_windows.py", str(blank)],
           [r"^FAIL  \S+blank: window0.gds holds no shape outside the die boundary"], report)

    # final figures with too many SLVT cells, a late clock and a core off the frozen outline
    # the late clock is reg_clk's, because the clk rows are pending in release 1.2 and a pending row
    # takes any figure of its item
    final = out / "final"
    final.mkdir(exist_ok=True)
    figures = [
        "figures: die 403.992 x 92.610 um",
        "figures: core 400.032 x 90.450 um at 1.080 1.080",
        "figures: vt L 50000 of 88000 cells",
        "figures: vt SL 38000 of 88000 cells",
        "figures: cell area 12075.1 um2, macro area 9783.5 um2, core area 36183.0 um2",
    ]
    for mode, clock, corner, latest in [("func", "clk", "slow", "412.0"), ("func", "clk", "fast", "205.2"),
                                        ("func", "reg_clk", "slow", "205.0"), ("func", "reg_clk", "fast", "84.8"),
                                        ("shift", "clk", "slow", "350.5"), ("shift", "clk", "fast", "205.2")]:
        figures.append(f"figures: clock {mode} {clock} {corner} insertion {float(latest) - 20:.1f} to {latest} ps "
                       f"skew 20.0 ps latest u_macro/clk")
    (final / "figures.txt").write_text("\n".join(figures) + "\n")
    expect("final check on off-target figures",
           [sys.executable, "scripts/check_final.py", "--figures", str(final / "figures.txt"), "--config", "flow/config.mk"],
           [r"^FAIL  final/outline\s+core 400.032 x 90.450", r"^FAIL  final/slvt\s+38000 of 88000 cells SLVT",
            r"^FAIL  final/insertion/func/reg_clk/slow\s+185.0 to 205.0 ps"], report)
    (final / "short.txt").write_text("\n".join(figures[:4]) + "\n")
    expect("final check on figures without the clock lines",
           [sys.executable, "scripts/check_final.py", "--figures", str(final / "short.txt"), "--config", "flow/config.mk"],
           [r"^FAIL  final/tree/shift/clk/fast\s+no line", r"^FAIL  final/utilization\s+no area line"], report)

    # don't-use check on a listed cell in place of a logic cell, a scan flop resized to a listed size,
    # a layout without components and a component cut short, with the placed layout as the scan netlist
    dont_use = out / "dont_use"
    dont_use.mkdir(exist_ok=True)
    patterns = args.dont_use.split()
    start = text.index("\nCOMPONENTS ") + 1
    end = text.index("\nEND COMPONENTS\n", start) + len("\nEND COMPONENTS\n")
    components = re.findall(r"^\s*- (\S+) (\S+) ", text[start:end], re.M)
    logic = next(name for name, master in components if re.match(r"(AND|OR|AO|OA|NAND|NOR|INV|BUF)\d*x\d", master)
                 and not any(fnmatchcase(master, pattern) for pattern in patterns))
    flop = next(name for name, master in components if master.startswith("SDFHx1_ASAP7_75t_"))

    def with_master(instance, master):
        return re.sub(rf"^(\s*- {re.escape(instance)} )\S+ ", lambda match: f"{match.group(1)}{master} ",
                      text, count=1, flags=re.M)

    def dont_use_check(final_def, scan_def=args.layout, listed=args.dont_use, fills=args.fill_cells):
        return [sys.executable, "scripts/check_dont_use.py", "--patterns", listed, "--fill-cells", fills,
                "--final-def", str(final_def), "--scan-def", str(scan_def)]

    (dont_use / "listed.def").write_text(with_master(logic, "INVxp33_ASAP7_75t_L"))
    expect("don't-use check on a listed cell in place of a logic cell", dont_use_check(dont_use / "listed.def"),
           [r"^FAIL  dont_use/\*xp\*_ASAP7\*\s+1 cell: INVxp33_ASAP7_75t_L 1$",
            r"^FAIL  dont_use/total\s+1 cell of the list chosen after the floorplan, 0 added and 1 resized"], report)
    flop_master = next(master for name, master in components if name == flop)
    (dont_use / "resized.def").write_text(with_master(flop, flop_master.replace("SDFHx1", "SDFHx4")))
    expect("don't-use check on a resized scan flop", dont_use_check(dont_use / "resized.def"),
           [rf"^FAIL  dont_use/SDF\*\s+1 cell: {flop_master.replace('SDFHx1', 'SDFHx4')} 1$",
            r"^FAIL  dont_use/total\s+1 cell of the list"], report)
    (dont_use / "empty.def").write_text(text[:start] + text[end:])
    expect("don't-use check on a layout without components", dont_use_check(dont_use / "empty.def"),
           [r"^FAIL  dont_use/final-def\s+no COMPONENTS section"], report)
    (dont_use / "cut.def").write_text(re.sub(rf"^(\s*- {re.escape(logic)}) .*$", r"\1", text, count=1, flags=re.M))
    expect("don't-use check on a component cut short", dont_use_check(dont_use / "cut.def"),
           [r"^FAIL  dont_use/final-def\s+\S+cut.def:\d+: unreadable component"], report)
    expect("don't-use check without a list, fill cells or scan netlist",
           dont_use_check(args.layout, dont_use / "missing.def", "", ""),
           [r"^FAIL  dont_use/scan-def\s+no file \S+missing.def", r"^FAIL  dont_use/patterns\s+the don't-use list is empty",
            r"^FAIL  dont_use/fill\s+no fill cells given"], report)

    # spare check on a spare output put on a logic net, a group taken out or left with its tie cell alone,
    # an input off its tie net, a barred master, a spare left movable, a logic cell far away, too many spares
    # and a cut component
    spares = out / "spares"
    spares.mkdir(exist_ok=True)
    final = args.final_def.read_text()

    # each damaged copy is as large as the layout, so it is kept only when the check misses it
    # a case on the built layout itself writes its report beside its list of spares in use
    def spare_case(name, final_def, patterns, used=None):
        expect(name, spare_check(final_def, used), patterns, report)
        if report[-1][1] and final_def != args.final_def:
            final_def.unlink()

    def spare_check(final_def, used=None):
        listing = used.with_suffix(".report") if final_def == args.final_def else final_def.with_suffix(".txt")
        return [sys.executable, "scripts/spare_cells.py", "--def", str(final_def), "--placed-def", str(args.layout),
                "--lef", *args.lef, "--patterns", args.dont_use, "--report", str(listing)] \
            + (["--used", str(used)] if used else [])

    group = re.search(r"^\s*- (spare_g\d+_\d+)_nand2_0 ", final, re.M).group(1)
    tie_net = re.search(rf"^\s*- ({group}_\S+) \( {group}_tielo L \)", final, re.M).group(1)
    logic_net = re.search(r"^\s*- (?!spare_)(\S+) \( (?!PIN )\S+ \S+ \) \( \S+ \S+ \)", final[final.index("\nNETS "):], re.M).group(1)
    (spares / "driven.def").write_text(re.sub(rf"^(\s*- {re.escape(logic_net)} )", rf"\g<1>( {group}_inv_0 Y ) ",
                                              final, count=1, flags=re.M))
    spare_case("spare check on a spare output on a logic net", spares / "driven.def",
               [rf"^FAIL  spares/outputs\s+1 spare outputs connected: {group}_inv_0/Y on {re.escape(logic_net)} with \d+ other pins"])

    removed = drop_statements(final, "COMPONENTS", lambda name: name.startswith(group + "_"))
    removed = drop_statements(removed, "NETS", lambda name: name == tie_net)
    (spares / "removed.def").write_text(removed)
    spare_case("spare check on a layout without one group", spares / "removed.def",
               [rf"^FAIL  spares/groups\s+\d+ groups, \d+ in the placed layout; missing: {group}$"])

    emptied = drop_statements(final, "COMPONENTS", lambda name: name.startswith(group + "_") and name != f"{group}_tielo")
    (spares / "emptied.def").write_text(re.sub(rf" \( {group}_(?!tielo )\S+ \S+ \)", "", emptied))
    spare_case("spare check on a group left with its tie cell alone", spares / "emptied.def",
               [rf"^FAIL  spares/empty\s+1 groups without a gate or flop: {group}$"])

    (spares / "untied.def").write_text(final.replace(f" ( {group}_nand2_0 A ) ", " ", 1))
    spare_case("spare check on an input off its tie net", spares / "untied.def",
               [rf"^FAIL  spares/inputs\s+1 spare inputs not on a tie cell: {group}_nand2_0/A open"])

    (spares / "barred.def").write_text(re.sub(rf"^(\s*- {group}_nand2_1 )NAND2x1_", r"\g<1>NAND2xp5_", final, count=1, flags=re.M))
    spare_case("spare check on a barred master", spares / "barred.def",
               [rf"^FAIL  spares/cells\s+1 of \d+ spare cells barred .*{group}_nand2_1 \(NAND2xp5_ASAP7_75t_L, listed as \*xp\*_ASAP7\*\)"])

    (spares / "movable.def").write_text(re.sub(rf"^(\s*- {group}_dff_0 \S+ \+ )FIXED ", r"\g<1>PLACED ", final, count=1, flags=re.M))
    spare_case("spare check on a movable spare", spares / "movable.def",
               [rf"^FAIL  spares/fixed\s+1 spare cells not fixed: {group}_dff_0$"])

    stray = re.search(r"^\s*- (?!spare_)(\S+) (?:NAND|NOR|INV|BUF)\w+ \+ PLACED \(", final, re.M).group(1)
    (spares / "far.def").write_text(re.sub(rf"^(\s*- {re.escape(stray)} \S+ \+ PLACED )\( \S+ \S+ \)", r"\g<1>( 900000 900000 )",
                                           final, count=1, flags=re.M))
    spare_case("spare check on a logic cell far from every group", spares / "far.def",
               [rf"^FAIL  spares/reach\s+.* 1 beyond 25 um: {re.escape(stray)} "])

    start = final.index("\nCOMPONENTS ") + 1
    count = int(final[start:].split(None, 2)[1])
    flop = re.search(rf"^\s*- {group}_dff_0 (\S+ \+ FIXED \( \S+ \S+ \) \S+ ;)", final, re.M).group(1)
    extra = "".join(f"    - {group}_dff_{index} {flop}\n" for index in range(1, 2001))
    header_end = final.index("\n", start) + 1
    (spares / "crowded.def").write_text(final[:start] + f"COMPONENTS {count + 2000} ;\n" + extra + final[header_end:])
    spare_case("spare check on spares over the area share", spares / "crowded.def",
               [r"^FAIL  spares/area\s+\S+ um2 of \S+ um2 standard-cell area \(\S+%\), at most 1%"])

    (spares / "cut.def").write_text(re.sub(rf"^(\s*- {group}_buf_0) .*$", r"\1", final, count=1, flags=re.M))
    spare_case("spare check on a component cut short", spares / "cut.def",
               [r"^FAIL  spares/read\s+\S+cut.def:\d+: unreadable statement: - \S+_buf_0 - "])

    # spares of a metal-only change: a listed name that is no spare, a spare in use but not listed,
    # a listed spare with one input left on its tie net and one with an input on no net
    nets = [match.group(1) for match in re.finditer(r"^\s*- (?!spare_)([\w.]+) \( (?!PIN )\S+ \S+ \) \( \S+ \S+ \)",
                                                    final[final.index("\nNETS "):], re.M)][:2]
    used = spares / "used.list"
    used.write_text(f"# spares in use\n{group}_nand2_0\n{group}_inv_0\n")
    stranger = spares / "stranger.list"
    stranger.write_text(f"{group}_nand2_0\n{stray}  # a logic cell\n")
    spare_case("spare check on a listed name that is no spare", args.final_def,
               [rf"^FAIL  spares/used\s+1 spares listed in \S+; not a spare gate or flop of both layouts: {re.escape(stray)}$"],
               used=stranger)

    only_nand = spares / "only_nand.list"
    only_nand.write_text(f"{group}_nand2_0\n")
    (spares / "unlisted.def").write_text(spare_change(final, group, nets))
    spare_case("spare check on a spare in use but not listed", spares / "unlisted.def",
               [rf"^FAIL  spares/inputs\s+1 spare inputs not on a tie cell: {group}_inv_0/A on {group}_eco_n0$",
                rf"^FAIL  spares/unlisted\s+1 pins of spares not in use .*: {group}_inv_0/A on {group}_eco_n0, placed on {tie_net}$",
                r"^PASS  spares/used/inputs "], used=only_nand)

    (spares / "half_tied.def").write_text(spare_change(final, group, nets, keep_tied=True))
    spare_case("spare check on a listed spare with an input left on its tie net", spares / "half_tied.def",
               [rf"^FAIL  spares/used/inputs\s+1 inputs of the spares in use on a tie net: {group}_nand2_0/B on {tie_net}, 0 floating"],
               used=used)

    (spares / "floating.def").write_text(rewired(spare_change(final, group, nets, keep_tied=True), [(f"{group}_nand2_0", "B")], {}, {}))
    spare_case("spare check on a listed spare with an input on no net", spares / "floating.def",
               [rf"^FAIL  spares/used/inputs\s+0 inputs .* on a tie net, 1 floating: {group}_nand2_0/B open"], used=used)

    site = re.search(rf"^\s*- {group}_nand2_0 \S+ \+ FIXED \( (\S+) (\S+) \)", final, re.M)
    shifted = re.sub(rf"^(\s*- {group}_nand2_0 \S+ \+ FIXED )\( \S+ ", lambda match: f"{match.group(1)}( {int(site.group(1)) + 54} ",
                     spare_change(final, group, nets), count=1, flags=re.M)
    (spares / "shifted.def").write_text(shifted)
    spare_case("spare check on a spare in use moved by a site", spares / "shifted.def",
               [rf"^FAIL  spares/places\s+1 spare cells moved or of another master since placement: {group}_nand2_0$"], used=used)

    missed = [name for name, caught, _, _ in report if not caught]
    print(f"{len(report) - len(missed)} passed, {len(missed)} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
