#!/usr/bin/env python3
"""Splice the wiring of the changed nets from a scratch route into the patched DEF of a metal-only change."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
STATEMENT = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class SpliceError(Exception):
    pass


class Def:
    """A DEF file as lines, with the spans of its top-level sections."""

    def __init__(self, path):
        self.path = path
        if not path.is_file():
            raise SpliceError(f"no file {path}")
        self.lines = path.read_text().split("\n")
        self.sections = {}
        open_section = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words or line[0].isspace():
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == open_section:
                self.sections[open_section] = (start, index)
                open_section = None
            elif open_section is None and words[0] in {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS",
                                                      "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
                                                      "FILLS", "STYLES", "SCANCHAINS", "PROPERTYDEFINITIONS"}:
                open_section, start = words[0], index
        if open_section is not None:
            raise SpliceError(f"{path}: section {open_section} has no END")
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections:
                raise SpliceError(f"{path}: no {name} section")

    def section(self, name):
        if name not in self.sections:
            return []
        first, last = self.sections[name]
        return self.lines[first:last + 1]

    def statements(self, name):
        """Statements of a section in order, as (name, first line, last line)."""
        if name not in self.sections:
            return []
        first, last = self.sections[name]
        result = []
        current = None
        for index in range(first + 1, last):
            line = self.lines[index]
            if current is None:
                if not line.strip():
                    continue
                match = STATEMENT.match(line)
                if not match:
                    raise SpliceError(f"{self.path}:{index + 1}: unparsed line in {name}: {line.strip()[:80]}")
                current = [match.group(1), index]
            if line.split()[-1:] == [";"]:
                result.append((current[0], current[1], index))
                current = None
        if current is not None:
            raise SpliceError(f"{self.path}: statement {current[0]} in {name} has no end")
        return result

    def text(self, first, last):
        return "\n".join(self.lines[first:last + 1])


def split_wiring(text):
    """Split a net statement into its connections and properties, and its wiring (None if unrouted)."""
    tokens = list(re.finditer(r"\S+", text))
    for position, token in enumerate(tokens[:-1]):
        if token.group() == "+" and tokens[position + 1].group() in WIRING:
            start = token.start()
            for later, other in enumerate(tokens[position + 2:], position + 2):
                if other.group() == "+" and later + 1 < len(tokens) and tokens[later + 1].group() not in WIRING:
                    raise SpliceError(f"property {tokens[later + 1].group()} after the wiring")
            return text[:start], text[start:]
    return text, None


def connections(head):
    body = head.split("+", 1)[0]
    return sorted(CONNECTION.findall(body))


def read_tech(path):
    """Routing and cut layers in order, default widths (um), and the rectangles of each fixed via (um)."""
    if not path.is_file():
        raise SpliceError(f"no file {path}")
    order = []
    kinds = {}
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer is not None and words[1] in {"ROUTING", "CUT"}:
            if layer not in kinds:
                order.append(layer)
            kinds[layer] = words[1]
        elif words[0] == "WIDTH" and layer is not None and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            layer = None
        elif words[0] == "LAYER" and via is not None:
            via_layer = words[1]
        elif words[0] == "RECT" and via is not None and via_layer is not None:
            vias[via].append((via_layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) == 2 and words[1] in (via, layer):
            via = None
            via_layer = None
            layer = None
    if not order:
        raise SpliceError(f"{path}: no routing or cut layers")
    return order, kinds, widths, vias


def def_vias(section, dbu):
    """Definitions, layers and metal rectangles (DEF units) of the vias of a VIAS section."""
    text = "\n".join(section[1:-1])
    result = {}
    for body in text.split(";"):
        words = body.replace("(", " ").replace(")", " ").split()
        if len(words) < 2 or words[0] != "-":
            if words:
                raise SpliceError(f"unparsed via definition: {body.strip()[:80]}")
            continue
        layers = []
        shapes = []
        values = {}
        for position, word in enumerate(words):
            if word == "LAYERS":
                layers += words[position + 1:position + 4]
            elif word == "RECT":
                layers.append(words[position + 1])
                shapes.append((words[position + 1], tuple(int(value) for value in words[position + 2:position + 6])))
            elif word == "POLYGON":
                layers.append(words[position + 1])
            elif word in {"CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}:
                count = 4 if word in {"ENCLOSURE", "OFFSET"} else 2
                values[word] = [int(value) for value in words[position + 1:position + 1 + count]]
        if "CUTSIZE" in values and len(layers) == 3:
            rows, columns = values.get("ROWCOL", [1, 1])
            width = columns * values["CUTSIZE"][0] + (columns - 1) * values["CUTSPACING"][0]
            height = rows * values["CUTSIZE"][1] + (rows - 1) * values["CUTSPACING"][1]
            origin = values.get("ORIGIN", [0, 0])
            offset = values.get("OFFSET", [0, 0, 0, 0])
            enclosure = values["ENCLOSURE"]
            for metal, (ex, ey), (ox, oy) in ((layers[0], enclosure[0:2], offset[0:2]),
                                                 (layers[2], enclosure[2:4], offset[2:4])):
                x = origin[0] + ox
                y = origin[1] + oy
                shapes.append((metal, (x - width // 2 - ex, y - height // 2 - ey,
                                       x + width // 2 + ex, y + height // 2 + ey)))
        result[words[1]] = (" ".join(words), body.strip() + " ;", sorted(set(layers)), shapes)
    return result


def read_rules(section):
    """Width and spacing (DEF units) of each layer of each non-default rule."""
    rules = {}
    rule = None
    for line in section[1:-1]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = rules.setdefault(words[1], {})
        elif words[:2] == ["+", "LAYER"] and rule is not None:
            entry = dict(zip(words[3::2], words[4::2]))
            rule[words[2]] = (int(entry.get("WIDTH", 0)), int(entry.get("SPACING", 0)))
    return rules


def walk(wiring, via_layers, kinds):
    """Elements of regular wiring: wires (layer, start, end, extensions), patches and vias."""
    for path in re.split(r"\bNEW\b", re.sub(r"^\s*\+\s+\w+", "", wiring.rstrip(" ;\n"))):
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        if kinds.get(layer) != "ROUTING":
            raise SpliceError(f"unknown routing layer {layer} in: {path.strip()[:80]}")
        points = []
        position = 1
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                if len(values) not in (2, 3) or not points and "*" in values[:2]:
                    raise SpliceError(f"unparsed point in: {path.strip()[:80]}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y, int(values[2]) if len(values) == 3 else None))
                position = close + 1
            elif word == "RECT":
                close = words.index(")", position)
                offsets = [int(value) for value in words[position + 2:close]]
                if len(offsets) != 4 or not points:
                    raise SpliceError(f"unparsed patch in: {path.strip()[:80]}")
                x, y = points[-1][:2]
                yield "patch", layer, (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
                position = close + 1
            elif word == "VIRTUAL":
                close = words.index(")", position)
                values = words[position + 2:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append(None)
                points.append((x, y, None))
                position = close + 1
            elif word in {"MASK", "STYLE", "TAPERRULE"}:
                position += 2
            elif word == "TAPER":
                position += 1
            elif word in via_layers:
                if not points or points[-1] is None:
                    raise SpliceError(f"via {word} without a point in: {path.strip()[:80]}")
                yield "via", word, points[-1][:2]
                position += 1
            else:
                raise SpliceError(f"unparsed word {word} in: {path.strip()[:80]}")
        for start, end in zip(points, points[1:]):
            if start is not None and end is not None and start[:2] != end[:2]:
                yield "wire", layer, (start, end)


def measure(wiring, via_layers, kinds):
    """Wire length (DEF units) and patches by metal, vias by cut, and every layer touched."""
    lengths = Counter()
    patches = Counter()
    cuts = Counter()
    metals = set()
    for kind, name, value in walk(wiring, via_layers, kinds):
        if kind == "wire":
            (x0, y0, _), (x1, y1, _) = value
            lengths[name] += abs(x1 - x0) + abs(y1 - y0)
            metals.add(name)
        elif kind == "patch":
            patches[name] += 1
            metals.add(name)
        else:
            for via_layer in via_layers[name]:
                if kinds.get(via_layer) == "CUT":
                    cuts[via_layer] += 1
                metals.add(via_layer)
    return lengths, patches, cuts, metals


def rectangles(wiring, via_layers, via_shapes, kinds, widths):
    """Metal rectangles of regular wiring, by layer, in DEF units."""
    result = []
    for kind, name, value in walk(wiring, via_layers, kinds):
        if kind == "wire":
            (x0, y0, ext0), (x1, y1, ext1) = value
            half = widths[name] // 2
            ext0 = half if ext0 is None else ext0
            ext1 = half if ext1 is None else ext1
            if y0 == y1:
                low, high = (x0, ext0), (x1, ext1)
                if x0 > x1:
                    low, high = high, low
                result.append((name, (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)))
            elif x0 == x1:
                low, high = (y0, ext0), (y1, ext1)
                if y0 > y1:
                    low, high = high, low
                result.append((name, (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])))
            else:
                raise SpliceError(f"diagonal wire on {name}")
        elif kind == "patch":
            result.append((name, value))
        else:
            if name not in via_shapes:
                raise SpliceError(f"via {name} has no shapes to measure")
            x, y = value
            for layer, (x0, y0, x1, y1) in via_shapes[name]:
                if kinds.get(layer) == "ROUTING":
                    result.append((layer, (x + x0, y + y0, x + x1, y + y1)))
    return result


def distance(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def allowed_layers(order, kinds, low, high):
    """The metals from low to high, and the cuts from the one below low to the one below high."""
    metals = [layer for layer in order if kinds[layer] == "ROUTING"]
    if low not in metals or high not in metals or metals.index(low) > metals.index(high):
        raise SpliceError(f"bad layer set {low}-{high}")
    chosen = metals[metals.index(low):metals.index(high) + 1]
    below = metals[metals.index(low) - 1] if metals.index(low) > 0 else low
    span = order[order.index(below):order.index(high) + 1]
    cuts = [layer for layer in span if kinds[layer] == "CUT"]
    return set(chosen), set(cuts), below


def read_list(path, empty=False):
    if not path.is_file():
        raise SpliceError(f"no file {path}")
    names = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if names and empty:
        raise SpliceError(f"{path}: nets listed for a null change")
    if not names and not empty:
        raise SpliceError(f"{path}: no nets")
    if len(set(names)) != len(names):
        raise SpliceError(f"{path}: a net is listed twice")
    return names


def splice(args):
    names = read_list(args.nets, args.null)
    listed = set(names)
    order, kinds, widths, tech_vias = read_tech(args.tech_lef)
    low, high = args.layers.split("-")
    metals_allowed, cuts_allowed, pin_metal = allowed_layers(order, kinds, low, high)
    print(f"eco_splice: layers {low}-{high}, cuts {' '.join(sorted(cuts_allowed))}, {len(names)} listed nets")

    patched = Def(args.patched)
    routed = Def(args.routed)

    # the scratch session may add, move or resize nothing
    for name in ("COMPONENTS", "PINS"):
        if patched.section(name) != routed.section(name):
            raise SpliceError(f"section {name} differs between the patched and the routed DEF")

    patched_nets = patched.statements("NETS")
    patched_index = {name: (first, last) for name, first, last in patched_nets}
    missing = [name for name in names if name not in patched_index]
    if missing:
        raise SpliceError(f"listed nets missing from the patched DEF: {' '.join(missing[:10])}")
    routed_index = {name: (first, last) for name, first, last in routed.statements("NETS")}

    dbu = int(next(line.split()[3] for line in patched.lines if line.startswith("UNITS DISTANCE MICRONS")))
    widths = {layer: round(width * dbu) for layer, width in widths.items()}
    patched_vias = def_vias(patched.section("VIAS"), dbu)
    routed_vias = def_vias(routed.section("VIAS"), dbu)
    via_layers = {name: sorted({layer for layer, _ in shapes}) for name, shapes in tech_vias.items()}
    via_shapes = {name: [(layer, tuple(round(value * dbu) for value in rect)) for layer, rect in shapes]
                  for name, shapes in tech_vias.items()}
    for vias in (patched_vias, routed_vias):
        via_layers.update({name: entry[2] for name, entry in vias.items()})
        via_shapes.update({name: entry[3] for name, entry in vias.items()})

    # wiring of each listed net
    new_text = {}
    added_vias = {}
    totals = [Counter(), Counter(), Counter()]
    faults = []
    for name in names:
        head, wiring = split_wiring(patched.text(*patched_index[name]))
        if wiring is not None:
            faults.append(f"{name}: still wired in the patched DEF")
            continue
        pins = connections(head)
        if name not in routed_index:
            faults.append(f"{name}: not in the routed DEF")
            continue
        routed_head, routed_wiring = split_wiring(routed.text(*routed_index[name]))
        if connections(routed_head) != pins:
            faults.append(f"{name}: connections differ between the patched and the routed DEF")
            continue
        if routed_wiring is None:
            if len(pins) > 1:
                faults.append(f"{name}: unrouted in the routed DEF")
            else:
                new_text[name] = head.rstrip()
            continue
        lengths, patches, cuts, metals = measure(routed_wiring, via_layers, kinds)
        outside = sorted(layer for layer in metals
                         if layer not in metals_allowed | cuts_allowed and layer != pin_metal)
        wire_below = [layer for layer in (set(lengths) | set(patches)) if layer not in metals_allowed]
        if outside or wire_below:
            faults.append(f"{name}: wiring on {' '.join(sorted(set(outside) | set(wire_below)))}, "
                          f"outside {low}-{high}")
            continue
        for word in set(routed_wiring.split()):
            if word in routed_vias and word not in tech_vias:
                if word in patched_vias:
                    if patched_vias[word][0] != routed_vias[word][0]:
                        faults.append(f"{name}: via {word} is defined differently in the two DEFs")
                else:
                    added_vias[word] = routed_vias[word][1]
        for total, counts in zip(totals, (lengths, patches, cuts)):
            total.update(counts)
        text = head.rstrip()
        if text.endswith(";"):
            text = text[:-1].rstrip()
        new_text[name] = text + "\n      " + routed_wiring.lstrip()
    if faults:
        for fault in faults:
            print(f"eco_splice: {fault}")
        raise SpliceError(f"{len(faults)} of {len(names)} listed nets cannot be spliced")

    # spacing to nets with a non-default rule
    # those nets are held as special wiring in the scratch session, where the router knows only the
    # default spacing, so the new wiring is measured against their rule here
    # below the lowest clock layer the release itself keeps only the default spacing to the clock
    # leaves at their pins, so there the near shapes are counted and not refused
    rules = read_rules(patched.section("NONDEFAULTRULES"))
    new_shapes = []
    for name in names:
        head, wiring = split_wiring(new_text[name])
        if wiring is not None:
            net_widths = rule_widths(head, rules, widths, name)
            new_shapes += [(name, layer, rect) for layer, rect in
                           rectangles(wiring, via_layers, via_shapes, kinds, net_widths)]
    ruled, closest, near = spacing_faults(patched, patched_nets, listed, rules, new_shapes,
                                          via_layers, via_shapes, kinds, widths)
    metals = [layer for layer in order if kinds[layer] == "ROUTING"]
    if args.rules_from not in metals:
        raise SpliceError(f"unknown layer {args.rules_from}")
    enforced = set(metals[metals.index(args.rules_from):])
    refused = [text for layer, text in near if layer in enforced]
    tolerated = Counter(layer for layer, _ in near if layer not in enforced)
    for fault in refused[:20]:
        print(f"eco_splice: {fault}")
    if refused:
        raise SpliceError(f"{len(refused)} new shapes are closer to a net with a non-default rule than its "
                          f"spacing, on {args.rules_from} or above")

    # final DEF: the patched one with the new wiring and any new vias
    lines = list(patched.lines)
    replacements = []
    for name in names:
        first, last = patched_index[name]
        replacements.append((first, last, new_text[name].split("\n")))
    if added_vias:
        if "VIAS" not in patched.sections:
            raise SpliceError("the routed nets use new vias and the patched DEF has no VIAS section")
        first, last = patched.sections["VIAS"]
        count = len(patched_vias) + len(added_vias)
        body = [f"    {text}" for text in sorted(added_vias.values())]
        replacements.append((first, first, [f"VIAS {count} ;"]))
        replacements.append((last, last - 1, body))
    for first, last, block in sorted(replacements, key=lambda item: item[0], reverse=True):
        lines[first:last + 1] = block
    args.output.write_text("\n".join(lines))

    check_final(patched, Def(args.output), listed, new_text, added_vias)

    report = [f"nets spliced {len(names)}", f"vias added to VIAS {len(added_vias)}"]
    for layer in order:
        if totals[0][layer] or totals[1][layer]:
            report.append(f"wire {layer} {totals[0][layer] / dbu:.3f} um, {totals[1][layer]} patches")
    for layer in order:
        if totals[2][layer]:
            report.append(f"vias {layer} {totals[2][layer]}")
    if closest is None:
        report.append(f"non-default spacing: {ruled} nets with a rule, none near the new wiring")
    else:
        report.append(f"non-default spacing: {ruled} nets with a rule, least margin {closest / dbu:.3f} um")
    for layer, count in sorted(tolerated.items()):
        report.append(f"non-default spacing: {count} new shapes on {layer} nearer than the rule, "
                      f"below {args.rules_from}")
    report.append("unlisted nets, components, pins and special nets unchanged")
    for line in report:
        print(f"eco_splice: {line}")
    if args.report:
        args.report.write_text("\n".join(report) + "\n")


def spacing_faults(patched, statements, listed, rules, new_shapes, via_layers, via_shapes, kinds, widths):
    """New shapes nearer to a net with a non-default rule than the rule's spacing on that layer."""
    reach = max((spacing for rule in rules.values() for _, spacing in rule.values()), default=0)
    bins = {}
    ruled = 0
    for name, first, last in statements:
        text = patched.text(first, last)
        if name in listed or "NONDEFAULTRULE" not in text:
            continue
        head, wiring = split_wiring(text)
        match = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", head)
        if match is None or wiring is None:
            continue
        ruled += 1
        rule = rules.get(match.group(1), {})
        for layer, rect in rectangles(wiring, via_layers, via_shapes, kinds, rule_widths(head, rules, widths, name)):
            spacing = rule.get(layer, (0, 0))[1]
            if spacing:
                for key in cells(rect, reach):
                    bins.setdefault((layer,) + key, []).append((name, rect, spacing))
    closest = None
    near = []
    for net, layer, rect in new_shapes:
        seen = set()
        for key in cells(rect, 0):
            for other, other_rect, spacing in bins.get((layer,) + key, []):
                if (other, other_rect) in seen:
                    continue
                seen.add((other, other_rect))
                margin = distance(rect, other_rect) - spacing
                closest = margin if closest is None else min(closest, margin)
                if margin < 0:
                    near.append((layer, f"{net} on {layer} {rect} is {distance(rect, other_rect):.0f} from "
                                        f"{other}, whose rule asks {spacing}"))
    return ruled, closest, near


