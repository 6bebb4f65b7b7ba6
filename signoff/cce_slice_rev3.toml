include = "signoff/cce_slice_rev3.limits.toml"
design = "design_rev3.json"

# Revision 3 of the locked design goes by a variant of its name
name = "cce_slice-rev3"

# Build folders: the revision's flow, the released ECO that it keeps the
# outline of, and the updated kit
[vars]
REV3_BUILD = "build/cce_slice_rev3"
ECO_BUILD = "build/cce_slice_eco"
KIT = "build/kit"

# The revision's netlist is compared with the patched RTL as synthesized
[files]
synth = "$REV3_BUILD/synth/cce_slice.v"
def = "$REV3_BUILD/final/cce_slice.def"
gds = "$REV3_BUILD/final/cce_slice.gds"

# Corners of the kit, extracted with the updated rules
[[corner]]
name = "SS"
role = "slow"
rcx = "$KIT/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$KIT/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$KIT/rcx_patterns.rules"

# An all-layer spin in the released ECO's slot
# Placement is the revision's own. scripts/compare_macros.py holds every macro
# to its released place and orientation.
[frozen]
start = "$ECO_BUILD/final/cce_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "an all-layer spin that the chip takes in place of revision 2, in the released slot on the same grid"

# Feed points of the chip grid on the M9 straps, as released
# The workload and its window come from the locked limits.
[power]
sources.VDD = [["M9", 12.160, 9.651], ["M9", 12.160, 39.651], ["M9", 12.160, 69.651], ["M9", 12.160, 99.651], ["M9", 12.160, 129.651], ["M9", 12.160, 159.651], ["M9", 12.160, 189.651], ["M9", 42.160, 9.651], ["M9", 42.160, 39.651], ["M9", 42.160, 69.651], ["M9", 42.160, 99.651], ["M9", 42.160, 129.651], ["M9", 42.160, 159.651], ["M9", 42.160, 189.651], ["M9", 72.160, 9.651], ["M9", 72.160, 39.651], ["M9", 72.160, 69.651], ["M9", 72.160, 99.651], ["M9", 72.160, 129.651], ["M9", 72.160, 159.651], ["M9", 72.160, 189.651], ["M9", 102.160, 9.651], ["M9", 102.160, 39.651], ["M9", 102.160, 69.651], ["M9", 102.160, 99.651], ["M9", 102.160, 129.651], ["M9", 102.160, 159.651], ["M9", 102.160, 189.651], ["M9", 132.160, 9.651], ["M9", 132.160, 39.651], ["M9", 132.160, 69.651], ["M9", 132.160, 99.651], ["M9", 132.160, 129.651], ["M9", 132.160, 159.651], ["M9", 132.160, 189.651], ["M9", 162.160, 9.651], ["M9", 162.160, 39.651], ["M9", 162.160, 69.651], ["M9", 162.160, 99.651], ["M9", 162.160, 129.651], ["M9", 162.160, 159.651], ["M9", 162.160, 189.651], ["M9", 192.160, 9.651], ["M9", 192.160, 39.651], ["M9", 192.160, 69.651], ["M9", 192.160, 99.651], ["M9", 192.160, 129.651], ["M9", 192.160, 159.651], ["M9", 192.160, 189.651], ["M9", 222.160, 9.651], ["M9", 222.160, 39.651], ["M9", 222.160, 69.651], ["M9", 222.160, 99.651], ["M9", 222.160, 129.651], ["M9", 222.160, 159.651], ["M9", 222.160, 189.651], ["M9", 252.160, 9.651], ["M9", 252.160, 39.651], ["M9", 252.160, 69.651], ["M9", 252.160, 99.651], ["M9", 252.160, 129.651], ["M9", 252.160, 159.651], ["M9", 252.160, 189.651], ["M9", 272.160, 9.651], ["M9", 272.160, 39.651], ["M9", 272.160, 69.651], ["M9", 272.160, 99.651], ["M9", 272.160, 129.651], ["M9", 272.160, 159.651], ["M9", 272.160, 189.651], ["M9", 282.160, 9.651], ["M9", 282.160, 39.651], ["M9", 282.160, 69.651], ["M9", 282.160, 99.651], ["M9", 282.160, 129.651], ["M9", 282.160, 159.651], ["M9", 282.160, 189.651]]
sources.VSS = [["M9", 7.160, 24.651], ["M9", 7.160, 54.651], ["M9", 7.160, 84.651], ["M9", 7.160, 114.651], ["M9", 7.160, 144.651], ["M9", 7.160, 174.651], ["M9", 37.160, 24.651], ["M9", 37.160, 54.651], ["M9", 37.160, 84.651], ["M9", 37.160, 114.651], ["M9", 37.160, 144.651], ["M9", 37.160, 174.651], ["M9", 67.160, 24.651], ["M9", 67.160, 54.651], ["M9", 67.160, 84.651], ["M9", 67.160, 114.651], ["M9", 67.160, 144.651], ["M9", 67.160, 174.651], ["M9", 97.160, 24.651], ["M9", 97.160, 54.651], ["M9", 97.160, 84.651], ["M9", 97.160, 114.651], ["M9", 97.160, 144.651], ["M9", 97.160, 174.651], ["M9", 127.160, 24.651], ["M9", 127.160, 54.651], ["M9", 127.160, 84.651], ["M9", 127.160, 114.651], ["M9", 127.160, 144.651], ["M9", 127.160, 174.651], ["M9", 157.160, 24.651], ["M9", 157.160, 54.651], ["M9", 157.160, 84.651], ["M9", 157.160, 114.651], ["M9", 157.160, 144.651], ["M9", 157.160, 174.651], ["M9", 187.160, 24.651], ["M9", 187.160, 54.651], ["M9", 187.160, 84.651], ["M9", 187.160, 114.651], ["M9", 187.160, 144.651], ["M9", 187.160, 174.651], ["M9", 217.160, 24.651], ["M9", 217.160, 54.651], ["M9", 217.160, 84.651], ["M9", 217.160, 114.651], ["M9", 217.160, 144.651], ["M9", 217.160, 174.651], ["M9", 247.160, 24.651], ["M9", 247.160, 54.651], ["M9", 247.160, 84.651], ["M9", 247.160, 114.651], ["M9", 247.160, 144.651], ["M9", 247.160, 174.651], ["M9", 267.160, 24.651], ["M9", 267.160, 54.651], ["M9", 267.160, 84.651], ["M9", 267.160, 114.651], ["M9", 267.160, 144.651], ["M9", 267.160, 174.651], ["M9", 287.160, 24.651], ["M9", 287.160, 54.651], ["M9", 287.160, 84.651], ["M9", 287.160, 114.651], ["M9", 287.160, 144.651], ["M9", 287.160, 174.651]]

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

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0 (interface specification, register port)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axis_pix_tdata[24]", "s_axis_pix_tdata[25]", "s_axis_pix_tdata[26]", "s_axis_pix_tdata[27]", "s_axis_pix_tdata[28]", "s_axis_pix_tdata[29]", "s_axis_pix_tdata[30]", "s_axis_pix_tdata[31]"]
reason = "registers are word-aligned and address bits [1:0] are ignored; pixel bits [31:24] are ignored, as ClearCodec codes B, G and R only (interface specification, ports and registers)"

