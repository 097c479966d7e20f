#!/usr/bin/env python3
# Hand-off views against the netlist, the routed DEF and the constraints
#
#   $PYTHON_EXE scripts/check_views.py --def DEF --netlist V --lef LEF \
#     --sdc func=VIEW.sdc --liberty func=VIEW.lib ... [--text OTHER_VIEW ...] [--allow signoff/dasyure_fpn.toml]
#
# Each --liberty names the mode whose --sdc it was written from. Inputs that
# the SDC holds by case analysis, and inputs that the sign-off configuration
# allows to be unread, need no arcs.

import argparse
import bisect
import re
import sys
import tkinter
import tomllib

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M7"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
SHOWN = 6
EPSILON = 1e-6

passed = 0
failed = 0


def report(status, name, detail):
    global passed, failed
    if status:
        passed += 1
        print(f"PASS {name}: {detail}")
    else:
        failed += 1
        print(f"FAIL {name}: {detail}")


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def give_up(detail):
    report(False, "run", detail)
    finish()


def listed(names):
    names = sorted(names)
    text = ", ".join(names[:SHOWN])
    return text + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def read_text(path):
    try:
        with open(path, errors="replace") as stream:
            return stream.read()
    except OSError as error:
        give_up(f"{path} could not be read: {error}")


# Netlist: the top module's ports, {name: (direction, msb, lsb)}, scalar ports with None
def read_netlist(path, top):
    ports = {}
    order = None
    statement = []
    try:
        with open(path, errors="replace") as stream:
            for line in stream:
                line = line.split("//", 1)[0]
                statement.append(line)
                if ";" not in line:
                    continue
                text = " ".join("".join(statement).split())
                statement = []
                for part in text.split(";")[:-1]:
                    part = part.strip()
                    if order is None:
                        match = re.match(rf"module\s+{re.escape(top)}\s*\((.*)\)$", part)
                        if match:
                            order = [name.strip() for name in match.group(1).split(",")]
                        continue
                    match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+)$", part)
                    if match:
                        direction, msb, lsb, names = match.groups()
                        for name in names.split(","):
                            bits = None if msb is None else (int(msb), int(lsb))
                            ports[name.strip()] = (direction, bits)
                        continue
                    if ports and len(ports) >= len(order):
                        return order, ports
                if order is not None and ports and len(ports) >= len(order):
                    return order, ports
    except OSError as error:
        give_up(f"{path} could not be read: {error}")
    if order is None:
        give_up(f"{path} has no module {top}")
    if len(ports) < len(order):
        give_up(f"{path}: {listed(set(order) - set(ports))} of module {top} have no direction")
    return order, ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
        else:
            step = 1 if width[0] >= width[1] else -1
            for index in range(width[1], width[0] + step, step):
                bits[f"{name}[{index}]"] = direction
    return bits


# DEF: units, die polygon and the pins' shapes, {pin: {layer: {(x0, y0, x1, y1)}}}
def read_def(path):
    units = None
    corners = None
    pins = {}
    directions = {}
    in_pins = False
    statement = ""
    try:
        with open(path, errors="replace") as stream:
            for line in stream:
                line = line.split("#", 1)[0]
                if not in_pins:
                    match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                    if match:
                        units = int(match.group(1))
                    match = re.match(r"\s*DIEAREA\s+(.*);", line)
                    if match:
                        numbers = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
                        corners = list(zip(numbers[0::2], numbers[1::2]))
                    if re.match(r"\s*PINS\s+\d+\s*;", line):
                        in_pins = True
                    elif re.match(r"\s*(NETS|SPECIALNETS)\s", line):
                        break
                    continue
                if re.match(r"\s*END\s+PINS\b", line):
                    break
                statement += " " + line
                if ";" in line:
                    parse_def_pin(path, statement, pins, directions)
                    statement = ""
            else:
                if in_pins:
                    give_up(f"{path}: the PINS section has no END PINS")
    except OSError as error:
        give_up(f"{path} could not be read: {error}")
    if units is None or not corners:
        give_up(f"{path} has no UNITS or DIEAREA ahead of its PINS")
    if not in_pins:
        give_up(f"{path} has no PINS section")
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, corners, pins, directions


