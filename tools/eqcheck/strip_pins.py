"""Drops pins from the instances of given modules in a reference written by gatesyn ref."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modules", nargs="+", required=True)
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    header = re.compile(r"^\s*(%s)\s+\S+\s*\($" % "|".join(map(re.escape, args.modules)))
    pin = re.compile(r"^\s*\.(\w+)\(.*\),?$")
    lines = open(args.input).read().split("\n")
    out = []
    dropped = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        out.append(line)
        index += 1
        if not header.match(line):
            continue
        kept = []
        while not lines[index].strip().startswith(");"):
            match = pin.match(lines[index])
            if not match:
                sys.exit("strip_pins: unread line %d: %s" % (index + 1, lines[index]))
            if match.group(1) in args.pins:
                dropped += 1
            else:
                kept.append(lines[index].rstrip(","))
            index += 1
        out.extend(line + "," for line in kept[:-1])
        out.extend(kept[-1:])

    if dropped == 0:
        sys.exit("strip_pins: no pin of %s found" % " ".join(args.pins))
    open(args.output, "w").write("\n".join(out))
    print("strip_pins: %d pins dropped" % dropped)


if __name__ == "__main__":
    main()
