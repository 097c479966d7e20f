#!/usr/bin/env python3
# Bump feeds for the grid trial from the sign-off power file
#
#   python3 sources.py signoff/dasyure_fpn.power.toml > sources.tcl

import re
import sys

text = open(sys.argv[1]).read()
nets = []
for net in ("VDD", "VSS"):
    block = re.search(r"sources\.%s\s*=\s*\[(.*?)\n\]" % net, text, re.S)
    if block is None:
        sys.exit("sources.py: no sources for %s in %s" % (net, sys.argv[1]))
    points = re.findall(r'\["M7",\s*([\d.]+),\s*([\d.]+)\]', block.group(1))
    if not points:
        sys.exit("sources.py: no M7 points for %s" % net)
    nets.append("%s {%s}" % (net, " ".join("{%s %s}" % point for point in points)))
print("set ::trial_sources [dict create %s]" % " ".join(nets))
