# Transmit segmentation ordering unit: crossbar, send-descriptor table, AXI4-Lite registers and four tso_slice blocks.
kind = "block"
kit = "asap7"

# planned size of the top's own logic is 16,000 cells; the ceiling is twice that
cells = 32000

[limits]
# the top's share of the 3% static drop per rail; tso_slice has the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 1.5

# clocks
[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.882352
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# any other clock that a mode defines
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# functional interfaces; each share holds for both directions of its interface
[[timing.port]]
name = ["s_eng*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["s_post_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["m_mac*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["m_cpl_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# shares of the clock that times each port: axil_clk, or core_clk for s_axil_aclken
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# test ports in functional mode, and every port in the test modes; the resets are asynchronous inputs
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: lowest egress rate of the four slices
[[goal]]
figure = "bench_slice_gbps"
min = 272.0

# longest first-beat latency of an in-order segment through an idle slice
[[goal]]
figure = "bench_slice_latency_cycles"
max = 10

# outline at RTL freeze: a 1.3:1 die around the four slices stacked on the east edge, each slice at 52%
# utilization, with the keep-out a fifth of the width beside the southern slice (574.24 x 441.72 um)
[[goal]]
figure = "die_area_um2"
max = 254000
