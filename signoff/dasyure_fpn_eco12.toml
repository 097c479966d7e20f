# Dasyure-FPN release 1.2: REVISION and the sticky clip flag, a metal-only
# ECO on the 1.1 layout built from its spare cells
include = ["signoff/dasyure_fpn.limits.toml", "signoff/dasyure_fpn.power.toml", "signoff/dasyure_fpn.coverage.toml"]
design = "eco/1.2/design.json"

# Both clocks come from one PLL with their rising edges aligned, so paths
# between them are timed as synchronous and are no crossings.
related_clocks = [["clk", "s_axil_aclk"]]

[files]
synth = "build/eco12/synth/dasyure_fpn.synth.v"
def = "build/flow/results/asap7/dasyure_fpn/eco12/6_final.def"
gds = "build/flow/results/asap7/dasyure_fpn/eco12/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Derived technology without M8, M9 and the vias above M7 (scripts/derive_tech.tcl), then the cells and the SRAM
[platform]
lef = [
    "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "build/platform/asap7_m7/lef/fakeram_256x128.lef",
]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after placement; the ECO stitches its own flops and the spare flops into the clk chains"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words on word addresses, so the two byte-address bits are not decoded"

# The ECO starts from release 1.1's routed layout and changes connections
# only, so netlist and logic differ. Every cell keeps its master and place,
# fillers included, and the grid's layers keep every shape.
[frozen]
start = "build/flow/results/asap7/dasyure_fpn/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "V5", "M7", "V6"]
reason = "a metal-only stepping: new masks for M1 to M5 and V0 to V4 alone"

# The ECO's own targets. No cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# A net is routed again when it gains or loses a pin: the 45 tapped nets,
# the patch's 72 new nets (67 inside it and 5 into the patched D pins), the
# 3 spare flops' outputs, and the tie net of each of the 14 groups used
# (runs/eco-2.rst).
[[goal]]
figure = "nets_rerouted"
max = 134
