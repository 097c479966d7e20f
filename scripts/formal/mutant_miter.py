#!/usr/bin/env python3
# Mutant against the RTL at the pins of a unit (Yosys, yosys-abc)
#
#   python3 scripts/formal/mutant_miter.py CASE --platform DIR [--work DIR] [--timeout S]
#
# Only a proof by yosys-abc's dprove passes; a counterexample, a time-out or
# no verdict is a FAIL.

import argparse
import json
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time

OFFSET_STORE = ["rtl/fpn_sram_256x128.sv", "rtl/fpn_offset_store.sv"]
with open("rtl/files.f") as stream:
    BLOCK = stream.read().split()

READ_HIT = ("rtl/fpn_offset_store.sv", 115,
            "request_read & (request_read_beat[1:0] == 2'(q))", "request_read & 1'b1")
WORD0 = ("rtl/fpn_offset_store.sv", 172, "word0 <= 128'd0;", "word0 <= 128'd1 << 83;")
GATE_ENABLE = ("rtl/fpn_gradient_gate.sv", 110,
               "(window_valid | (|stage_valid) | rst)", "(1'b1 | (|stage_valid) | rst)")
BLEND_REQUESTS = ["reg last_blend_read = 0;", "reg last_blend_write = 0;",
                  "reg [9:0] last_read_beat = 0;", "reg [9:0] last_write_beat = 0;",
                  "always @(posedge clk) begin",
                  "  last_blend_read <= blend_read;",
                  "  last_blend_write <= blend_write;",
                  "  last_read_beat <= blend_read_beat;",
                  "  last_write_beat <= blend_write_beat;",
                  "end"]
# The correction read, the blend and the clear never meet on a macro
# (Dasyure-FPN interface, "Where requests meet"). The blend's requests reach
# the macros a cycle after its ports.
NEVER_MEET = ["!(read_enable && (last_blend_read || last_blend_write || clear_active))",
              "!(clear_active && (last_blend_read || last_blend_write))",
              "!(last_blend_read && last_blend_write && last_read_beat[1:0] == last_write_beat[1:0])"]

CASES = {
    # survivor 92: every quarter reads on a blend read
    "read_hit": {
        "top": "fpn_offset_store",
        "files": OFFSET_STORE,
        "change": [READ_HIT],
        "history": BLEND_REQUESTS,
        "assume": NEVER_MEET,
        # strengthening for the induction: the word-0 copies and beat counters agree
        "equal": ["word0", "beat_state", "beat_plus1"],
    },
    # survivor 103, first half: the gradient gate's clock enable held high
    "gate_enable": {
        "top": "fpn_gradient_gate",
        "files": ["rtl/fpn_clock_gate.sv", "rtl/fpn_gradient_gate.sv"],
        "change": [GATE_ENABLE],
        # The filter's residual comes 7 cycles after its window, which the
        # gate asserts in simulation ("gate and filter out of step").
        "history": ["reg [6:0] window_delay = 0;",
                    "always @(posedge clk) window_delay <= rst ? 7'd0 : {window_delay[5:0], window_valid};"],
        "fixed": {"scan_en": "1'b0"},
        "assume": ["residual_valid == window_delay[6]"],
        "when": {"accept_mask": "residual_valid"},
        # strengthening: the setting copies agree, and each stage agrees while
        # it holds a valid window
        "equal": ["local_*", "product*", "threshold", "negative_threshold", "lane_full_scale*",
                  "lane_threshold*", "lane_negative_threshold*", "stage_valid",
                  ("lane_sample*", "gold_held_stage_valid[0]"),
                  ("difference*", "gold_held_stage_valid[1]"), ("usable_flag*", "gold_held_stage_valid[1]"),
                  ("below_*", "gold_held_stage_valid[2]"), ("above_*", "gold_held_stage_valid[2]"),
                  ("unclipped", "gold_held_stage_valid[2]"),
                  ("stage_accept[[]0]", "gold_held_stage_valid[3]"),
                  ("stage_accept[[]1]", "gold_held_stage_valid[4]"),
                  ("stage_accept[[]2]", "gold_held_stage_valid[5]"),
                  ("stage_accept[[]3]", "gold_held_stage_valid[6]")],
    },
    # survivor 103, second half: the statistics take the mask only with
    # accept_valid. The copy sees an arbitrary mask whenever accept_valid is low.
    "stats_mask": {
        "top": "fpn_column_stats",
        "files": ["rtl/fpn_clock_gate.sv", "rtl/fpn_sram_256x128.sv", "rtl/fpn_column_stats.sv"],
        "change": [("rtl/fpn_column_stats.sv", 116,
                    "accept_valid & (|accept_mask[k * BANK_LANES +: BANK_LANES])",
                    "accept_valid & (|mask_seen[k * BANK_LANES +: BANK_LANES])"),
                   ("rtl/fpn_column_stats.sv", 128, "request_mask <= accept_mask;",
                    "request_mask <= mask_seen;"),
                   ("rtl/fpn_column_stats.sv", 94, "",
                    "(* anyseq *) logic [LANES-1:0] mask_other;\n"
                    "  logic [LANES-1:0] mask_seen;\n"
                    "  assign mask_seen = accept_valid ? accept_mask : mask_other;\n")],
        "fixed": {"scan_en": "1'b0"},
        # estimator updates, the pass and the clear never overlap (the unit's
        # own assertions)
        "assume": ["!(accept_valid && stats_request)",
                   "!(clear_active && (accept_valid || stats_request))"],
    },
    # the three survivors at the block's pins
    "block_word0": {"top": "dasyure_fpn", "files": BLOCK, "change": [WORD0],
                    "fixed": {"scan_en": "1'b0"}},
    "block_read_hit": {"top": "dasyure_fpn", "files": BLOCK, "change": [READ_HIT],
                       "fixed": {"scan_en": "1'b0"}},
    "block_gate_enable": {"top": "dasyure_fpn", "files": BLOCK, "change": [GATE_ENABLE],
                          "fixed": {"scan_en": "1'b0"}},
}

