#!/usr/bin/env python3
"""Flat gate netlist of the ECO's patch logic, written as Tcl lists for the ECO script."""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\)\s*,?\s*$")
NET = re.compile(r"^(\\\S+ ?|[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?)$")


def tcl_word(text):
    return "{" + text + "}"


def read(path):
    ports = []
    cells = []
    current = None
    for number, line in enumerate(open(path), 1):
        if line.strip().startswith(("/*", "//", "module", "endmodule", "wire")) or not line.strip():
            continue
        if current is None and re.match(r"^\s+[A-Za-z0-9_, ]+\);\s*$|^\s+[A-Za-z0-9_, ]+,\s*$", line) and not CELL.match(line):
            continue
        match = PORT.match(line)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports.append((name, direction))
            else:
                for bit in range(int(low), int(high) + 1):
                    ports.append((f"{name}[{bit}]", direction))
            continue
        match = CELL.match(line)
        if match and current is None:
            master, name = match.groups()
            current = (name.lstrip("\\"), master, [])
            continue
        if current is not None:
            if line.strip() == ");":
                cells.append(current)
                current = None
                continue
            match = PIN.match(line)
            if not match:
                raise SystemExit(f"{path}:{number}: cannot read pin line {line.strip()!r}")
            pin, net = match.group(1), match.group(2).strip()
            if not NET.match(net):
                raise SystemExit(f"{path}:{number}: pin {pin} on {net!r}, which is no single net")
            current[2].append((pin, net.lstrip("\\").strip()))
            continue
        raise SystemExit(f"{path}:{number}: cannot read {line.strip()!r}")
    if current is not None:
        raise SystemExit(f"{path}: cell {current[0]} is not closed")
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    ports, cells = read(args.netlist)
    with open(args.output, "w") as out:
        out.write(f"# Written by scripts/eco/patch_netlist.py from {args.netlist}; do not edit.\n")
        out.write("set patch_ports {\n")
        for name, direction in ports:
            out.write(f"  {tcl_word(name)} {direction}\n")
        out.write("}\n")
        out.write("set patch_cells {\n")
        for name, master, pins in cells:
            pin_words = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
            out.write(f"  {{{tcl_word(name)} {master} {{{pin_words}}}}}\n")
        out.write("}\n")
    print(f"{len(ports)} port bits, {len(cells)} cells")


if __name__ == "__main__":
    sys.exit(main())
