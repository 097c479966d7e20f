#!/usr/bin/env python3
"""Hold slack by endpoint class, and hold buffers by the pin they protect."""

import argparse
import collections
import re
import sys

CLASSES = ["scan input", "functional data", "SRAM input", "port", "other"]
BINS = [-1e9, -20, -15, -10, -5, -2, 0, 2, 5, 10, 20, 1e9]


def pin_class(pin, master=""):
    if pin.startswith("port:") or "/" not in pin:
        return "port"
    if "fakeram" in master or "u_macro/" in pin:
        return "SRAM input"
    if pin.endswith("/SI"):
        return "scan input"
    if master.startswith(("SDF", "DFF", "ICG")) or pin.endswith(("/D", "/SE", "/ENA")):
        return "functional data"
    return "functional data" if master else "other"


def read_ends(path):
    ends = []
    pattern = re.compile(r"^(\S+)(?: \((\S+)\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
    for line in open(path):
        match = pattern.match(line)
        if match:
            ends.append((match.group(1), match.group(2) or "", float(match.group(5))))
    if not ends:
        sys.exit(f"FAIL run: no endpoint lines in {path}")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="count the ends under this slack, ps")
    args = parser.parse_args()

    ends = read_ends(f"{args.folder}/hold_ends.txt")
    by_class = collections.defaultdict(list)
    for pin, master, slack in ends:
        by_class[pin_class(pin, master)].append(slack)

    labels = [f"<{BINS[1]:g}"] + [f"{BINS[i]:g}..{BINS[i + 1]:g}" for i in range(1, len(BINS) - 2)] + [f">={BINS[-2]:g}"]
    print("Hold slack at the fast corner, ps, endpoints by class")
    print(f"{'class':18s} {'ends':>7s} {'worst':>8s} {'< margin':>9s}  " + " ".join(f"{label:>8s}" for label in labels))
    for name in CLASSES:
        slacks = by_class.get(name, [])
        if not slacks:
            continue
        counts = [sum(1 for s in slacks if BINS[i] <= s < BINS[i + 1]) for i in range(len(BINS) - 1)]
        under = sum(1 for s in slacks if s < args.margin)
        print(f"{name:18s} {len(slacks):7d} {min(slacks):8.1f} {under:9d}  " + " ".join(f"{c:8d}" for c in counts))

    try:
        rows = [line.rstrip("\n").split("\t") for line in open(f"{args.folder}/hold_buffers.tsv")]
    except OSError:
        return
    buffers = collections.Counter()
    for row in rows:
        if len(row) < 3 or not row[2]:
            buffers["no load"] += 1
            continue
        kinds = set()
        for end in row[2].split(" "):
            pin, _, master = end.partition(":") if not end.startswith("port:") else (end, "", "")
            kinds.add(pin_class(pin, master))
        buffers[kinds.pop() if len(kinds) == 1 else "several classes"] += 1
    print()
    print(f"Hold buffers by the pin they protect ({len(rows)} in all)")
    for name in CLASSES + ["several classes", "no load"]:
        if buffers.get(name):
            print(f"{name:18s} {buffers[name]:7d}")


if __name__ == "__main__":
    main()