# Bad inputs, which must end in a counterexample: a case of the table above
# ("like") with some of its entries replaced
with open("tests/cases/mutant_proof_cases.json") as stream:
    CASES.update(json.load(stream))

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=sorted(CASES))
parser.add_argument("--platform", required=True, help="derived platform with lib/NLDM")
parser.add_argument("--work", default="build/formal")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for the proof")
args = parser.parse_args()
case = CASES[args.case]
if "like" in case:
    case = dict(CASES[case["like"]], **{key: value for key, value in case.items() if key != "like"})
    case["change"] = [tuple(change) for change in case["change"]]
work = os.path.abspath(os.path.join(args.work, args.case))
shutil.rmtree(work, ignore_errors=True)
os.makedirs(os.path.join(work, "mutant"))


def fail(detail):
    print(f"FAIL {args.case}: {detail}")
    print("0 passed, 1 failed")
    sys.exit(1)


# changed copy
mutant_files = []
for path in case["files"]:
    with open(path) as stream:
        lines = stream.read().split("\n")
    for name, line, old, new in case["change"]:
        if name != path:
            continue
        if old and old not in lines[line - 1]:
            fail(f"{path}:{line} does not hold '{old}'")
        lines[line - 1] = lines[line - 1].replace(old, new) if old else new + lines[line - 1]
    copy = os.path.join(work, "mutant", os.path.basename(path))
    with open(copy, "w") as stream:
        stream.write("\n".join(lines))
    mutant_files.append(copy)

library = os.path.join(os.path.abspath(args.platform), "lib", "NLDM")
boxes = [os.path.join(library, name) for name in sorted(os.listdir(library))
         if re.fullmatch(r"(asap7sc7p5t_SEQ_LVT_SS_nldm_\d+|fakeram_256x128)\.lib", name)]
if len(boxes) != 2:
    fail(f"clock-gate and macro Liberty files not found in {library}")


# Internal registers that must agree in both copies, each under a condition or
# always. They strengthen the induction and are proved with the outputs.
invariants = [entry if isinstance(entry, tuple) else (entry, None) for entry in case.get("equal", [])]


def read_side(files, name):
    return "\n".join([f"read_liberty -lib {path}" for path in boxes] + [
        f"read_slang --top {case['top']} {' '.join(os.path.abspath(path) for path in files)}",
        f"hierarchy -top {case['top']}",
        "proc", "flatten", "chformal -remove", "delete t:$check", "memory_collect", "memory_map", "opt_clean",
        f"rename {case['top']} {name}"])


