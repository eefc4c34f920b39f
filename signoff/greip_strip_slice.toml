include = "signoff/greip_strip_slice.limits.toml"
design = "designs/greip_strip_slice.json"

[files]
synth = "build/strip/flow/slice/synth/greip_slice.v"
def = "build/strip/flow/slice/results/asap7/greip_slice/base/6_final.def"
gds = "build/strip/flow/slice/results/asap7/greip_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/greip_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/greip_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [-0.090, 0.35]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.090, 0.30]

[[timing.port]]
name = "halo_*"
modes = ["func"]
input_ns = [-0.090, 0.35]
output_ns = [-0.090, 0.35]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.090, 0.66]
output_ns = [-0.090, 0.66]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [-0.090, 0.66]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.090, 0.5]
output_ns = [-0.090, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.090, 2.5]
output_ns = [-0.090, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
