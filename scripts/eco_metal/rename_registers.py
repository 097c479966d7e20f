#!/usr/bin/env python3
"""Copy of a netlist with used spare flops named after the RTL registers that they hold."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", help="lines of 'SPARE_INSTANCE RTL_REGISTER'")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--names-from", help="synthesized netlist whose register names, suffix and all, are taken")
    args = parser.parse_args()

    pairs = {}
    for number, line in enumerate(open(args.pairs), 1):
        words = line.split()
        if len(words) != 2:
            raise SystemExit(f"{args.pairs}:{number}: expected two names, got {line.strip()!r}")
        pairs[words[0]] = words[1]
    if not pairs:
        raise SystemExit(f"{args.pairs}: no pairs")

    if args.names_from:
        text = open(args.names_from).read()
        for spare, register in pairs.items():
            found = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S*)\s", text)))
            if len(found) != 1:
                raise SystemExit(f"{args.names_from}: {len(found)} registers named {register}")
            pairs[spare] = found[0]

    renamed = set()
    with open(args.output, "w") as out:
        for line in open(args.netlist):
            match = re.match(r"^(\s*\S+\s+)(\S+)(\s+\(.*)$", line, re.S)
            if match and match.group(2) in pairs:
                line = f"{match.group(1)}\\{pairs[match.group(2)]} {match.group(3)}"
                renamed.add(match.group(2))
            out.write(line)
    missing = set(pairs) - renamed
    if missing:
        raise SystemExit(f"{args.netlist}: no instance {', '.join(sorted(missing))}")
    for spare in sorted(pairs):
        print(f"{spare} -> {pairs[spare]}")


if __name__ == "__main__":
    main()
