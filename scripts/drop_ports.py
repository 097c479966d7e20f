#!/usr/bin/env python3
"""Copy a flat netlist with the named output ports made internal wires."""

import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {top}")

    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            sys.exit(f"drop_ports: {top} has no single port {port}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"drop_ports: {top} has no endmodule")
    body = text[body_start:body_end]

    # The driver stays, so the output declaration becomes a wire of the
    # same width.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)"
                                 + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port.replace("\\", r"\\") + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
        duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if len(duplicate.findall(body)) != 1:
            sys.exit(f"drop_ports: {port} is declared again as a wire")

    new_header = f"module {top}(" + ",\n    ".join(kept) + ");"
    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py TOP IN.v OUT.v PORT...")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
