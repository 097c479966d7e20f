#!/usr/bin/env python3
# Register-paired equivalence of a netlist with the RTL (Yosys, yosys-abc)
#
#   python3 scripts/equiv_registers.py --platform DIR --work DIR NETLIST
#
# Flops, clock gates and macros are cut on both sides and paired by name, so
# the comparison is combinational and holds in every state, reachable or not.

import argparse
import json
import os
import re
import subprocess
import sys
import time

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


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--platform", required=True, help="derived platform with lib/NLDM")
parser.add_argument("--work", required=True)
parser.add_argument("--top", default="dasyure_fpn")
parser.add_argument("--files", default="rtl/files.f", help="RTL file list")
parser.add_argument("--models", default="scripts/equiv_cells.v", help="flop and clock-gate models")
parser.add_argument("--tie", action="append", default=["scan_en=0"], help="input held at a constant")
parser.add_argument("--drop-port", action="append", default=["scan_out"], help="output left out")
parser.add_argument("--reuse", action="store_true", help="take both sides as read by an earlier run in --work")
parser.add_argument("--time-limit", type=int, default=1800, help="seconds for the comparison")
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
library = os.path.join(args.platform, "lib", "NLDM")
flavours = ("L", "SL")
groups = ("AO", "INVBUF", "OA", "SIMPLE")


def library_file(pattern):
    names = [name for name in os.listdir(library) if re.fullmatch(pattern, name)]
    if len(names) != 1:
        give_up(f"expected one Liberty file like {pattern} in {library}, found {len(names)}")
    return os.path.join(library, names[0])