script = "\n".join([
    read_side(case["files"], "gold"), "design -stash golden",
    read_side(mutant_files, "gate"), "design -copy-from golden -as gold gold",
    "miter -equiv -make_outputs -flatten gold gate miter",
    "hierarchy -top miter",
    "expose -evert t:fakeram_256x128"] +
    [f"expose w:{side}.{pattern}" for pattern, _ in invariants for side in ("gold", "gate")] + [
    "delete ICGx1_ASAP7_75t_L fakeram_256x128",
    f"write_rtlil {work}/miter.il", ""])
with open(os.path.join(work, "miter.ys"), "w") as stream:
    stream.write(script)
started = time.time()
result = subprocess.run(["yosys", "-q", "-l", f"{work}/miter.log", "-s", f"{work}/miter.ys"],
                        stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
if result.returncode != 0:
    fail(f"yosys exit {result.returncode}, see {work}/miter.log")

# miter ports
ports = {}
with open(f"{work}/miter.il") as stream:
    for line in stream:
        found = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)", line)
        if found:
            ports[found.group(3)] = (found.group(2), int(found.group(1) or 1))


def declare(name, width):
    return f"[{width - 1}:0] " if width > 1 else ""


# The clock gates keep their latch, so clk toggles every step of a global
# clock and s_axil_aclk every second one, their rising edges aligned.
harness = ["module harness;",
           "  (* gclk *) reg global_clock;",
           "  reg [1:0] phase = 0;",
           "  always @(posedge global_clock) phase <= phase + 2'd1;",
           "  wire clk = phase[0];",
           "  wire s_axil_aclk = phase[0] ^ phase[1];", ""]
connections = []
fixed = case.get("fixed", {})

# inputs, held for a clk cycle
for name, (direction, width) in sorted(ports.items()):
    if direction != "input" or not name.startswith("in_"):
        continue
    port = name[3:]
    if port in ("clk", "s_axil_aclk"):
        connections.append(f".{name}({port})")
    elif port in fixed:
        harness.append(f"  wire {declare(port, width)}{port} = {fixed[port]};")
        connections.append(f".{name}({port})")
    else:
        harness += [f"  (* anyseq *) wire {declare(port, width)}{port}_next;",
                    f"  reg {declare(port, width)}{port} = 0;",
                    f"  always @(posedge clk) {port} <= {port}_next;"]
        connections.append(f".{name}({port})")
harness += ["  " + line for line in case.get("history", [])]

# outputs
compared = []
for name, (direction, width) in sorted(ports.items()):
    if direction == "output" and name.startswith("gold_"):
        port = name[5:]
        for side in ("gold", "gate"):
            harness.append(f"  wire {declare(port, width)}{side}_{port};")
            connections.append(f".{side}_{port}({side}_{port})")
        compared.append(port)
held = []
for pattern, condition in invariants:
    names = sorted(name[len("gold."):] for name in ports
                   if name.startswith("gold.") and fnmatch.fnmatchcase(name[len("gold."):], pattern))
    if not names:
        fail(f"no register matches '{pattern}'")
    for name in names:
        direction, width = ports[f"gold.{name}"]
        label = re.sub(r"\W", "_", name)
        for side in ("gold", "gate"):
            wire = f"{side}_held_{label}"
            harness.append(f"  wire {declare(wire, width)}{wire};")
            connections.append(f".\\{side}.{name} ({wire})")
        held.append((label, condition))
harness.append("  wire trigger;")
connections.append(".trigger(trigger)")

# Shared macro model. The macros are cut out of both sides, and a read on
# either side returns a value common to both. Every write must be the same on
# both sides, which is asserted, so the model stands for any memory contents.
macros = sorted({name[len("gold."):-len(".rd_out")] for name in ports
                 if name.startswith("gold.") and name.endswith(".rd_out")})
