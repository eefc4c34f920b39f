include = "signoff/greip_strip_top.limits.toml"
design = "designs/greip_strip_top.json"

[files]
synth = "build/strip/flow/top/synth/greip_top.v"
def = "build/strip/flow/top/results/asap7/greip_top/base/6_final.def"
gds = "build/strip/flow/top/results/asap7/greip_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/greip_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/greip_top.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "greip_slice"
lef = "build/strip/flow/slice/views/greip_slice.lef"
gds = "build/strip/flow/slice/results/asap7/greip_slice/base/6_final.gds"
lib = { slow = "build/strip/flow/slice/views/greip_slice_slow.lib", typical = "build/strip/flow/slice/views/greip_slice_typical.lib", fast = "build/strip/flow/slice/views/greip_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer, so in shift the reset pin drives the reset pipeline directly"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "in the functional mode scan_en is 0, so the scan inputs reach only scan inputs that no flip-flop takes; the functional mode drops their setup check, which makes them look asynchronous"
