include = "signoff/cce_slice.limits.toml"
design = "design.json"

# Build folder of the flow; -D FLOW_BUILD=FOLDER judges another run
[vars]
FLOW_BUILD = "build/cce_slice"

[files]
synth = "$FLOW_BUILD/synth/cce_slice.v"
def = "$FLOW_BUILD/final/cce_slice.def"
gds = "$FLOW_BUILD/final/cce_slice.gds"

# Feed points of the chip grid on the M9 straps, 30 um apart on each rail,
# as the floorplan writes them to floorplan/power_sources.toml
[power]
sources.VDD = [["M9", 22.160, 9.651], ["M9", 22.160, 39.651], ["M9", 22.160, 69.651], ["M9", 22.160, 99.651], ["M9", 22.160, 129.651], ["M9", 22.160, 159.651], ["M9", 22.160, 189.651], ["M9", 52.160, 9.651], ["M9", 52.160, 39.651], ["M9", 52.160, 69.651], ["M9", 52.160, 99.651], ["M9", 52.160, 129.651], ["M9", 52.160, 159.651], ["M9", 52.160, 189.651], ["M9", 82.160, 9.651], ["M9", 82.160, 39.651], ["M9", 82.160, 69.651], ["M9", 82.160, 99.651], ["M9", 82.160, 129.651], ["M9", 82.160, 159.651], ["M9", 82.160, 189.651], ["M9", 112.160, 9.651], ["M9", 112.160, 39.651], ["M9", 112.160, 69.651], ["M9", 112.160, 99.651], ["M9", 112.160, 129.651], ["M9", 112.160, 159.651], ["M9", 112.160, 189.651], ["M9", 142.160, 9.651], ["M9", 142.160, 39.651], ["M9", 142.160, 69.651], ["M9", 142.160, 99.651], ["M9", 142.160, 129.651], ["M9", 142.160, 159.651], ["M9", 142.160, 189.651], ["M9", 172.160, 9.651], ["M9", 172.160, 39.651], ["M9", 172.160, 69.651], ["M9", 172.160, 99.651], ["M9", 172.160, 129.651], ["M9", 172.160, 159.651], ["M9", 172.160, 189.651], ["M9", 202.160, 9.651], ["M9", 202.160, 39.651], ["M9", 202.160, 69.651], ["M9", 202.160, 99.651], ["M9", 202.160, 129.651], ["M9", 202.160, 159.651], ["M9", 202.160, 189.651], ["M9", 232.160, 9.651], ["M9", 232.160, 39.651], ["M9", 232.160, 69.651], ["M9", 232.160, 99.651], ["M9", 232.160, 129.651], ["M9", 232.160, 159.651], ["M9", 232.160, 189.651], ["M9", 262.160, 9.651], ["M9", 262.160, 39.651], ["M9", 262.160, 69.651], ["M9", 262.160, 99.651], ["M9", 262.160, 129.651], ["M9", 262.160, 159.651], ["M9", 262.160, 189.651]]
sources.VSS = [["M9", 7.160, 24.651], ["M9", 7.160, 54.651], ["M9", 7.160, 84.651], ["M9", 7.160, 114.651], ["M9", 7.160, 144.651], ["M9", 7.160, 174.651], ["M9", 37.160, 24.651], ["M9", 37.160, 54.651], ["M9", 37.160, 84.651], ["M9", 37.160, 114.651], ["M9", 37.160, 144.651], ["M9", 37.160, 174.651], ["M9", 67.160, 24.651], ["M9", 67.160, 54.651], ["M9", 67.160, 84.651], ["M9", 67.160, 114.651], ["M9", 67.160, 144.651], ["M9", 67.160, 174.651], ["M9", 97.160, 24.651], ["M9", 97.160, 54.651], ["M9", 97.160, 84.651], ["M9", 97.160, 114.651], ["M9", 97.160, 144.651], ["M9", 97.160, 174.651], ["M9", 127.160, 24.651], ["M9", 127.160, 54.651], ["M9", 127.160, 84.651], ["M9", 127.160, 114.651], ["M9", 127.160, 144.651], ["M9", 127.160, 174.651], ["M9", 157.160, 24.651], ["M9", 157.160, 54.651], ["M9", 157.160, 84.651], ["M9", 157.160, 114.651], ["M9", 157.160, 144.651], ["M9", 157.160, 174.651], ["M9", 187.160, 24.651], ["M9", 187.160, 54.651], ["M9", 187.160, 84.651], ["M9", 187.160, 114.651], ["M9", 187.160, 144.651], ["M9", 187.160, 174.651], ["M9", 217.160, 24.651], ["M9", 217.160, 54.651], ["M9", 217.160, 84.651], ["M9", 217.160, 114.651], ["M9", 217.160, 144.651], ["M9", 217.160, 174.651], ["M9", 247.160, 24.651], ["M9", 247.160, 54.651], ["M9", 247.160, 84.651], ["M9", 247.160, 114.651], ["M9", 247.160, 144.651], ["M9", 247.160, 174.651], ["M9", 277.160, 24.651], ["M9", 277.160, 54.651], ["M9", 277.160, 84.651], ["M9", 277.160, 114.651], ["M9", 277.160, 144.651], ["M9", 277.160, 174.651]]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk to axil_clk"
