#!/usr/bin/env python3
"""Bad netlists for the four-state check and the scan shift simulation.

Each case writes a copy of a netlist with one fault, and the check named
after it must fail on that copy:

  reset_cut       rst_n reaches no cell                    FAIL fourstate
  scan_open       one flop's SI left open, mid chain 0     FAIL scan chains (broken)
  scan_swap       SI of two flops of chain 0 swapped       FAIL scan chains (flops on no chain)
  scan_clock      one flop of chain 0 clocked by s_axil_aclk
                                                           FAIL scan chains (another clock),
                                                           and FAIL scan shift with the good lengths
  scan_enable     one flop's SE tied low, mid chain 0      FAIL scan shift (pattern mismatch)

The scan cases take the chain order that scripts/scan_chains.py writes for
the good netlist (--order).
"""

import argparse
import pathlib
import re
import sys


def instance_span(text, name):
    if name.startswith("\\"):
        pattern = re.escape(name) + r"\s"
    else:
        pattern = r"(?<![\w$\\])" + re.escape(name) + r"(?![\w$])"
    matches = [m for m in re.finditer(r"^\s*\w+\s+" + pattern + r"\s*\(", text, re.M)]
    if len(matches) != 1:
        sys.exit(f"netlist_cases: instance {name} found {len(matches)} times")
    end = text.index(";", matches[0].end())
    return matches[0].start(), end + 1


def get_pin(block, pin):
    found = re.findall(r"\.%s\s*\(([^()]*)\)" % pin, block)
    if len(found) != 1:
        sys.exit(f"netlist_cases: pin {pin} found {len(found)} times in {block[:80]!r}")
    return found[0]


def set_pin(block, pin, value):
    return re.sub(r"(\.%s\s*\()[^()]*(\))" % pin, lambda m: m.group(1) + value + m.group(2), block)


def edit_instance(text, name, pin, value):
    start, end = instance_span(text, name)
    block = text[start:end]
    old = get_pin(block, pin).strip()
    return text[:start] + set_pin(block, pin, value) + text[end:], old


def chain_flops(order_file, chain):
    flops = []
    for line in pathlib.Path(order_file).read_text().splitlines():
        number, position, name = line.split(" ", 2)
        if int(number) == chain:
            flops.append(name)
    if len(flops) < 32:
        sys.exit(f"netlist_cases: chain {chain} has {len(flops)} flops in {order_file}")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=["reset_cut", "scan_open", "scan_swap", "scan_clock", "scan_enable"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--order", help="chain order of the good netlist")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()

    if args.case == "reset_cut":
        text, count = re.subn(r"(\.\w+\s*\()\s*rst_n\s*(\))", r"\1\2", text)
        if count == 0:
            sys.exit("netlist_cases: no cell pin on rst_n")
        print(f"Case reset_cut: {count} cell pin(s) taken off rst_n")
    else:
        if not args.order:
            sys.exit("netlist_cases: the scan cases need --order")
        flops = chain_flops(args.order, 0)
        middle = len(flops) // 2
        flop = flops[middle]
        if args.case == "scan_open":
            text, old = edit_instance(text, flop, "SI", "")
            print(f"Case scan_open: SI of {flop} (chain 0, position {middle}) taken off {old}")
        elif args.case == "scan_swap":
            other = flops[middle + 10]
            start, end = instance_span(text, flop)
            first = get_pin(text[start:end], "SI")
            start, end = instance_span(text, other)
            second = get_pin(text[start:end], "SI")
            text, _ = edit_instance(text, flop, "SI", second)
            text, _ = edit_instance(text, other, "SI", first)
            print(f"Case scan_swap: SI of {flop} and {other} (chain 0, positions {middle} "
                  f"and {middle + 10}) swapped")
        elif args.case == "scan_clock":
            text, old = edit_instance(text, flop, "CLK", "s_axil_aclk")
            print(f"Case scan_clock: CLK of {flop} (chain 0, position {middle}) moved from {old} "
                  "to s_axil_aclk")
        elif args.case == "scan_enable":
            text, old = edit_instance(text, flop, "SE", "1'b0")
            print(f"Case scan_enable: SE of {flop} (chain 0, position {middle}) moved from {old} to 1'b0")

    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
