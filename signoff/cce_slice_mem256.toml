include = "signoff/cce_slice_mem256.limits.toml"
design = "design_mem256.json"

# Revision 3 with the bar indexes on 256x256 macros, in the compact slot
name = "cce_slice-mem256"

# Build folders: the derivative's flow, the compact design's, and the updated kit
[vars]
MEM256_BUILD = "build/cce_slice_mem256"
COMPACT_BUILD = "build/cce_slice_compact"
KIT = "build/kit"

[files]
synth = "$MEM256_BUILD/synth/cce_slice.v"
def = "$MEM256_BUILD/final/cce_slice.def"
gds = "$MEM256_BUILD/final/cce_slice.gds"

# The derivative drops into the compact slot as built
[frozen]
start = "$COMPACT_BUILD/final/cce_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a memory derivative that the chip puts in the compact design's slot"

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

# Feed points of the chip grid on the M9 straps, the compact design's
# The workload and its window come from the locked limits.
[power]
sources.VDD = [["M9", 12.160, 9.651], ["M9", 12.160, 39.651], ["M9", 12.160, 69.651], ["M9", 12.160, 99.651], ["M9", 12.160, 129.651], ["M9", 12.160, 159.651], ["M9", 42.160, 9.651], ["M9", 42.160, 39.651], ["M9", 42.160, 69.651], ["M9", 42.160, 99.651], ["M9", 42.160, 129.651], ["M9", 42.160, 159.651], ["M9", 72.160, 9.651], ["M9", 72.160, 39.651], ["M9", 72.160, 69.651], ["M9", 72.160, 99.651], ["M9", 72.160, 129.651], ["M9", 72.160, 159.651], ["M9", 102.160, 9.651], ["M9", 102.160, 39.651], ["M9", 102.160, 69.651], ["M9", 102.160, 99.651], ["M9", 102.160, 129.651], ["M9", 102.160, 159.651], ["M9", 132.160, 9.651], ["M9", 132.160, 39.651], ["M9", 132.160, 69.651], ["M9", 132.160, 99.651], ["M9", 132.160, 129.651], ["M9", 132.160, 159.651], ["M9", 162.160, 9.651], ["M9", 162.160, 39.651], ["M9", 162.160, 69.651], ["M9", 162.160, 99.651], ["M9", 162.160, 129.651], ["M9", 162.160, 159.651], ["M9", 192.160, 9.651], ["M9", 192.160, 39.651], ["M9", 192.160, 69.651], ["M9", 192.160, 99.651], ["M9", 192.160, 129.651], ["M9", 192.160, 159.651], ["M9", 222.160, 9.651], ["M9", 222.160, 39.651], ["M9", 222.160, 69.651], ["M9", 222.160, 99.651], ["M9", 222.160, 129.651], ["M9", 222.160, 159.651], ["M9", 252.160, 9.651], ["M9", 252.160, 39.651], ["M9", 252.160, 69.651], ["M9", 252.160, 99.651], ["M9", 252.160, 129.651], ["M9", 252.160, 159.651], ["M9", 262.160, 9.651], ["M9", 262.160, 39.651], ["M9", 262.160, 69.651], ["M9", 262.160, 99.651], ["M9", 262.160, 129.651], ["M9", 262.160, 159.651]]
sources.VSS = [["M9", 7.160, 24.651], ["M9", 7.160, 54.651], ["M9", 7.160, 84.651], ["M9", 7.160, 114.651], ["M9", 7.160, 144.651], ["M9", 7.160, 174.651], ["M9", 37.160, 24.651], ["M9", 37.160, 54.651], ["M9", 37.160, 84.651], ["M9", 37.160, 114.651], ["M9", 37.160, 144.651], ["M9", 37.160, 174.651], ["M9", 67.160, 24.651], ["M9", 67.160, 54.651], ["M9", 67.160, 84.651], ["M9", 67.160, 114.651], ["M9", 67.160, 144.651], ["M9", 67.160, 174.651], ["M9", 97.160, 24.651], ["M9", 97.160, 54.651], ["M9", 97.160, 84.651], ["M9", 97.160, 114.651], ["M9", 97.160, 144.651], ["M9", 97.160, 174.651], ["M9", 127.160, 24.651], ["M9", 127.160, 54.651], ["M9", 127.160, 84.651], ["M9", 127.160, 114.651], ["M9", 127.160, 144.651], ["M9", 127.160, 174.651], ["M9", 157.160, 24.651], ["M9", 157.160, 54.651], ["M9", 157.160, 84.651], ["M9", 157.160, 114.651], ["M9", 157.160, 144.651], ["M9", 157.160, 174.651], ["M9", 187.160, 24.651], ["M9", 187.160, 54.651], ["M9", 187.160, 84.651], ["M9", 187.160, 114.651], ["M9", 187.160, 144.651], ["M9", 187.160, 174.651], ["M9", 217.160, 24.651], ["M9", 217.160, 54.651], ["M9", 217.160, 84.651], ["M9", 217.160, 114.651], ["M9", 217.160, 144.651], ["M9", 217.160, 174.651], ["M9", 247.160, 24.651], ["M9", 247.160, 54.651], ["M9", 247.160, 84.651], ["M9", 247.160, 114.651], ["M9", 247.160, 144.651], ["M9", 247.160, 174.651], ["M9", 267.160, 24.651], ["M9", 267.160, 54.651], ["M9", 267.160, 84.651], ["M9", 267.160, 114.651], ["M9", 267.160, 144.651], ["M9", 267.160, 174.651]]

# The released constraints with the 256x256 macro among the derated memories
[[mode]]
name = "func"
sdc = ["constraints/cce_slice_mem256.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_slice_mem256.shift.sdc"]

# The macro models also fail a run whose macro clock rises while ce_in is low
[[macro]]
name = "fakeram_256x128"
model = ["build/cce_slice_mem256/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/cce_slice_mem256/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/cce_slice_mem256/src/tb/models/fakeram7_256x256.sv"]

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


# ---------------------------------------------------------------------------
# Planted whole-set write faults, in the derivative's patched copy
# The set rule assertions of cce_bar_index fail the bars run first, and its
# stream comparison fails later. The cases of tests/cases/mem256 show each
# fault in the stream by their second tile.

# DR-50, the ways that a write keeps taken from the previous operation's read
[[fault]]
patch = "eco/mem256/faults/set_write_from_stale_read.patch"
fails = "bench:run/test=bars"

# The ways that a write keeps written as zeros
[[fault]]
patch = "eco/mem256/faults/set_write_zero_ways.patch"
fails = "bench:run/test=bars"

# DR-52, the cycle model's fault 8, a lookup that reads in the write cycle
# of the lookup before on the same sets
[[fault]]
patch = "eco/mem256/faults/set_read_in_write_cycle.patch"
fails = "bench:run/test=bars"

# DR-52, the cycle model's fault 9, the row of the operation before reused
# on the same set
[[fault]]
patch = "eco/mem256/faults/set_copy_reused.patch"
fails = "bench:run/test=bars"
