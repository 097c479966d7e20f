#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from each scan_out back to its scan_in."""

import argparse
import collections
import pathlib
import re
import sys

CHAIN_CLOCKS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk",
                7: "s_axil_aclk"}

SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            body = value[1:]
            if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", body):
                kind, value = "name", body
        tokens.append((kind, value))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(32))]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    width = int(width) if width else 32
    bits = ["0"] * max(0, width - len(bits)) + bits[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.aliases = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.module = None

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, read {token[1]!r} near token {self.index}")
        self.index += 1
        return token

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"expected a number, read {value!r}")
        return int(value)

    def parse(self):
        modules = []
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value != "module":
                raise NetlistError(f"expected module, read {value!r}")
            modules.append(self.parse_module())
        return modules

    def parse_module(self):
        self.module = Module(self.take()[1])
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return self.module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.parse_declaration()
            elif value == "assign":
                self.parse_assign()
            elif kind == "name":
                self.parse_instance()
            else:
                raise NetlistError(f"cannot read a statement starting with {value!r}")

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return (high, low)

    def parse_declaration(self):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bit_range = self.parse_range()
        while True:
            name = self.take()[1]
            if bit_range is not None:
                self.module.ranges[name] = bit_range
            if direction in ("input", "output", "inout"):
                self.module.directions[name] = direction
            if self.take()[1] == ";":
                return

    def expand(self, name):
        bit_range = self.module.ranges.get(name)
        if bit_range is None:
            return [name]
        high, low = bit_range
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def parse_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    raise NetlistError("replication is not supported")
                bits += self.parse_expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{i}]" for i in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return self.expand(value)
        raise NetlistError(f"cannot read an expression starting with {value!r}")

    def parse_assign(self):
        self.take("assign")
        while True:
            left = self.parse_expression()
            self.take("=")
            right = self.parse_expression()
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            self.module.aliases += list(zip(left, right))
            if self.take()[1] == ";":
                return

    def parse_instance(self):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            raise NetlistError(f"parameters on an instance of {cell} are not supported")
        name = self.take()[1]
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    raise NetlistError(f"{name}: connections by position are not supported")
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.parse_expression()
                self.take(")")
                if self.peek()[1] != ",":
                    break
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.module.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.module.instances[name] = (cell, pins)


def read_models(paths):
    """Pin directions of every cell and macro, from their simulation models."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(2)):
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", "", declaration.group(2))
                for pin in names.split(","):
                    if pin.strip():
                        pins[pin.strip()] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


class Design:
    def __init__(self, module, cell_pins):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)

        self.drivers = collections.defaultdict(list)
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in self.bits_of(name):
                    self.drivers[self.find(bit)].append(("port", bit, None))
        for left, right in module.aliases:
            if right.startswith("1'b"):
                self.drivers[self.find(right)].append(("constant", right, None))

        unknown = set()
        for name, (cell, pins) in module.instances.items():
            if cell not in cell_pins:
                unknown.add(cell)
                continue
            for pin, bits in pins.items():
                direction = cell_pins[cell].get(pin)
                if direction is None:
                    raise NetlistError(f"{name}: {cell} has no pin {pin}")
                if direction == "output":
                    for bit in bits:
                        if not bit.startswith("1'b"):
                            self.drivers[self.find(bit)].append(("cell", name, pin))
        if unknown:
            raise NetlistError(f"cells without a model: {', '.join(sorted(unknown))}")

    def bits_of(self, name):
        bit_range = self.module.ranges.get(name)
        if bit_range is None:
            return [name]
        high, low = bit_range
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_bit(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            return None
        return bits[0]

    def driver(self, bit):
        if bit.startswith("1'b"):
            return ("constant", bit, None)
        drivers = self.drivers.get(self.find(bit), [])
        if len(drivers) > 1:
            raise NetlistError(f"net {bit} has {len(drivers)} drivers")
        return drivers[0] if drivers else None


def clock_root(design, instance, cache):
    """Input port behind a flop's clock pin, through buffers, inverters and clock gates."""
    bit = design.pin_bit(instance, "CLK")
    path = []
    while True:
        if bit is None:
            root = f"unconnected (after {len(path)} cells)"
            break
        net = design.find(bit)
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        driver = design.driver(bit)
        if driver is None:
            root = f"undriven net {bit}"
            break
        kind, name, pin = driver
        if kind != "cell":
            root = name
            break
        cell = design.module.instances[name][0]
        if BUFFER.match(cell) or INVERTER.match(cell):
            bit = design.pin_bit(name, "A")
        elif CLOCK_GATE.match(cell) and pin == "GCLK":
            bit = design.pin_bit(name, "CLK")
        else:
            root = f"{cell} {name}"
            break
        if len(path) > 256:
            root = "a loop of clock buffers"
            break
    for net in path:
        cache[net] = root
    return root


