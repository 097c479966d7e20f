# Dasyure-FPN release 1.1: the CLIPPED register as an ECO on the 1.0 layout,
# with spare cells. The limits are 1.0's; the design is the patched copy of
# the RTL and testbench that make applies from eco/.
include = ["signoff/dasyure_fpn.limits.toml", "signoff/dasyure_fpn.power.toml", "signoff/dasyure_fpn.coverage.toml"]
design = "eco/design.json"

# Both clocks come from one PLL with their rising edges aligned, so paths
# between them are timed as synchronous and are no crossings.
related_clocks = [["clk", "s_axil_aclk"]]

[files]
synth = "build/eco/synth/dasyure_fpn.synth.v"
def = "build/flow/results/asap7/dasyure_fpn/eco/6_final.def"
gds = "build/flow/results/asap7/dasyure_fpn/eco/6_final.gds"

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

# The ECO starts from release 1.0's routed layout. It adds cells and changes
# connections, so the netlist and its logic differ, and the new cells stand
# on base layers that were filler before; those three kinds are not kept.
# The ECO removes no start cell but fillers under new cells, which the
# placement keep does not count (an except for them matches nothing); the
# goal cells_removed bounds them instead.
[frozen]
start = "build/flow/results/asap7/dasyure_fpn/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_stream_in.e1_frame*", "u_stream_in.e1_close*", "u_correction.e2_frame*", "u_correction.e2_close*",
          "u_correction.e3_clip_flags*", "u_correction.e3_frame_close*", "u_correction.e4_clipped*", "u_correction.e4_close*",
          "u_clip_count.*", "spare_*_flop"]
reason = "the ECO's registers and the spare flops are new sinks of the clock tree"

# The ECO's own targets (the ECO notes in runs/eco-1.rst derive the bounds).
# No start cell moves.
[[goal]]
figure = "cells_moved"
max = 0

# Only fillers under new cells go: a new cell w sites wide covers at most
# w + 1 fillers, and the new cells take 14,254 sites in 1,922 cells.
[[goal]]
figure = "cells_removed"
max = 16176

# Each rerouted net has a pin of a new cell (5,910 signal pins) or one of the
# 314 start-cell pins that the ECO reconnects (280 scan inputs and 34 data
# inputs).
[[goal]]
figure = "nets_rerouted"
max = 6224
