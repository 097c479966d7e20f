# Dasyure-FPN, one level: the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 80,000 cells at 8 lanes; this is a ceiling at twice that
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# The sign-off command adds this to each macro's own simulated power, so every
# fakeram_256x128 is charged at least the 4 mW that the specification assumes
# for a line-buffer or statistics macro. The offset and variance macros' 2 mW is
# charged the same way, because one master serves all 36.
[power]
macro_mw.fakeram_256x128 = 4.0

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "s_axil_aclk"
modes = ["func"]
period_ns = 1.3792
uncertainty_ns = [0.008, 0.020]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# pixel input from the abutting sensor-interface block
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# pixel output across the channel to demosaic
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# register interface on the 725 MHz clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# all other ports in functional mode: core reset and test ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# 8 samples a beat, one beat a cycle at 1.45 GHz
[[goal]]
figure = "bench_throughput_gpixel_s"
min = 11.6

[[goal]]
figure = "bench_latency_cycles"
max = 6

# Outline fixed at RTL freeze: the L's bounding box of 438.048 x 273.78 um,
# sized for 62% starting utilization over the L
[[goal]]
figure = "die_area_um2"
max = 119930
