#!/usr/bin/env python3
"""Put the routed nets of a scratch DEF into the ECO's DEF, all else unchanged."""

import argparse
import re
import sys

WIRING = re.compile(r"\s+\+ (ROUTED|FIXED|COVER|NOSHIELD) ")
WIRE_LINE = re.compile(r"\s+(\+ ROUTED|NEW) (M(\d+))( TAPER)? \( ")
PIN = re.compile(r"\( (\S+) (\S+) \)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    sys.exit(f"splice_def: {message}")


def entries(lines, section):
    """Entries of a DEF section as {name: (first line, last line)}."""
    start = next((i for i, line in enumerate(lines) if line.startswith(section + " ")), None)
    if start is None:
        fail(f"no {section} section")
    found = {}
    index = start + 1
    while not lines[index].startswith("END " + section):
        if not lines[index].startswith("    - "):
            fail(f"unexpected line {index + 1} in {section}: {lines[index][:60].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = lines[first].split()[1]
        if name in found:
            fail(f"{section} {name} twice")
        found[name] = (first, index)
        index += 1
    return found


def split_entry(lines):
    for offset, line in enumerate(lines):
        if WIRING.match(line):
            return lines[:offset], lines[offset:]
    return lines, []


def via_names(lines):
    if not any(line.startswith("VIAS ") for line in lines):
        return set()
    return set(entries(lines, "VIAS"))


def wire_via(line):
    words = line.replace(";", " ").split()
    if words[-1] in ORIENTS:
        words.pop()
    return None if words[-1] == ")" else words[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in", help="the ECO's DEF, connectivity changed")
    parser.add_argument("scratch_def", help="DEF written by the routing session")
    parser.add_argument("nets", help="nets to take, one a line")
    parser.add_argument("def_out")
    parser.add_argument("--top-layer", default="M5", help="highest metal the new wiring may use")
    args = parser.parse_args()

    with open(args.nets) as handle:
        listed = [line.strip() for line in handle if line.strip()]
    if len(set(listed)) != len(listed):
        fail(f"{args.nets} names a net twice")
    top = int(args.top_layer.lstrip("M"))

    with open(args.def_in) as handle:
        source = handle.readlines()
    with open(args.scratch_def) as handle:
        scratch = handle.readlines()
    source_nets = entries(source, "NETS")
    scratch_nets = entries(scratch, "NETS")
    scratch_special = entries(scratch, "SPECIALNETS")
    new_vias = via_names(scratch) - via_names(source)

    replacement = {}
    for name in listed:
        if name not in source_nets:
            fail(f"{name} is not in the NETS of {args.def_in}")
        if name not in scratch_nets:
            fail(f"{name} is not in the NETS of {args.scratch_def}")
        if name in scratch_special:
            fail(f"{name} was held, not routed, in {args.scratch_def}")
        first, last = source_nets[name]
        header, _ = split_entry(source[first:last + 1])
        first, last = scratch_nets[name]
        scratch_header, wiring = split_entry(scratch[first:last + 1])

        # same connectivity on both sides
        pins = sorted(PIN.findall("".join(header)))
        if pins != sorted(PIN.findall("".join(scratch_header))):
            fail(f"{name} has other pins in {args.scratch_def}")
        if len(pins) > 1 and not wiring:
            fail(f"{name} has no wiring in {args.scratch_def}")

        for line in wiring:
            match = WIRE_LINE.match(line)
            if match is None:
                fail(f"{name}: wiring line not understood: {line.strip()[:80]}")
            if int(match.group(3)) > top:
                fail(f"{name}: wiring on {match.group(2)} above {args.top_layer}")
            if wire_via(line) in new_vias:
                fail(f"{name}: via {wire_via(line)} is defined only in {args.scratch_def}")

        # A net without a rule of its own was routed under the spacing rule,
        # whose widths are the defaults, so its TAPER marks go.
        if "+ NONDEFAULTRULE" not in "".join(header):
            wiring = [line.replace(" TAPER ", " ") for line in wiring]

        # the header keeps its own lines; only its closing ';' moves
        header = list(header)
        last_line = header[-1].rstrip()
        if last_line.endswith(";"):
            last_line = last_line[:-1].rstrip()
        if wiring:
            header[-1] = last_line + "\n"
        else:
            header[-1] = last_line + " ;\n"
        replacement[name] = header + wiring

    output = []
    spans = sorted((source_nets[name][0], source_nets[name][1], name) for name in listed)
    position = 0
    for first, last, name in spans:
        output.extend(source[position:first])
        output.extend(replacement[name])
        position = last + 1
    output.extend(source[position:])

    with open(args.def_out, "w") as handle:
        handle.writelines(output)
    kept = len(source) - sum(last - first + 1 for first, last, _ in spans)
    print(f"splice_def: {len(listed)} nets spliced, {kept} other lines copied unchanged, "
          f"{sum(len(lines) for lines in replacement.values())} lines of listed entries written")


if __name__ == "__main__":
    main()