def rule_widths(head, rules, widths, name):
    """Wire widths of a net, from its non-default rule where it has one."""
    match = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", head)
    if match is None:
        return widths
    if match.group(1) not in rules:
        raise SpliceError(f"{name}: no rule {match.group(1)} in NONDEFAULTRULES")
    result = dict(widths)
    result.update({layer: width for layer, (width, _) in rules[match.group(1)].items() if width})
    return result


def cells(rect, grow, size=1000):
    for x in range((rect[0] - grow) // size, (rect[2] + grow) // size + 1):
        for y in range((rect[1] - grow) // size, (rect[3] + grow) // size + 1):
            yield x, y


def check_final(patched, final, listed, new_text, added_vias):
    """Compare the written DEF with the patched one, outside the listed nets and the new vias."""
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES"):
        if patched.section(name) != final.section(name):
            raise SpliceError(f"section {name} differs between the patched and the final DEF")
    spans = []
    for layout in (patched, final):
        nets_first, nets_last = layout.sections["NETS"]
        vias_first, vias_last = layout.sections.get("VIAS", (nets_first, nets_first - 1))
        spans.append([layout.lines[:vias_first], layout.lines[vias_last + 1:nets_first + 1],
                      layout.lines[nets_last:]])
    if spans[0] != spans[1]:
        raise SpliceError("the final DEF differs from the patched one outside NETS and VIAS")
    if "VIAS" in patched.sections:
        kept = patched.section("VIAS")[1:-1]
        written = final.section("VIAS")[1:-1]
        if written[:len(kept)] != kept or len(written) != len(kept) + len(added_vias):
            raise SpliceError("the VIAS section lost or changed a via of the patched DEF")
    before = patched.statements("NETS")
    after = final.statements("NETS")
    if [name for name, _, _ in before] != [name for name, _, _ in after]:
        raise SpliceError("the nets of the final DEF differ in name or order from the patched DEF")
    changed = []
    for (name, first, last), (_, final_first, final_last) in zip(before, after):
        text = final.text(final_first, final_last)
        if name in listed:
            if text != new_text[name]:
                changed.append(name)
        elif text != patched.text(first, last):
            changed.append(name)
    if changed:
        raise SpliceError(f"{len(changed)} nets differ from what was meant, first {changed[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", type=Path, required=True, help="patched DEF, changed nets unwired")
    parser.add_argument("--routed", type=Path, required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", type=Path, required=True, help="changed nets, one a line")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--layers", required=True, help="lowest and highest routing layer, as M2-M4")
    parser.add_argument("--null", action="store_true",
                        help="null change: the list of nets is empty and the patched DEF passes through")
    parser.add_argument("--rules-from", default="M4",
                        help="lowest layer on which the spacing of non-default rules is enforced")
    parser.add_argument("--output", type=Path, required=True, help="final DEF")
    parser.add_argument("--report", type=Path, help="file for the counts")
    args = parser.parse_args()
    try:
        splice(args)
    except SpliceError as error:
        print(f"eco_splice: FAIL: {error}")
        if args.output.exists():
            args.output.unlink()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
