include = "signoff/tso_top.limits.toml"
design = "build/eco/tso_top_eco.json"
patience = 4

[files]
synth = "build/tso_top/eco/synth.v"
def = "build/tso_top/eco/final.def"
gds = "build/tso_top/eco/final.gds"

# The revision changes only cells on failing paths of the base revision's routed layout.
[frozen]
start = "build/tso_top/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# axil_clk follows from core_clk in func.sdc, at twice its period
[[mode]]
name = "func"
sdc = ["constraints/tso_top/func.sdc"]
vars = { CORE_PERIOD_PS = "909.091" }

[[mode]]
name = "shift"
sdc = ["constraints/tso_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tso_top/capture.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the slice's revision, by its views at the new period
[[macro]]
name = "tso_slice"
lef = "build/tso_top/eco/views/tso_slice.lef"
gds = "build/tso_slice/eco/final.gds"
lib = { slow = "build/tso_top/eco/views/tso_slice_slow.lib", typical = "build/tso_top/eco/views/tso_slice_typical.lib", fast = "build/tso_top/eco/views/tso_slice_fast.lib" }
report = "build/signoff/tso_slice_eco/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# both resets are asserted by their sources at any time and pass through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized on its own clock"

# bits 95:80 of a post are reserved and ignored
[[allow]]
what = "unread_input"
names = ["s_post_data[80]", "s_post_data[81]", "s_post_data[82]", "s_post_data[83]", "s_post_data[84]", "s_post_data[85]", "s_post_data[86]", "s_post_data[87]", "s_post_data[88]", "s_post_data[89]", "s_post_data[90]", "s_post_data[91]", "s_post_data[92]", "s_post_data[93]", "s_post_data[94]", "s_post_data[95]"]
reason = "bits 95:80 of the send descriptor are reserved, and the unit ignores them"

# The slices' scan inputs come straight from the top's scan ports. In functional operation scan_en holds
# every scan flop on its data input, so nothing on scan_in is captured there.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in functional operation, so the slices' scan flops never capture scan_in; the shift mode times these paths on the scan clock"

# In capture mode the reset inputs stay asynchronous and reach only the first stages of their synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
to = ["u_core_reset_sync.first_n", "u_axil_reset_sync.first_n"]
modes = ["capture"]
reason = "asynchronous reset inputs, each into the first stage of its own two-stage synchronizer"

# sustained workload at 1.1 GHz: the base revision's 272 Gb/s at the shorter period
[[goal]]
figure = "bench_slice_gbps"
min = 281.6

[[goal]]
figure = "bench_slice_latency_cycles"
max = 10
