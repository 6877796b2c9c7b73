include = "signoff/tso_slice.limits.toml"
design = "build/eco/tso_slice_eco.json"

[files]
synth = "build/tso_slice/eco/synth.v"
def = "build/tso_slice/eco/final.def"
gds = "build/tso_slice/eco/final.gds"

# The revision changes only cells on failing paths of the base revision's routed layout.
[frozen]
start = "build/tso_slice/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/tso_slice/func.sdc"]
vars = { CORE_PERIOD_PS = "909.091" }

[[mode]]
name = "shift"
sdc = ["constraints/tso_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tso_slice/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# slice port budgets, as in the base revision
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# the state bridge gathers these outputs of all four slices through a select into registers at the
# middle of the stack, so the top's side takes 45%
[[timing.port]]
name = ["cfg_ready", "cfg_rvalid", "cfg_rdata*"]
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["in_keep[0]"]
reason = "tkeep is contiguous from byte 0 and the slice stores the index of the last valid byte, so bit 0 is never needed"

# sustained workload at 1.1 GHz: the base revision's 272 Gb/s at the shorter period
[[goal]]
figure = "bench_slice_gbps"
min = 281.6

[[goal]]
figure = "bench_slice_latency_cycles"
max = 10