def yosys(name, script):
    path = os.path.join(args.work, name + ".ys")
    with open(path, "w") as stream:
        stream.write(script)
    log = os.path.join(args.work, name + ".log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        give_up(f"yosys {name} exit {result.returncode}, see {log}")


try:
    with open(args.files) as stream:
        rtl_files = stream.read().split()
    sequential = library_file(r"asap7sc7p5t_SEQ_LVT_SS_nldm_\d+\.lib(\.gz)?")
    macro = library_file(r"fakeram_256x128\.lib")
    cells = [library_file(rf"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_\d+\.lib(\.gz)?")
             for group in groups for flavour in flavours]
except OSError as error:
    give_up(str(error))

# reference: the RTL, flattened, memories as flops, enables and resets as logic
started = time.time()
if not args.reuse:
    yosys("reference", f"""
read_liberty -lib {sequential}
read_liberty -lib {macro}
read_slang --top {args.top} {' '.join(rtl_files)}
hierarchy -top {args.top}
proc
flatten
chformal -remove
delete t:$check
opt_clean
memory_collect
memory_map
opt_clean
dffunmap
techmap
opt_clean
write_json {args.work}/reference.json
""")

# netlist: Liberty functions for the logic, own models for the flops
if not args.reuse:
    yosys("netlist", "".join(f"read_liberty -ignore_miss_func {path}\n" for path in cells) + f"""
read_verilog -sv {args.models}
read_liberty -lib {macro}
read_verilog {args.netlist}
hierarchy -top {args.top}
proc
flatten
dffunmap
techmap
opt_clean
write_json {args.work}/netlist.json
""")
print(f"Read both sides in {time.time() - started:.0f} s")


def load(name):
    with open(os.path.join(args.work, name + ".json")) as stream:
        design = json.load(stream)
    return design["modules"][args.top]


reference = load("reference")
netlist = load("netlist")
FLOP_TYPES = ("$_DFF_P_", "$_DFF_N_")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def bit_names(module):
    """Every public name of every net bit, as NAME or NAME[INDEX]."""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if len(bits) == 1 and offset == 0 and not net.get("upto"):
                label = name
            else:
                index = offset + (len(bits) - 1 - position if net.get("upto") else position)
                label = f"{name}[{index}]"
            names.setdefault(bit, []).append(label)
    return names


def flop_names_netlist(module):
    """Netlist flops by the name of the cell that they model."""
    names = bit_names(module)
    flops = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        owners = [label[:-len(".state")] for label in names.get(cell["connections"]["Q"][0], [])
                  if label.endswith(".state")]
        if len(owners) != 1:
            give_up(f"netlist flop {cell_name} has no single owner cell")
        flops[FLOP_SUFFIX.sub("", owners[0])] = cell_name
    return flops


def array_shapes(wanted):
    """Inner element indices and widths of the netlist's NAME[ELEMENT][BIT] flops."""
    shapes = {}
    for name in wanted:
        found = re.fullmatch(r"(.*)\[(\d+)\]\[(\d+)\]", name)
        if found:
            elements, width = shapes.setdefault(found.group(1), (set(), [0]))
            elements.add(int(found.group(2)))
            width[0] = max(width[0], int(found.group(3)) + 1)
    return {prefix: (sorted(elements), width[0]) for prefix, (elements, width) in shapes.items()}


def netlist_label(label, shapes):
    """An RTL bit of a word that packs an unpacked dimension, as the netlist names it.

    Synthesis keeps an unpacked dimension as its own index, where Yosys packs it
    into the word with the left (lowest) element in the upper bits.
    """
    found = re.fullmatch(r"(.*)\[(\d+)\]", label)
    if not found or found.group(1) not in shapes:
        return label
    elements, width = shapes[found.group(1)]
    position = int(found.group(2))
    if position >= len(elements) * width:
        return label
    element = elements[len(elements) - 1 - position // width]
    return f"{found.group(1)}[{element}][{position % width}]"


def flop_names_reference(module, wanted):
    """RTL flops by the register bit that the netlist names, where it names one."""
    names = bit_names(module)
    shapes = array_shapes(wanted)
    flops = {}
    unnamed = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        labels = names.get(cell["connections"]["Q"][0], [])
        labels = labels + [netlist_label(label, shapes) for label in labels]
        matches = [label for label in labels if label in wanted]
        if matches:
            flops[matches[0]] = cell_name
        else:
            unnamed.append((labels[0] if labels else cell_name, cell_name))
    return flops, unnamed


def cut(module, flops, keep_ports):
    """Flops and instances of other modules become ports; constants tie inputs."""
    ports = {}
    for name, port in module["ports"].items():
        if name in keep_ports:
            ports[name] = port
    for name, cell_name in flops.items():
        connections = module["cells"].pop(cell_name)["connections"]
        ports[name + ".q"] = {"direction": "input", "bits": connections["Q"]}
        ports[name + ".d"] = {"direction": "output", "bits": connections["D"]}
        ports[name + ".c"] = {"direction": "output", "bits": connections["C"]}
    for cell_name in [name for name, cell in module["cells"].items() if not cell["type"].startswith("$")]:
        cell = module["cells"].pop(cell_name)
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            ports[f"{cell_name}.{pin}"] = {"direction": "input" if direction == "output" else "output",
                                           "bits": bits}
    module["ports"] = ports
    return module


def tie(module, name, value):
    bits = module["ports"][name]["bits"]
    replace = {bit: value for bit in bits}
    for cell in module["cells"].values():
        for pin, pin_bits in cell["connections"].items():
            cell["connections"][pin] = [replace.get(bit, bit) for bit in pin_bits]
    for port in module["ports"].values():
        port["bits"] = [replace.get(bit, bit) for bit in port["bits"]]
    del module["ports"][name]


# pairing
# A netlist flop "u_x.state[3]$_DFF_P_" stands for bit 3 of the RTL register
# u_x.state. An RTL flop that synthesis removed stays a free input on both sides and its
# own function is not compared, so a pass also shows that nothing paired
# depends on it. A netlist flop without a partner fails the check.
netlist_flops = flop_names_netlist(netlist)
reference_flops, reference_unnamed = flop_names_reference(reference, set(netlist_flops))
netlist_unpaired = sorted(set(netlist_flops) - set(reference_flops))
report(not netlist_unpaired, "pairing",
       f"{len(reference_flops)} flops paired, {len(netlist_unpaired)} netlist flops without a partner"
       + (f", such as {netlist_unpaired[:5]}" if netlist_unpaired else "")
       + f"; {len(reference_unnamed)} RTL flops removed by synthesis, free on both sides"
       + (f", such as {[label for label, _ in reference_unnamed[:5]]}" if reference_unnamed else ""))
if netlist_unpaired:
    finish()

kept = set(reference["ports"]) - set(args.drop_port)
missing = kept - set(netlist["ports"])
if missing:
    give_up(f"ports of the RTL missing in the netlist: {sorted(missing)}")
for module in (reference, netlist):
    for setting in args.tie:
        name, value = setting.split("=")
        tie(module, name, value)
kept -= {setting.split("=")[0] for setting in args.tie}
cut(reference, reference_flops, kept)
cut(netlist, {name: netlist_flops[name] for name in reference_flops}, kept)

next_bit = 1 + max(bit for cell in netlist["cells"].values() for bits in cell["connections"].values()
                   for bit in bits + [0] if isinstance(bit, int))
next_bit = max([next_bit] + [1 + bit for net in netlist["netnames"].values() for bit in net["bits"]
                             if isinstance(bit, int)])
for label, cell_name in reference_unnamed:
    # the removed flop's output alone, as an input of both sides
    cell = reference["cells"].pop(cell_name)
    reference["ports"][label + ".q"] = {"direction": "input", "bits": cell["connections"]["Q"]}
    netlist["ports"][label + ".q"] = {"direction": "input", "bits": [next_bit]}
    next_bit += 1

only_reference = sorted(set(reference["ports"]) - set(netlist["ports"]))
only_netlist = sorted(set(netlist["ports"]) - set(reference["ports"]))
report(not only_reference and not only_netlist, "cuts",
       f"{len(reference['ports'])} ports, flops and instance pins on both sides"
       + (f"; only in the RTL {only_reference[:5]}, only in the netlist {only_netlist[:5]}"
          if only_reference or only_netlist else ""))
if only_reference or only_netlist:
    finish()

for name, module in (("reference", reference), ("netlist", netlist)):
    with open(os.path.join(args.work, name + "_cut.json"), "w") as stream:
        json.dump({"modules": {args.top: module}}, stream)
    yosys(name + "_cut", f"""
read_json {args.work}/{name}_cut.json
hierarchy -top {args.top}
opt_clean
write_blif {args.work}/{name}.blif
""")

# comparison of next states, clock pins, macro and clock-gate pins and outputs
started = time.time()
log = os.path.join(args.work, "cec.log")
command = f"cec -T {args.time_limit} -C 100000 -v {args.work}/reference.blif {args.work}/netlist.blif"
with open(log, "w") as stream:
    result = subprocess.run(["yosys-abc", "-c", command], stdout=stream, stderr=subprocess.STDOUT)
elapsed = time.time() - started
with open(log) as stream:
    text = stream.read()
verdict = [line for line in text.splitlines() if re.search(r"equivalent|undecided", line, re.I)]
print(f"Comparison in {elapsed:.0f} s: {verdict[-1].strip() if verdict else 'no verdict'}")
for line in text.splitlines():
    if re.match(r"(Verification failed|Output |Input pattern)", line.strip()):
        print(line.strip()[:400])
equivalent = result.returncode == 0 and any(line.strip().startswith("Networks are equivalent")
                                            for line in verdict)
differing = re.findall(r"^Output (\S+): Value in Network1", text, re.M)
if equivalent:
    report(True, "equivalence", "every paired function is equal")
elif differing:
    report(False, "equivalence", f"the netlist differs at {', '.join(differing)}")
else:
    report(False, "equivalence", f"no verdict (yosys-abc exit {result.returncode}), see {log}")
finish()
