#!/usr/bin/env python3
"""Wiring that an ECO changed, by layer: nets whose routing differs between two DEFs."""

import argparse
import collections
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)")
VIA = re.compile(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) (\S+)\s*$")
PATCH = re.compile(r"(?:ROUTED|NEW) (M\d+) \( -?\d+ -?\d+ \) RECT")


def read_nets(path):
    """Each net's routing text, and the DEF's via definitions' layers."""
    nets = {}
    vias = {}
    section = None
    current = None
    lines = []
    via_name = None
    for line in open(path):
        if line.startswith("VIAS "):
            section = "vias"
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END "):
            if section == "nets":
                break
            section = None
        elif section == "vias":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                via_name = match.group(1)
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if match and via_name:
                vias[via_name] = match.group(2)
        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1)
                lines = []
                nets[current] = lines
            if current is not None and ("ROUTED" in line or line.lstrip().startswith("NEW")):
                lines.append(line.strip().rstrip(";").strip())
    return nets, vias


def cut_layer(via, vias):
    """The cut layer of a via by name: VIAnm or a DEF via's LAYERS entry."""
    match = re.match(r"VIA(\d)(\d)", via)
    if match:
        return f"V{match.group(1)}"
    if via in vias:
        return vias[via]
    match = re.match(r"via(\d)_", via)
    if match:
        return f"V{match.group(1)}"
    sys.exit(f"layer_changes: via {via} has no known cut layer")


def shapes(lines, vias):
    count = collections.Counter()
    length = collections.Counter()
    for line in lines:
        match = SEGMENT.search(line)
        if match:
            layer, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            count[layer] += 1
            length[layer] += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
            continue
        if PATCH.search(line):
            count[PATCH.search(line).group(1)] += 1
            continue
        match = VIA.search(line)
        if match:
            count[cut_layer(match.group(4), vias)] += 1
            continue
        sys.exit(f"layer_changes: cannot read {line!r}")
    return count, length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, vias_before = read_nets(args.before)
    after, vias_after = read_nets(args.after)
    vias = {**vias_before, **vias_after}
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    old_count, old_length = collections.Counter(), collections.Counter()
    new_count, new_length = collections.Counter(), collections.Counter()
    for name in changed:
        count, length = shapes(before.get(name, []), vias)
        old_count.update(count)
        old_length.update(length)
        count, length = shapes(after.get(name, []), vias)
        new_count.update(count)
        new_length.update(length)
    print(f"nets with changed wiring: {len(changed)} ({len(set(after) - set(before))} new)")
    print(f"{'layer':6s} {'shapes before':>14s} {'shapes after':>13s} {'wire before um':>15s} {'wire after um':>14s}")
    layers = sorted(set(old_count) | set(new_count), key=lambda name: (int(name[1:]), name[0] == "M"))
    for layer in layers:
        print(f"{layer:6s} {old_count[layer]:14d} {new_count[layer]:13d} "
              f"{old_length[layer] / 1000:15.1f} {new_length[layer] / 1000:14.1f}")


if __name__ == "__main__":
    main()
