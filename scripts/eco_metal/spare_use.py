#!/usr/bin/env python3
"""Spare cells of a DEF by kind: used, and left in groups whose tie net stays below M6 or not."""

import argparse
import collections
import re
import sys

HELD = re.compile(r"\b(M6|M7|VIA56|VIA67)\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    kinds = {}
    section = None
    pins = collections.defaultdict(list)
    tie_held = {}
    current = None
    text = []
    for line in open(args.def_file):
        if line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s+- (spare_(\d+)_(\w+?)(?:_\d)?) (\S+)", line)
            if match:
                kinds[match.group(1)] = (int(match.group(2)), match.group(3))
        elif section == "nets":
            match = re.match(r"\s+- (\S+)", line)
            if match:
                current = match.group(1)
                text = []
            if current is None:
                continue
            text.append(line)
            for inst, pin in re.findall(r"\( (spare_\S+) (\S+) \)", line):
                pins[inst].append((pin, current))
            if line.rstrip().endswith(";"):
                if re.match(r"spare_\d+_tie$", current):
                    tie_held[int(current.split("_")[1])] = bool(HELD.search("".join(text)))
                current = None
    if not kinds or not tie_held:
        sys.exit(f"spare_use: no spare cells or tie nets in {args.def_file}")

    table = collections.defaultdict(collections.Counter)
    for inst, (group, kind) in kinds.items():
        if kind in ("tiehi", "tielo"):
            continue
        tie = f"spare_{group:03d}_tie"
        used = any(net != tie for pin, net in pins[inst] if pin not in ("Y", "QN", "SI", "SE", "CLK"))
        if kind == "flop":
            used = any(net != tie for pin, net in pins[inst] if pin == "D")
        state = "used" if used else ("left, tie below M6" if not tie_held[group] else "left, tie on M6 or M7")
        table[kind][state] += 1
    states = ["used", "left, tie below M6", "left, tie on M6 or M7"]
    print(f"{'kind':8s} " + " ".join(f"{state:>22s}" for state in states))
    for kind in sorted(table):
        print(f"{kind:8s} " + " ".join(f"{table[kind][state]:22d}" for state in states))
    groups = sum(1 for held in tie_held.values() if not held)
    print(f"groups: {len(tie_held)}, {groups} with the tie net below M6")


if __name__ == "__main__":
    main()
