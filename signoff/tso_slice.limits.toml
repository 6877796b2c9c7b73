# Segment ordering slice, one per 200GbE port; hardened and placed four times in tso_top.
kind = "block"
kit = "asap7"

# planned size is 27,000 cells; the ceiling is twice that
cells = 54000

[limits]
# the slice's share of the 3% static drop per rail; tso_top has the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_128x64 = 1.2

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

# outline at RTL freeze: the slice at 52% utilization (432.97 x 89.91 um)
[[goal]]
figure = "die_area_um2"
max = 39000
