include = "signoff/cce_slice.limits.toml"
design = "design.json"

[files]
synth = "build/cce_slice/synth/cce_slice.v"
def = "build/cce_slice/place/cce_slice.def"

[[mode]]
name = "func"
sdc = ["constraints/cce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_aresetn"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through synchronizers"
