# DTS sign-off limits

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# Macro power
# Liberty gives each macro 2.28 mW at an ungated 800 MHz clock. These add the rest of the specified 3 mW.
# The 256x64 macros are specified at 2 mW, which their Liberty figure already exceeds.
[power.macro_mw]
fakeram7_64x256 = 0.72
fakeram_256x128 = 0.72

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Functional port budgets
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["crd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["rx_in*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["rx_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["pay_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# Shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput
[[goal]]
figure = "bench_payload_rate_pct"
min = 95.0

# Outline fixed at RTL freeze: die 374.60 x 236.52 um
[[goal]]
figure = "die_area_um2"
min = 88599.0
max = 88601.0
