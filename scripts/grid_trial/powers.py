#!/usr/bin/env python3
# Instance powers for the grid trial from a sign-off power report
#
#   python3 powers.py OUT/power/instances.tsv MACRO_MW > powers.tcl
#
# MACRO_MW is added to each fakeram_256x128, as the sign-off configuration does.

import csv
import sys

report, macro_mw = sys.argv[1], float(sys.argv[2])
entries = []
with open(report) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        watts = float(row["total_w"])
        if row["cell"] == "fakeram_256x128":
            watts += macro_mw / 1000
        if watts > 0:
            entries.append("{%s} %.6e" % (row["instance"], watts))
print("set ::trial_watts [dict create %s]" % " ".join(entries))
