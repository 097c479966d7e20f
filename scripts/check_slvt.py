#!/usr/bin/env python3
# SLVT share of the standard cells in a DEF
#
#   python3 scripts/check_slvt.py DEF
#
# Every component counts but the physical-only cells (FILLER*, TAPCELL*,
# DECAP*) and the fakeram macros. The flavour is the master's suffix.

import re
import sys

LIMIT = 35.0
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
MACROS = ("fakeram_",)
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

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


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def give_up(detail):
    report(False, "run", detail)
    finish()


if len(sys.argv) != 2:
    print("usage: check_slvt.py DEF", file=sys.stderr)
    sys.exit(1)
path = sys.argv[1]

# COMPONENTS section
declared = None
body = []
sections = 0
try:
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.split("#", 1)[0]
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    sections += 1
                continue
            if re.match(r"\s*END\s+COMPONENTS\b", line):
                break
            if re.match(r"\s*COMPONENTS\b", line):
                sections += 1
                break
            body.append(line)
        else:
            if declared is not None:
                give_up(f"{path}: the COMPONENTS section has no END COMPONENTS")
except OSError as error:
    give_up(f"{path} could not be read: {error}")
if declared is None:
    give_up(f"{path} has no COMPONENTS section")
if sections > 1:
    give_up(f"{path} opens a second COMPONENTS section before the first ends")

masters = []
for number, statement in enumerate(" ".join(body).split(";")[:-1], 1):
    words = statement.split()
    if len(words) < 3 or words[0] != "-" or (len(words) > 3 and words[3] != "+"):
        give_up(f"{path}: component {number} does not parse: '{' '.join(words)[:120]}'")
    masters.append(words[2])
if " ".join(body).split(";")[-1].strip():
    give_up(f"{path}: text after the last component does not parse: '{' '.join(body).split(';')[-1].strip()[:120]}'")
if len(masters) != declared:
    give_up(f"{path}: COMPONENTS {declared} declared, {len(masters)} found")

# Flavours
tally = {name: 0 for name in FLAVOURS.values()}
physical = 0
macros = 0
unknown = {}
for master in masters:
    if master.startswith(MACROS):
        macros += 1
    elif master.startswith(PHYSICAL):
        physical += 1
    else:
        match = SUFFIX.search(master)
        if match:
            tally[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
cells = sum(tally.values())
print(f"Components: {declared} in {path}; {plural(cells, 'standard cell')} counted, "
      f"{plural(physical, 'filler, tap or decap cell')} and {plural(macros, 'fakeram macro')} left out")
print("Flavours: " + ", ".join(f"{name} {count}" for name, count in tally.items()))

if unknown:
    report(False, "masters", f"{plural(sum(unknown.values()), 'component')} of masters with no flavour suffix: " +
           ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:10]))
if cells == 0:
    report(False, "slvt", "no standard cells to count")
else:
    share = 100.0 * tally["SLVT"] / cells
    report(share <= LIMIT, "slvt", f"{share:.2f}% SLVT ({tally['SLVT']} of {cells} cells); "
           f"the specification allows {LIMIT:.0f}%")

finish()
