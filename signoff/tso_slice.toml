include = "signoff/tso_slice.limits.toml"
design = "designs/tso_slice.json"

[files]
synth = "build/tso_slice/synth/synth.v"
def = "build/tso_slice/final.def"
gds = "build/tso_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tso_slice/func.sdc"]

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

# slice port budgets: the top registers most slice pins beside the slice, so its side takes a
# clock-to-output, the wire and the skew between the two trees (25%); mac_ pins run on to the
# top's own MAC ports, whose budget is 45%, plus the port buffer strip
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

# tkeep is contiguous from byte 0, so the slice keeps only the index of the last valid byte, for which
# bit 0 carries nothing
[[allow]]
what = "unread_input"
names = ["in_keep[0]"]
reason = "tkeep is contiguous from byte 0 and the slice stores the index of the last valid byte, so bit 0 is never needed"
