#!/usr/bin/env python3
"""Bad input for the equivalence check: a netlist copy with one AND2 made an OR2.

Expect: not equivalent (exit 1 of the check, FAIL equiv in make), with the
changed instance named as the suspect.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_L")
    parser.add_argument("--into", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--under", default="", help="hierarchy prefix of the instance, such as u_axil_regs")
    parser.add_argument("--instance", help="instance to change; the first of --cell under --under by default")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # One instance of the cell, named plainly or escaped
    if args.instance:
        instance = re.escape(args.instance)
    elif args.under:
        instance = r"\\?" + re.escape(args.under + ".") + r"\S+"
    else:
        instance = r"\\?\S+"
    pattern = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(" + instance + r")(\s*\()", re.M)
    found = pattern.search(text)
    if found is None:
        sys.exit(f"netlist_gate_swap: no instance of {args.cell} under '{args.under}' in {args.netlist}")

    changed = found.group(1) + args.into + found.group(2) + found.group(3) + found.group(4)
    text = text[:found.start()] + changed + text[found.end():]
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"Case: {found.group(3)} changed from {args.cell} to {args.into}")


if __name__ == "__main__":
    main()
