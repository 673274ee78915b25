#!/usr/bin/env python3
"""Compare the timing of a changed layout with that of the null change."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\{([^{}]*)\}|(\S+)")
CHECKS = {"max": "setup", "min": "hold"}


class CompareError(Exception):
    pass


def words_of(line, where):
    """The words of a Tcl list line without nesting or escapes."""
    words = []
    for match in TOKEN.finditer(line):
        braced, bare = match.groups()
        if bare is not None and any(char in bare for char in '{}\\"'):
            raise CompareError(f"{where}: unparsed line: {line[:100]}")
        words.append(braced if bare is None else bare)
    return words


def number(text, where, missing=()):
    if text in missing:
        return None
    try:
        return float(text)
    except ValueError:
        raise CompareError(f"{where}: not a number: {text}") from None


def read_session(path, mode, corner):
    """Records of one timing session: sinks, clock nets and paths."""
    if not path.is_file():
        raise CompareError(f"no timing file {path}")
    lines = path.read_text().split("\n")
    while lines and not lines[-1]:
        lines.pop()
    if not lines or lines[0].split()[:3] != ["session", mode, corner]:
        raise CompareError(f"{path}: not the session of {mode} {corner}")
    if lines[-1] != "done":
        raise CompareError(f"{path}: cut short")
    session = {"sinks": {}, "clock_nets": set(), "worst": [], "paths": {}, "new": [], "path_nets": set(), "references": {}}
    for index, line in enumerate(lines[1:-1], 2):
        where = f"{path}:{index}"
        words = words_of(line, where)
        kind = words[0] if words else ""
        if kind == "sink" and len(words) == 7:
            times = [number(text, where, ("INF", "-INF")) for text in words[3:]]
            session["sinks"][words[1]] = (words[2], times)
        elif kind == "clocknet" and len(words) == 2:
            session["clock_nets"].add(words[1])
        elif kind == "pathnet" and len(words) == 2:
            session["path_nets"].add(words[1])
        elif kind == "reference" and len(words) == 3:
            session["references"][words[1]] = words[2]
        elif kind in ("worst", "path", "new") and len(words) == 6 and words[1] in CHECKS:
            slack = number(words[5], where, ("none",) if kind == "path" else ())
            record = (words[1], words[2], words[3], words[4], slack)
            if kind == "path":
                session["paths"][record[:4]] = slack
            else:
                session[kind].append(record)
        else:
            raise CompareError(f"{where}: unparsed line: {line[:100]}")
    if not session["sinks"]:
        raise CompareError(f"{path}: no clock sinks")
    return session


def read_sessions(folder, modes, corners):
    return {(mode, corner): read_session(folder / f"{mode}_{corner}.txt", mode, corner)
            for mode in modes for corner in corners}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def reference(args):
    sessions = read_sessions(args.timing, args.modes, args.corners)
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            worst = sessions[mode, corner]["worst"]
            if not any(record[0] == "max" for record in worst) or not any(record[0] == "min" for record in worst):
                raise CompareError(f"{mode} {corner}: no worst setup or hold path")
            for check, group, start, end, slack in sorted(worst, key=lambda record: (record[0], record[1])):
                rows.append(f"{mode} {corner} {check} {slack:.3f} {start} {end} {group}")
    header = [
        "# worst setup (max) and hold (min) path of each path group of release 1.2, by start and end point",
        "# written by scripts/eco_compare.py reference from the timing sessions of make eco-compare-reference",
        f"# database {args.database.name} sha256 {digest(args.database)}",
        "# one session per mode and corner, parasitics of the views' extraction, slack in ps",
        "# mode corner check slack start end group",
    ]
    args.output.write_text("\n".join(header + rows) + "\n")
    print(f"eco-compare: {len(rows)} paths of release 1.2 written to {args.output}")
    if args.nets_output:
        nets = sorted(set().union(*(session["path_nets"] for session in sessions.values())))
        if not nets:
            raise CompareError("no nets recorded on the worst paths")
        args.nets_output.write_text(
            "# nets of release 1.2's worst paths, kept a track away from the change's wiring by its router\n"
            "# written by scripts/eco_compare.py reference from the timing sessions of make eco-compare-reference\n"
            + "".join(f"{net}\n" for net in nets))
        print(f"eco-compare: {len(nets)} nets of those paths written to {args.nets_output}")


def read_reference(path, base_digest):
    if not path.is_file():
        raise CompareError(f"no list of release 1.2 paths {path}")
    expected = base_digest.read_text().split()[0]
    found = None
    rows = []
    for index, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# database "):
            found = line.split()[-1]
        if line.startswith("#") or not line.strip():
            continue
        words = line.split(maxsplit=6)
        if len(words) != 7 or words[2] not in CHECKS:
            raise CompareError(f"{path}:{index}: unparsed line: {line[:100]}")
        mode, corner, check, slack, start, end, group = words
        rows.append((mode, corner, check, group, start, end, number(slack, f"{path}:{index}")))
    if found != expected:
        raise CompareError(f"{path} was written from the database {found}, release 1.2 has {expected}")
    if not rows:
        raise CompareError(f"{path}: no paths")
    return rows


def read_list(path):
    if not path.is_file():
        raise CompareError(f"no file {path}")
    return {line.strip() for line in path.read_text().splitlines() if line.strip()}


def clocked(times):
    return any(time is not None for time in times)


def arrivals(null, changed, nets, limit):
    """Sinks outside and inside the touched leaves, with their largest move, for one mode and corner."""
    new_sinks = [pin for pin, (_, times) in changed["sinks"].items()
                 if clocked(times) and not clocked(null["sinks"].get(pin, ("", [None] * 4))[1])]
    touched = {changed["sinks"][pin][0] for pin in new_sinks}
    faults = [f"new sink {pin} on {changed['sinks'][pin][0]}, which is not a changed net"
              for pin in new_sinks if changed["sinks"][pin][0] not in nets]
    lost = [pin for pin, (_, times) in null["sinks"].items()
            if clocked(times) and not clocked(changed["sinks"].get(pin, ("", [None] * 4))[1])]
    moves = {"inside": [], "outside": []}
    for pin, (net, times) in null["sinks"].items():
        if not clocked(times) or pin in lost:
            continue
        changed_net, changed_times = changed["sinks"][pin]
        if any((old is None) != (new is None) for old, new in zip(times, changed_times)):
            faults.append(f"{pin} has a clock edge in one layout only")
            continue
        move = max(abs(new - old) for old, new in zip(times, changed_times) if old is not None)
        side = "inside" if changed_net in touched and net == changed_net else "outside"
        moves[side].append((move, pin, changed_net))
    faults += [f"{pin} lost its clock" for pin in lost]
    over = sorted((item for item in moves["outside"] if item[0] > limit), reverse=True)
    return {"new": new_sinks, "touched": touched, "moves": moves, "over": over, "faults": faults}


def parse_spef(path, wanted):
    """Total capacitance (fF) of the wanted nets, and their couplings to other nets (fF) by partner."""
    if not path.is_file():
        raise CompareError(f"no parasitics {path}")
    names = {}
    totals = {}
    couplings = defaultdict(lambda: defaultdict(float))
    scale = None
    net = None
    section = None
    pending = []
    pins = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key.lstrip("*"), key)
                section = None
                if net in wanted:
                    totals[net] = float(total) * scale
                continue
            if net is None:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(maxsplit=1)
                    names[key[1:]] = name.strip().replace("\\", "")
                continue
            if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                section = line.split()[0]
                continue
            if line.startswith("*END"):
                net = None
                continue
            words = line.split()
            if section == "*CONN" and words[:1] in (["*I"], ["*P"]):
                pins[words[1]] = net
            elif section == "*CAP" and len(words) == 4 and net in wanted:
                pending.append((net, words[2], float(words[3]) * scale))
    if scale is None:
        raise CompareError(f"{path}: no capacitance unit")
    for net, node, value in pending:
        key = node.lstrip("*").split(":")[0]
        partner = pins.get(node, names.get(key, key)) if ":" in node else names.get(key, key)
        couplings[net][partner] += value
    return totals, couplings


def couplings_report(null_spef, changed_spef, clock_nets, nets, touched, threshold):
    wanted = clock_nets | nets
    null_totals, null_couplings = parse_spef(null_spef, wanted)
    changed_totals, changed_couplings = parse_spef(changed_spef, wanted)
    missing = sorted(net for net in clock_nets if net not in null_totals or net not in changed_totals)
    moved = []
    for net in sorted(clock_nets - set(missing)):
        delta = changed_totals[net] - null_totals[net]
        if abs(delta) > threshold:
            partners = []
            for partner in sorted(set(changed_couplings[net]) | set(null_couplings[net])):
                step = changed_couplings[net].get(partner, 0.0) - null_couplings[net].get(partner, 0.0)
                if partner in nets and abs(step) > threshold / 10:
                    partners.append((step, partner))
            moved.append((delta, net, sorted(partners, reverse=True)))
    lines = ["", "Clock net capacitance, changed against null (fF)", ""]
    outside = [item for item in moved if item[1] not in touched]
    lines.append(f"clock nets {len(clock_nets)}, with no parasitics in one layout {len(missing)}, "
                 f"moved by more than {threshold} fF {len(moved)} ({len(outside)} outside the touched leaves)")
    for delta, net, partners in sorted(moved, key=lambda item: -abs(item[0])):
        side = "touched" if net in touched else "outside"
        lines.append(f"  {net:<48} {side:<8} null {null_totals[net]:9.3f} changed {changed_totals[net]:9.3f} "
                     f"step {delta:+8.3f}, coupling to changed nets {sum(step for step, _ in partners):+8.3f}")
        for step, partner in partners[:6]:
            lines.append(f"      {step:+8.4f} {partner}")
    return lines, missing


def compare(args):
    failures = []
    rows = read_reference(args.paths, args.base_digest)
    nets = read_list(args.nets)
    spares = read_list(args.spares)
    null = read_sessions(args.null, args.modes, args.corners)
    changed = read_sessions(args.changed, args.modes, args.corners)
    report = ["Timing of the changed layout against the null change", "",
              f"null     {args.null}", f"changed  {args.changed}", f"release 1.2 paths  {args.paths}",
              f"changed nets {len(nets)}, cells of the change {len(spares)}", ""]

    # clock arrivals
    report += ["Clock arrivals (ps): largest move of early or late, rise or fall, at each sink", ""]
    report.append(f"{'mode':<6}{'corner':<9}{'sinks':>7}{'new':>5}{'inside':>8}{'max':>9}"
                  f"{'outside':>9}{'max':>9}{'>0.1':>7}{'>0.5':>7}")
    touched_all = set()
    over_nets = defaultdict(lambda: [0, 0.0])
    for mode in args.modes:
        for corner in args.corners:
            result = arrivals(null[mode, corner], changed[mode, corner], nets, args.arrival_limit)
            touched_all |= result["touched"]
            inside = result["moves"]["inside"]
            outside = result["moves"]["outside"]
            largest_in = max((move for move, _, _ in inside), default=0.0)
            largest_out = max((move for move, _, _ in outside), default=0.0)
            report.append(f"{mode:<6}{corner:<9}{len(inside) + len(outside):>7}{len(result['new']):>5}"
                          f"{len(inside):>8}{largest_in:>9.3f}{len(outside):>9}{largest_out:>9.3f}"
                          f"{sum(move > 0.1 for move, _, _ in outside):>7}"
                          f"{sum(move > 0.5 for move, _, _ in outside):>7}")
            for fault in result["faults"]:
                failures.append(f"{mode} {corner}: {fault}")
            if result["over"]:
                failures.append(f"{mode} {corner}: {len(result['over'])} sinks outside the touched leaves moved by "
                                f"more than {args.arrival_limit} ps, at most {result['over'][0][0]:.3f} ps at "
                                f"{result['over'][0][1]}")
            for move, _, net in result["over"]:
                over_nets[net][0] += 1
                over_nets[net][1] = max(over_nets[net][1], move)
    report.append("")
    report.append(f"touched leaves: {' '.join(sorted(touched_all)) or 'none'}")
    if over_nets:
        report.append(f"clock nets with sinks outside the touched leaves over {args.arrival_limit} ps "
                      f"(sinks over the limit in all sessions, largest move):")
        for net, (count, move) in sorted(over_nets.items(), key=lambda item: -item[1][1])[:40]:
            report.append(f"  leaf {net:<48} {count:>6} {move:8.3f}")
        if len(over_nets) > 40:
            report.append(f"  and {len(over_nets) - 40} more")

    # the registers that the port budgets count from
    report += ["", "Reference registers of the port budgets (the register nearest the mean clock arrival)", ""]
    moved_reference = {}
    for mode in args.modes:
        for corner in args.corners:
            before = null[mode, corner]["references"]
            after = changed[mode, corner]["references"]
            for clock in sorted(set(before) | set(after)):
                same = before.get(clock) == after.get(clock)
                report.append(f"{mode:<6}{corner:<9}{clock:<8} null {before.get(clock)}  changed {after.get(clock)}"
                              + ("" if same else "  DIFFERS"))
                if not same:
                    moved_reference[mode, corner] = True

    # release 1.2 worst paths
    report += ["", "Worst paths of release 1.2 by start and end point, slack (ps)", ""]
    report.append(f"{'mode':<6}{'corner':<9}{'check':<7}{'group':<14}{'1.2':>10}{'null':>10}{'changed':>10}"
                  f"{'step':>8}{'null-1.2':>10}  start -> end")
    for mode, corner, check, group, start, end, base in rows:
        if (mode, corner) not in null:
            failures.append(f"{mode} {corner}: a release 1.2 path of a session that was not run")
            continue
        key = (check, group, start, end)
        before = null[mode, corner]["paths"].get(key)
        after = changed[mode, corner]["paths"].get(key)
        if before is None or after is None:
            failures.append(f"{mode} {corner} {CHECKS[check]} {group}: {start} -> {end} not timed "
                            f"(null {before}, changed {after})")
            continue
        step = after - before
        # a port's budget counts from the register nearest the mean clock arrival, and the change's new sinks
        # can move that choice; the step is then judged with the null's register held, from the changed
        # layout's arrivals at both registers
        raw = ""
        references = (null[mode, corner]["references"].get(group), changed[mode, corner]["references"].get(group))
        if ("/" not in start or "/" not in end) and None not in references and references[0] != references[1]:
            times = changed[mode, corner]["sinks"]
            if references[0] not in times or references[1] not in times:
                failures.append(f"{mode} {corner}: no arrival at the reference registers {references}")
                continue
            held, moved = times[references[0]][1], times[references[1]][1]
            late, early = moved[1] - held[1], moved[0] - held[0]
            if "/" not in start:
                shift = late if check == "max" else -early
            else:
                shift = -early if check == "max" else late
            raw = f"  (raw {step:+.3f}, reference register moved)"
            step += shift
        mark = "" if abs(step) <= args.path_limit else "  MISS"
        report.append(f"{mode:<6}{corner:<9}{CHECKS[check]:<7}{group:<14}{base:>10.3f}{before:>10.3f}{after:>10.3f}"
                      f"{step:>+8.3f}{before - base:>+10.3f}  {start} -> {end}{mark}{raw}")
        if mark:
            failures.append(f"{mode} {corner} {CHECKS[check]} {group}: {start} -> {end} moved by {step:+.3f} ps{raw}")

    # new paths
    report += ["", "Paths through the cells of the change, worst per endpoint, against zero slack (ps)", ""]
    for mode in args.modes:
        for corner in args.corners:
            worst = {}
            for check, _, start, end, slack in changed[mode, corner]["new"]:
                key = (check, start, end)
                worst[key] = min(slack, worst.get(key, slack))
            if spares and not worst:
                failures.append(f"{mode} {corner}: no path through the cells of the change was timed")
            for check in CHECKS:
                paths = sorted((slack, start, end) for (kind, start, end), slack in worst.items() if kind == check)
                failing = [slack for slack, _, _ in paths if slack < 0]
                report.append(f"{mode} {corner} {CHECKS[check]}: {len(paths)} paths, {len(failing)} below zero, "
                              f"worst {paths[0][0]:+.3f}" if paths else f"{mode} {corner} {CHECKS[check]}: no paths")
                for slack, start, end in paths:
                    report.append(f"  {slack:>+10.3f}  {start} -> {end}")

    # capacitance of the clock nets
    clock_nets = set()
    for session in list(null.values()) + list(changed.values()):
        clock_nets |= session["clock_nets"]
    lines, missing = couplings_report(args.null / "tce.spef", args.changed / "tce.spef", clock_nets, nets,
                                      touched_all, args.capacitance_step)
    report += lines
    if missing:
        failures.append(f"{len(missing)} clock nets without parasitics, first {missing[0]}")

    report += ["", "Result", ""]
    report += [f"FAIL  {failure}" for failure in failures] or [
        f"PASS  arrivals outside the touched leaves within {args.arrival_limit} ps, "
        f"release 1.2 paths within {args.path_limit} ps of the null change"]
    args.report.write_text("\n".join(report) + "\n")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("reference", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--modes", nargs="+", required=True)
        command.add_argument("--corners", nargs="+", required=True)
    commands.choices["reference"].add_argument("--timing", type=Path, required=True, help="sessions of release 1.2")
    commands.choices["reference"].add_argument("--database", type=Path, required=True)
    commands.choices["reference"].add_argument("--output", type=Path, required=True)
    commands.choices["reference"].add_argument("--nets-output", type=Path,
                                               help="the nets of those paths, which the change's router keeps a track away from")
    compare_args = commands.choices["compare"]
    compare_args.add_argument("--null", type=Path, required=True, help="sessions and parasitics of the null change")
    compare_args.add_argument("--changed", type=Path, required=True, help="sessions and parasitics of the change")
    compare_args.add_argument("--paths", type=Path, required=True, help="release 1.2 worst paths")
    compare_args.add_argument("--base-digest", type=Path, required=True)
    compare_args.add_argument("--nets", type=Path, required=True, help="changed nets")
    compare_args.add_argument("--spares", type=Path, required=True, help="cells of the change")
    compare_args.add_argument("--arrival-limit", type=float, default=0.1)
    compare_args.add_argument("--path-limit", type=float, default=1.0)
    compare_args.add_argument("--capacitance-step", type=float, default=0.01)
    compare_args.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()
    try:
        if args.command == "reference":
            reference(args)
            return 0
        failures = compare(args)
    except (CompareError, OSError, KeyError, ValueError) as error:
        print(f"eco-compare: FAIL: {error}")
        return 1
    for failure in failures[:20]:
        print(f"eco-compare: FAIL  {failure}")
    if len(failures) > 20:
        print(f"eco-compare: and {len(failures) - 20} more failures, see {args.report}")
    if not failures:
        print(f"eco-compare: PASS, see {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