def trace_chain(design, chain, on_chain):
    """Flops of one chain from scan_in to scan_out, with its buffers and inverters.

    We walk backwards from scan_out, so a flop that is on no chain, or on a
    loop of its own, is never reached and is counted afterwards instead.
    """
    flops = []
    buffers = 0
    inverters = 0
    seen = set()
    bit = f"scan_out[{chain}]"
    while True:
        driver = design.driver(bit)
        where = f"after {len(flops)} flops from scan_out[{chain}]"
        if driver is None:
            return None, f"chain {chain} is broken: net {bit} has no driver ({where})"
        kind, name, pin = driver
        if kind == "port":
            if name != f"scan_in[{chain}]":
                return None, f"chain {chain} starts at port {name}, not scan_in[{chain}]"
            break
        if kind == "constant":
            return None, f"chain {chain} is broken: net {bit} is tied to {name} ({where})"
        if name in seen:
            return None, f"chain {chain} loops through {name}"
        seen.add(name)
        cell = design.module.instances[name][0]
        if BUFFER.match(cell):
            buffers += 1
            next_bit = design.pin_bit(name, "A")
        elif INVERTER.match(cell):
            inverters += 1
            next_bit = design.pin_bit(name, "A")
        elif SCAN_FLOP.match(cell) and pin == "QN":
            if name in on_chain:
                return None, f"{name} is on chains {on_chain[name]} and {chain}"
            on_chain[name] = chain
            flops.append(name)
            next_bit = design.pin_bit(name, "SI")
        else:
            return None, f"chain {chain} is broken: {cell} {name}.{pin} drives the path ({where})"
        if next_bit is None:
            return None, f"chain {chain} is broken: {cell} {name} has its input open ({where})"
        bit = next_bit
    if not flops:
        return None, f"chain {chain} holds no flop"
    flops.reverse()
    return {"flops": flops, "buffers": buffers, "inverters": inverters}, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True,
                        help="simulation models that give every cell's pin directions")
    parser.add_argument("--top", default="dasyure_fpn")
    parser.add_argument("--plusargs", help="file for the shift testbench's chain lengths")
    parser.add_argument("--order", help="file listing each chain's flops from scan_in on")
    args = parser.parse_args()

    try:
        modules = Parser(tokenize(pathlib.Path(args.netlist).read_text())).parse()
        tops = [module for module in modules if module.name == args.top]
        if len(modules) != 1 or not tops:
            raise NetlistError(f"expected one flat module {args.top}, read "
                               f"{', '.join(module.name for module in modules)}")
        design = Design(tops[0], read_models(args.models))
    except (NetlistError, OSError) as error:
        print(f"FAIL scan chains: {args.netlist}: {error}")
        return 1

    faults = []
    chains = {}
    on_chain = {}
    for chain in sorted(CHAIN_CLOCKS):
        try:
            result, fault = trace_chain(design, chain, on_chain)
        except NetlistError as error:
            result, fault = None, f"chain {chain}: {error}"
        if fault:
            faults.append(fault)
        else:
            chains[chain] = result

    # clocks along each chain
    cache = {}
    for chain, result in chains.items():
        wrong = []
        for flop in result["flops"]:
            root = clock_root(design, flop, cache)
            if root != CHAIN_CLOCKS[chain]:
                wrong.append(f"{flop} ({root})")
        result["clock_faults"] = len(wrong)
        if wrong:
            faults.append(f"chain {chain} on {CHAIN_CLOCKS[chain]} holds {len(wrong)} flops on "
                          f"another clock: {', '.join(wrong[:5])}")

    # flops left off the chains
    flops = [name for name, (cell, _) in design.module.instances.items() if SCAN_FLOP.match(cell)]
    others = [f"{name} ({cell})" for name, (cell, _) in design.module.instances.items()
              if OTHER_FLOP.match(cell)]
    off_chain = [name for name in flops if name not in on_chain]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops are on no chain: {', '.join(off_chain[:5])}")
    if others:
        faults.append(f"{len(others)} flops or latches without scan: {', '.join(others[:5])}")

    print(f"{'chain':>5}  {'clock':<12} {'flops':>6} {'buffers':>7} {'inverters':>9}  parity")
    for chain, result in sorted(chains.items()):
        parity = (len(result["flops"]) + result["inverters"]) % 2
        result["parity"] = parity
        print(f"{chain:>5}  {CHAIN_CLOCKS[chain]:<12} {len(result['flops']):>6} "
              f"{result['buffers']:>7} {result['inverters']:>9}  {'inverted' if parity else 'true'}")
    print(f"scan flops: {len(flops)}, on chains: {len(on_chain)}")

    if args.plusargs and len(chains) == len(CHAIN_CLOCKS):
        with open(args.plusargs, "w") as out:
            for chain, result in sorted(chains.items()):
                out.write(f"+chain_length_{chain}={len(result['flops'])} "
                          f"+chain_invert_{chain}={result['parity']}\n")
    if args.order and chains:
        with open(args.order, "w") as out:
            for chain, result in sorted(chains.items()):
                for position, flop in enumerate(result["flops"]):
                    out.write(f"{chain} {position} {flop}\n")

    for fault in faults:
        print(f"FAIL scan chains: {fault}")
    if faults:
        return 1
    print(f"PASS scan chains: {len(chains)} chains, {len(on_chain)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