def parse_def_pin(path, statement, pins, directions):
    words = statement.replace(";", " ").split()
    if len(words) < 2 or words[0] != "-":
        give_up(f"{path}: a pin does not parse: '{' '.join(words)[:120]}'")
    name = words[1]
    shapes = {}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "DIRECTION":
                directions[name] = words[index + 2]
                index += 3
                continue
            if keyword == "LAYER":
                numbers = words[index + 3:index + 11]
                if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                    give_up(f"{path}: a shape of pin {name} does not parse")
                box = [int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])]
                pending.append((words[index + 2], box))
                index += 11
                continue
            if keyword in ("FIXED", "PLACED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    give_up(f"{path}: the placement of pin {name} does not parse")
                x, y = int(words[index + 3]), int(words[index + 4])
                orient = words[index + 6]
                if orient != "N":
                    give_up(f"{path}: pin {name} is placed {orient}; only N is read")
                for layer, (x0, y0, x1, y1) in pending:
                    shapes.setdefault(layer, set()).add((x + x0, y + y0, x + x1, y + y1))
                pending = []
                index += 7
                continue
        index += 1
    if pending:
        give_up(f"{path}: pin {name} has shapes without a placement")
    pins[name] = shapes


# LEF: the block macro's size, pins and obstructions
def read_lef(path, top):
    text = read_text(path)
    text = re.sub(r"#[^\n]*", "", text)
    words = text.replace(";", " ; ").split()
    macro = None
    index = 0
    while index < len(words):
        if words[index] == "MACRO" and index + 1 < len(words) and words[index + 1] == top:
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}, "layers": set()}
            index += 2
            break
        index += 1
    if macro is None:
        give_up(f"{path} has no MACRO {top}")

    def shapes_until(end_words, target):
        nonlocal index
        layer = None
        while index < len(words):
            word = words[index]
            if word == "END" and (index + 1 >= len(words) or words[index + 1] in end_words or not end_words):
                return
            if word == "LAYER":
                layer = words[index + 1]
                macro["layers"].add(layer)
                index += 2
                while index < len(words) and words[index] != ";":
                    index += 1
            elif word == "RECT":
                values = words[index + 1:index + 5]
                if "MASK" in values or len(values) < 4 or layer is None:
                    give_up(f"{path}: a RECT of {top} does not parse")
                try:
                    box = tuple(float(value) for value in values)
                except ValueError:
                    give_up(f"{path}: a RECT of {top} does not parse: {' '.join(values)}")
                target.setdefault(layer, []).append(box)
                index += 5
            elif word in ("POLYGON", "VIA", "PATH"):
                give_up(f"{path}: {word} in {top} is not read")
            index += 1

    while index < len(words):
        word = words[index]
        if word == "END" and index + 1 < len(words) and words[index + 1] == top:
            return macro
        if word == "SIZE":
            try:
                macro["size"] = (float(words[index + 1]), float(words[index + 3]))
            except (ValueError, IndexError):
                give_up(f"{path}: the SIZE of {top} does not parse")
            index += 5
            continue
        if word == "ORIGIN":
            macro["origin"] = (float(words[index + 1]), float(words[index + 2]))
            index += 4
            continue
        if word == "PIN":
            name = words[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
            macro["pins"][name] = pin
            index += 2
            while index < len(words):
                if words[index] == "END" and words[index + 1] == name:
                    index += 2
                    break
                if words[index] == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif words[index] == "USE":
                    pin["use"] = words[index + 1]
                elif words[index] == "PORT":
                    index += 1
                    shapes_until((), pin["shapes"])
                index += 1
            continue
        if word == "OBS":
            index += 1
            shapes_until((), macro["obstructions"])
            index += 1
            continue
        index += 1
    give_up(f"{path}: MACRO {top} has no END {top}")


# Liberty: groups as (kind, arguments, attributes, children)
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    text = read_text(path)
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    if "".join(LIBERTY_TOKEN.findall(text)) != text:
        give_up(f"{path}: the Liberty text does not tokenize")
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return attributes, children
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                parts = []
                position += 2
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    parts.append(value(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(parts)
            elif following == "(":
                position += 2
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner, grandchildren = group_body()
                    children.append((name, arguments, inner, grandchildren))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                give_up(f"{path}: Liberty does not parse near token {position} '{name}'")
        give_up(f"{path}: a Liberty group is not closed")

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        give_up(f"{path} does not begin with a library group")

    # The file is read as the body of an outer group, closed here.
    tokens.append("}")
    _, children = group_body()
    if position != len(tokens):
        give_up(f"{path}: text after the library group")
    libraries = [child for child in children if child[0] == "library"]
    if len(libraries) != 1:
        give_up(f"{path} holds {len(libraries)} library groups, not one")
    return libraries[0][2], libraries[0][3]


# SDC: clocks, case analysis and port budgets, by running the file with stand-in commands
def read_sdc(path, bits):
    interpreter = tkinter.Tcl()
    clocks = {}
    budgets = {"input": {}, "output": {}}
    held = set()
    empty = []
    outside = []

    def port_list(argument):
        return [word[5:] for word in interpreter.splitlist(argument) if word.startswith("port:")]

    def get_ports(*patterns):
        names = []
        for pattern in patterns:
            for word in interpreter.splitlist(pattern):
                if word.startswith("-"):
                    continue
                escaped = word.replace("\\", "\\\\").replace("[", "\\[").replace("]", "\\]")
                matched = [bit for bit in bits
                           if interpreter.getboolean(interpreter.call("string", "match", escaped, bit))]
                base = [bit for bit in bits if re.sub(r"\[\d+\]$", "", bit) == word]
                found = matched or base
                if not found:
                    empty.append(word)
                names.extend(found)
        return " ".join("port:" + name for name in names)

    def create_clock(*arguments):
        words = list(arguments)
        name = None
        if "-name" in words:
            name = words[words.index("-name") + 1]
        ports = port_list(words[-1])
        if name is None:
            name = ports[0] if ports else None
        if not name or not ports:
            raise tkinter.TclError("create_clock without a name or a source port")
        clocks[name] = ports

    def port_delay(kind):
        def command(*arguments):
            words = list(arguments)
            clock = None
            sides = set()
            values = []
            index = 0
            with_value = ("-clock", "-reference_pin")
            while index < len(words):
                word = words[index]
                if word in with_value:
                    if word == "-clock":
                        clock = words[index + 1].removeprefix("object:")
                    index += 2
                    continue
                if word in ("-max", "-min"):
                    sides.add(word[1:])
                elif not word.startswith("-"):
                    values.append(word)
                index += 1
            if len(values) != 2 or clock is None:
                raise tkinter.TclError(f"set_{kind}_delay not understood: {' '.join(words)[:120]}")
            for port in port_list(values[1]):
                entry = budgets[kind].setdefault(port, {})
                for side in sides or {"min", "max"}:
                    entry.setdefault(clock, set()).add(side)
        return command

    def case_analysis(value, ports):
        held.update(port_list(ports))

    def unset_case_analysis(ports):
        held.difference_update(port_list(ports))

    def at_mean_arrival(clock):
        outside.append("calls at_mean_arrival")
        return f"-clock {clock}"

    def ignored(*arguments):
        return ""

    def stand_in(*arguments):
        return "object:" + " ".join(arguments)

    def source(name):
        outside.append(f"sources {name}")
        return ""

    interpreter.createcommand("get_ports", get_ports)
    interpreter.createcommand("create_clock", create_clock)
    interpreter.createcommand("set_input_delay", port_delay("input"))
    interpreter.createcommand("set_output_delay", port_delay("output"))
    interpreter.createcommand("set_case_analysis", case_analysis)
    interpreter.createcommand("unset_case_analysis", unset_case_analysis)
    interpreter.createcommand("at_mean_arrival", at_mean_arrival)
    interpreter.createcommand("source", source)
    for name in ("current_design", "set_clock_uncertainty", "set_driving_cell", "set_load", "set_timing_derate",
                 "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_propagated_clock",
                 "set_clock_transition", "set_input_transition"):
        interpreter.createcommand(name, ignored)
    for name in ("get_clocks", "all_clocks", "get_lib_cells", "get_pins", "get_cells", "get_nets"):
        interpreter.createcommand(name, stand_in)
    interpreter.createcommand("all_inputs", lambda *arguments: " ".join(
        "port:" + name for name, direction in bits.items() if direction == "input"))
    interpreter.createcommand("all_outputs", lambda *arguments: " ".join(
        "port:" + name for name, direction in bits.items() if direction == "output"))
    interpreter.eval('proc unknown {args} { error "command [lindex $args 0] is not understood" }')
    try:
        interpreter.eval(read_text(path))
    except tkinter.TclError as error:
        give_up(f"{path} does not run: {error}")
    if empty:
        give_up(f"{path}: {listed(set(empty))} match no port of the netlist")
    return clocks, budgets, held, outside


# Paths of this machine: absolute paths, and paths from an environment variable or a home folder
MACHINE_PATH = re.compile(r"""(?:^|(?<=[\s"'{(=,]))(/[\w.+-]+(?:/[\w.+-]+)+|\$\{?[A-Za-z_]\w*\}?/[\w.+/-]*|~/[\w.+/-]*)""")


def machine_paths(path):
    found = []
    try:
        with open(path, errors="replace") as stream:
            for number, line in enumerate(stream, 1):
                if "/" in line:
                    match = MACHINE_PATH.search(line)
                    if match:
                        found.append(f"{path.rsplit('/', 1)[-1]}:{number} names {match.group(1)}")
    except OSError as error:
        give_up(f"{path} could not be read: {error}")
    return found


# Geometry
def slabs(corners):
    edges = []
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif x0 != x1 and y0 != y1:
            give_up("the die has an edge that is neither horizontal nor vertical")
    heights = sorted({y for _, y in corners})
    result = []
    for bottom, top in zip(heights, heights[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            result.append((left, bottom, right, top))
    return result


def inside(box, pieces):
    x0, y0, x1, y1 = box
    bands = {}
    for left, bottom, right, top in pieces:
        bands.setdefault((bottom, top), []).append((left, right))
    reached = []
    for (bottom, top), spans in bands.items():
        if bottom < y1 - EPSILON and y0 + EPSILON < top:
            if not any(left - EPSILON <= x0 and x1 <= right + EPSILON for left, right in spans):
                return False
            reached.append((bottom, top))
    height = y0
    for bottom, top in sorted(reached):
        if bottom > height + EPSILON:
            return False
        height = max(height, top)
    return bool(reached) and height >= y1 - EPSILON


def covered(pieces, boxes):
    xs = sorted({value for piece in pieces for value in (piece[0], piece[2])} |
                {value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for piece in pieces for value in (piece[1], piece[3])} |
                {value for box in boxes for value in (box[1], box[3])})
    marked = set()
    for x0, y0, x1, y1 in boxes:
        for column in range(bisect.bisect_left(xs, x0), bisect.bisect_left(xs, x1)):
            for row in range(bisect.bisect_left(ys, y0), bisect.bisect_left(ys, y1)):
                marked.add((column, row))
    for x0, y0, x1, y1 in pieces:
        for column in range(bisect.bisect_left(xs, x0), bisect.bisect_left(xs, x1)):
            for row in range(bisect.bisect_left(ys, y0), bisect.bisect_left(ys, y1)):
                if (column, row) not in marked:
                    return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the block.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--liberty", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--text", action="append", default=[], metavar="FILE",
                        help="another view to search for paths of this machine")
    parser.add_argument("--allow", help="sign-off configuration whose unread inputs need no arcs")
    parser.add_argument("--top", default="dasyure_fpn")
    arguments = parser.parse_args()

    modes = {}
    for item in arguments.sdc:
        mode, _, path = item.partition("=")
        if not path:
            give_up(f"--sdc {item} is not MODE=FILE")
        modes[mode] = path
    libraries = []
    for item in arguments.liberty:
        mode, _, path = item.partition("=")
        if not path or mode not in modes:
            give_up(f"--liberty {item} names no mode with an --sdc")
        libraries.append((mode, path))
    if not libraries:
        give_up("no --liberty given")

    unread = set()
    if arguments.allow:
        try:
            with open(arguments.allow, "rb") as stream:
                configuration = tomllib.load(stream)
        except (OSError, tomllib.TOMLDecodeError) as error:
            give_up(f"{arguments.allow} could not be read: {error}")
        for entry in configuration.get("allow", []):
            if entry.get("what") == "unread_input":
                unread.update(entry.get("names", []))

    top = arguments.top
    order, ports = read_netlist(arguments.netlist, top)
    bits = port_bits(ports)
    signal_bits = {name: direction for name, direction in bits.items() if name not in SUPPLIES}
    print(f"Netlist: {len(ports)} ports, {len(bits)} bits in {top}")

    units, corners, def_pins, def_directions = read_def(arguments.def_path)
    pieces = slabs(corners)
    left = min(x for x, _ in corners)
    bottom = min(y for _, y in corners)
    width = (max(x for x, _ in corners) - left) / units
    height = (max(y for _, y in corners) - bottom) / units
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces) / units / units
    pieces = [((x0 - left) / units, (y0 - bottom) / units, (x1 - left) / units, (y1 - bottom) / units)
              for x0, y0, x1, y1 in pieces]
    print(f"Die: {width:.3f} x {height:.3f} um bounding box, {area:.3f} um2 in {len(pieces)} slabs")

    def in_microns(box):
        return tuple(round(value, 3) for value in
                     ((box[0] - left) / units, (box[1] - bottom) / units,
                      (box[2] - left) / units, (box[3] - bottom) / units))

    # LEF
    macro = read_lef(arguments.lef, top)
    size = macro["size"]
    report(size is not None and abs(size[0] - width) < 0.0005 and abs(size[1] - height) < 0.0005
           and macro["origin"] == (0.0, 0.0), "lef-size",
           f"SIZE {size[0]:.3f} BY {size[1]:.3f}, die {width:.3f} x {height:.3f}" if size else "no SIZE")

    wrong = []
    for name, direction in signal_bits.items():
        pin = macro["pins"].get(name)
        if pin is None:
            wrong.append(f"{name} (missing)")
        elif pin["direction"] != DIRECTIONS[direction]:
            wrong.append(f"{name} ({pin['direction']}, netlist {direction})")
    extra = set(macro["pins"]) - set(signal_bits) - set(SUPPLIES)
    wrong += [f"{name} (not in the netlist)" for name in extra]
    report(not wrong, "lef-ports", f"{len(signal_bits)} signal ports with their directions" if not wrong
           else f"{len(wrong)} wrong: {listed(wrong)}")

    outside = sorted(macro["layers"] - set(LAYERS))
    report(not outside, "lef-layers", f"geometry on {', '.join(sorted(macro['layers']))}" if not outside
           else f"geometry on {', '.join(outside)}, outside M1 to M7")

    problems = []
    for layer in LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        if not boxes:
            problems.append(f"{layer} has none")
            continue
        stray = [box for box in boxes if not inside(box, pieces)]
        if stray:
            problems.append(f"{layer} has {len(stray)} outside the die, "
                            f"first {' '.join(f'{value:.3f}' for value in stray[0])}")
        elif not covered(pieces, boxes):
            problems.append(f"{layer} leaves part of the die open")
    report(not problems, "lef-obstructions", f"{', '.join(LAYERS)} each cover the die and stay inside it"
           if not problems else "; ".join(problems))

    problems = []
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            problems.append(f"{name} missing")
            continue
        if pin["use"] != use or pin["direction"] != "INOUT":
            problems.append(f"{name} is {pin['direction']} {pin['use']}")
        layers = set(pin["shapes"])
        if layers != {SUPPLY_LAYER}:
            problems.append(f"{name} has shapes on {', '.join(sorted(layers)) or 'no layer'}")
            continue
        drawn = {in_microns(box) for box in def_pins.get(name, {}).get(SUPPLY_LAYER, set())}
        written = {tuple(round(value, 3) for value in box) for box in pin["shapes"][SUPPLY_LAYER]}
        if not drawn or drawn != written:
            problems.append(f"{name}: {len(written)} shapes on {SUPPLY_LAYER}, the DEF's pin has {len(drawn)}, "
                            f"{len(written ^ drawn)} differ")
    report(not problems, "lef-supplies",
           "VDD and VSS on the " + SUPPLY_LAYER + " bundles of the DEF, " +
           " and ".join(f"{len(macro['pins'][name]['shapes'][SUPPLY_LAYER])} shapes" for name in SUPPLIES)
           if not problems else "; ".join(problems))

    moved = []
    for name in signal_bits:
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        drawn = {layer: {in_microns(box) for box in boxes} for layer, boxes in def_pins.get(name, {}).items()}
        written = {layer: {tuple(round(value, 3) for value in box) for box in boxes}
                   for layer, boxes in pin["shapes"].items()}
        if not drawn or drawn != written:
            moved.append(name)
    report(not moved, "lef-pin-shapes", f"{len(signal_bits)} pins as placed in the DEF" if not moved
           else f"{len(moved)} differ from the DEF: {listed(moved)}")

    # SDC
    constraints = {mode: read_sdc(path, signal_bits) for mode, path in modes.items()}

    # Views that stand alone
    # A view may name no file outside itself: the chip team has no copy of
    # this machine's tools, kit or build folder.
    problems = [f"{path.rsplit('/', 1)[-1]} {fault}" for mode, path in modes.items()
                for fault in sorted(set(constraints[mode][3]))]
    viewed = [arguments.lef, arguments.netlist, *modes.values(), *(path for _, path in libraries), *arguments.text]
    for path in viewed:
        problems += machine_paths(path)
    report(not problems, "standalone", f"{len(viewed)} views source nothing and name no path of this machine"
           if not problems else f"{len(problems)} found: {listed(problems)}")

    # Liberty
    for mode, path in libraries:
        clocks, budgets, held, _ = constraints[mode]
        label = re.sub(r"\.lib$", "", path.rsplit("/", 1)[-1])
        attributes, children = read_liberty(path)
        types = {}
        for kind, names, inner, _ in children:
            if kind == "type" and names:
                types[names[0]] = inner
        cells = [child for child in children if child[0] == "cell" and child[1] == [top]]
        if len(cells) != 1:
            report(False, f"{label} cell", f"{len(cells)} cell groups named {top}")
            continue
        _, _, cell_attributes, cell_children = cells[0]

        try:
            cell_area = float(cell_attributes.get("area", "nan"))
        except ValueError:
            cell_area = float("nan")
        report(abs(cell_area - area) < 0.01, f"{label} area", f"{cell_area:.3f} um2, the die's L {area:.3f} um2")

        pins = {}
        arcs = {}
        wrong = []
        for kind, names, inner, grandchildren in cell_children:
            if kind == "pin" and names:
                pins[names[0]] = inner
                arcs[names[0]] = [group[2] for group in grandchildren if group[0] == "timing"]
            elif kind == "bus" and names:
                bus_arcs = [group[2] for group in grandchildren if group[0] == "timing"]
                declared = ports.get(names[0])
                kind_name = inner.get("bus_type")
                bus_type = types.get(kind_name, {})
                if declared is None or declared[1] is None:
                    wrong.append(f"{names[0]} (a bus, not in the netlist as one)")
                else:
                    msb, lsb = declared[1]
                    try:
                        shape = (int(bus_type.get("bit_width")), int(bus_type.get("bit_from")),
                                 int(bus_type.get("bit_to")))
                    except (TypeError, ValueError):
                        shape = None
                    if shape != (abs(msb - lsb) + 1, msb, lsb):
                        wrong.append(f"{names[0]} (type {kind_name} {shape}, netlist [{msb}:{lsb}])")
                    if inner.get("direction") != declared[0]:
                        wrong.append(f"{names[0]} ({inner.get('direction')}, netlist {declared[0]})")
                for member, member_inner, member_children in (
                        (group[1][0], group[2], group[3]) for group in grandchildren if group[0] == "pin"):
                    pins[member] = dict(member_inner)
                    pins[member].setdefault("direction", inner.get("direction"))
                    arcs[member] = bus_arcs + [group[2] for group in member_children if group[0] == "timing"]
        for name, direction in signal_bits.items():
            pin = pins.get(name)
            if pin is None:
                wrong.append(f"{name} (missing)")
            elif pin.get("direction") != direction:
                wrong.append(f"{name} ({pin.get('direction')}, netlist {direction})")
        wrong += [f"{name} (not in the netlist)" for name in set(pins) - set(signal_bits) - set(SUPPLIES)]
        report(not wrong, f"{label} ports", f"{len(signal_bits)} ports with their directions and bus widths"
               if not wrong else f"{len(wrong)} wrong: {listed(wrong)}")

        sources = {port for ports_of_clock in clocks.values() for port in ports_of_clock}
        unclocked = [port for port in sources if pins.get(port, {}).get("clock") != "true"]
        report(not unclocked, f"{label} clocks", f"{listed(sources)} marked as clocks" if not unclocked
               else f"{listed(unclocked)} not marked as clocks")

        def has_arc(name, clock, types_wanted):
            related = set(clocks.get(clock, []))
            return any(arc.get("timing_type") in types_wanted and arc.get("related_pin") in related
                       for arc in arcs.get(name, []))

        missing = []
        exempt = 0
        for name, entry in budgets["input"].items():
            if name in held or name in unread or name in sources:
                exempt += 1
                continue
            for clock in entry:
                if not has_arc(name, clock, ("setup_rising", "setup_falling")):
                    missing.append(f"{name} setup to {clock}")
                if not has_arc(name, clock, ("hold_rising", "hold_falling")):
                    missing.append(f"{name} hold to {clock}")
        count = len(budgets["input"]) - exempt
        report(not missing and count > 0, f"{label} input-arcs",
               f"setup and hold on {count} budgeted inputs ({exempt} held or unread)" if not missing and count
               else f"{len(missing)} missing: {listed(missing)}" if missing else "no budgeted input")

        missing = []
        for name, entry in budgets["output"].items():
            if name in held:
                continue
            for clock in entry:
                if not has_arc(name, clock, ("rising_edge", "falling_edge")) and not any(
                        arc.get("timing_type", "combinational") == "combinational" for arc in arcs.get(name, [])):
                    missing.append(f"{name} from {clock}")
        report(not missing and budgets["output"], f"{label} output-arcs",
               f"delay arcs on {len(budgets['output'])} budgeted outputs" if not missing and budgets["output"]
               else f"{len(missing)} missing: {listed(missing)}" if missing else "no budgeted output")

    finish()


if __name__ == "__main__":
    main()