for index, macro in enumerate(macros):
    pins = {}
    for side in ("gold", "gate"):
        for pin in ("clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out"):
            full = f"{side}.{macro}.{pin}"
            if full not in ports:
                fail(f"miter has no port {full}")
            wire = f"macro{index}_{side}_{pin}"
            pins[side, pin] = wire
            direction, width = ports[full]
            if pin == "rd_out":
                harness.append(f"  reg {declare(wire, width)}{wire} = 0;")
            else:
                harness.append(f"  wire {declare(wire, width)}{wire};")
            connections.append(f".\\{full} ({wire})")
    harness += [f"  (* anyseq *) wire [127:0] macro{index}_word;",
                "  always @(posedge clk) begin",
                f"    if ({pins['gold', 'ce_in']}) {pins['gold', 'rd_out']} <= macro{index}_word;",
                f"    if ({pins['gate', 'ce_in']}) {pins['gate', 'rd_out']} <= macro{index}_word;",
                "  end",
                "  always @* begin",
                f"    assert ({pins['gold', 'clk']} == clk && {pins['gate', 'clk']} == clk);",
                f"    assert (({pins['gold', 'ce_in']} & {pins['gold', 'we_in']}) == "
                f"({pins['gate', 'ce_in']} & {pins['gate', 'we_in']}));",
                f"    if ({pins['gold', 'ce_in']} & {pins['gold', 'we_in']})",
                f"      assert ({pins['gold', 'addr_in']} == {pins['gate', 'addr_in']} && "
                f"{pins['gold', 'wd_in']} == {pins['gate', 'wd_in']});",
                f"    if ({pins['gold', 'ce_in']} & {pins['gate', 'ce_in']})",
                f"      assert ({pins['gold', 'addr_in']} == {pins['gate', 'addr_in']});",
                "  end"]

harness += ["", "  miter u_miter (", "    " + ",\n    ".join(connections), "  );", "",
            "  always @* begin"]
harness += [f"    assume ({expression});" for expression in case.get("assume", [])]
for port in compared:
    condition = case.get("when", {}).get(port)
    check = f"assert (gold_{port} == gate_{port});"
    harness.append(f"    if ({condition}) {check}" if condition else f"    {check}")
for label, condition in held:
    check = f"assert (gold_held_{label} == gate_held_{label});"
    harness.append(f"    if ({condition}) {check}" if condition else f"    {check}")
harness += ["  end", "endmodule", ""]
with open(f"{work}/harness.sv", "w") as stream:
    stream.write("\n".join(harness))

# sequential model: clocks and latches as logic on the global clock, all
# flops starting at zero on both sides, then AIGER for yosys-abc
model = os.path.abspath("scripts/formal/icg_model.v")
with open(f"{work}/model.ys", "w") as stream:
    stream.write(f"""read_rtlil {work}/miter.il
read_verilog -sv {model}
read_verilog -formal {work}/harness.sv
prep -flatten -top harness
setundef -zero -init
memory_nordff
clk2fflogic
formalff -clk2ff
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
write_aiger -zinit -map {work}/model.aim {work}/model.aig
""")
result = subprocess.run(["yosys", "-q", "-l", f"{work}/model.log", "-s", f"{work}/model.ys"],
                        stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
if result.returncode != 0:
    fail(f"yosys exit {result.returncode}, see {work}/model.log")
print(f"{args.case}: {len(compared)} outputs and {len(held)} registers compared, "
      f"{len(macros)} macros shared, model in {time.time() - started:.0f} s")

# Every assertion is an output of the AIG and the assumptions its constraint;
# dprove tries register correspondence, induction and PDR in turn.
started = time.time()
try:
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {work}/model.aig; fold; strash; print_stats; dprove -v"],
                            capture_output=True, text=True, timeout=args.timeout)
    text = result.stdout + result.stderr
except subprocess.TimeoutExpired as expired:
    text = (expired.stdout or b"").decode(errors="replace") + "\nno verdict within the time limit\n"
elapsed = time.time() - started
with open(f"{work}/dprove.log", "w") as stream:
    stream.write(text)
if re.search(r"^Networks are equivalent", text, re.M):
    print(f"{args.case}: proved in {elapsed:.0f} s, see {work}/dprove.log")
    print(f"PASS {args.case}: the changed copy is equivalent at the unit's pins under the assumptions")
    print("1 passed, 0 failed")
    sys.exit(0)
if re.search(r"NOT EQUIVALENT|was asserted", text):
    lines = [line.strip() for line in text.splitlines() if re.search(r"NOT EQUIVALENT|was asserted", line)]
    fail(f"counterexample, the copies differ ({lines[-1]}), see {work}/dprove.log")
fail(f"undecided after {elapsed:.0f} s, not a proof, see {work}/dprove.log")
