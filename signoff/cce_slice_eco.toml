include = "signoff/cce_slice.limits.toml"
design = "design_eco.json"

# A second configuration of the locked design goes by a variant of its name
name = "cce_slice-eco"

# Build folders: the frozen flow, the ECO on its route, the updated kit, and
# the released RTL with the register port's patch
[vars]
FLOW_BUILD = "build/cce_slice"
ECO_BUILD = "build/cce_slice_eco"
KIT = "build/kit"
PORT_BUILD = "build/cce_slice_port"

# The ECO's netlist is compared with the patched RTL as synthesized
[files]
synth = "$PORT_BUILD/synth/cce_slice.v"
def = "$ECO_BUILD/final/cce_slice.def"
gds = "$ECO_BUILD/final/cce_slice.gds"

# Corners of the kit, extracted with the updated rules
# The rules raise coupling and fringe capacitance by 10% on M1 to M5 and by 6%
# on M6 and M7. Sign-off extracts every net, so the updated layer RC of the
# ECO's own estimates has no place here.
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

# The ECO keeps the frozen ports, pin shapes, pin order and outline
# Placement is not kept: the ban resizes about 28,000 cells and rebuilds about
# 3,700, and the grown ones move. scripts/compare_macros.py holds the macros
# to their frozen places instead.
[frozen]
start = "$FLOW_BUILD/final/cce_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "late kit update taken by ECO on the frozen route"

# Feed points of the chip grid on the M9 straps, as for the frozen layout
[power]
sources.VDD = [["M9", 12.160, 9.651], ["M9", 12.160, 39.651], ["M9", 12.160, 69.651], ["M9", 12.160, 99.651], ["M9", 12.160, 129.651], ["M9", 12.160, 159.651], ["M9", 12.160, 189.651], ["M9", 42.160, 9.651], ["M9", 42.160, 39.651], ["M9", 42.160, 69.651], ["M9", 42.160, 99.651], ["M9", 42.160, 129.651], ["M9", 42.160, 159.651], ["M9", 42.160, 189.651], ["M9", 72.160, 9.651], ["M9", 72.160, 39.651], ["M9", 72.160, 69.651], ["M9", 72.160, 99.651], ["M9", 72.160, 129.651], ["M9", 72.160, 159.651], ["M9", 72.160, 189.651], ["M9", 102.160, 9.651], ["M9", 102.160, 39.651], ["M9", 102.160, 69.651], ["M9", 102.160, 99.651], ["M9", 102.160, 129.651], ["M9", 102.160, 159.651], ["M9", 102.160, 189.651], ["M9", 132.160, 9.651], ["M9", 132.160, 39.651], ["M9", 132.160, 69.651], ["M9", 132.160, 99.651], ["M9", 132.160, 129.651], ["M9", 132.160, 159.651], ["M9", 132.160, 189.651], ["M9", 162.160, 9.651], ["M9", 162.160, 39.651], ["M9", 162.160, 69.651], ["M9", 162.160, 99.651], ["M9", 162.160, 129.651], ["M9", 162.160, 159.651], ["M9", 162.160, 189.651], ["M9", 192.160, 9.651], ["M9", 192.160, 39.651], ["M9", 192.160, 69.651], ["M9", 192.160, 99.651], ["M9", 192.160, 129.651], ["M9", 192.160, 159.651], ["M9", 192.160, 189.651], ["M9", 222.160, 9.651], ["M9", 222.160, 39.651], ["M9", 222.160, 69.651], ["M9", 222.160, 99.651], ["M9", 222.160, 129.651], ["M9", 222.160, 159.651], ["M9", 222.160, 189.651], ["M9", 252.160, 9.651], ["M9", 252.160, 39.651], ["M9", 252.160, 69.651], ["M9", 252.160, 99.651], ["M9", 252.160, 129.651], ["M9", 252.160, 159.651], ["M9", 252.160, 189.651], ["M9", 272.160, 9.651], ["M9", 272.160, 39.651], ["M9", 272.160, 69.651], ["M9", 272.160, 99.651], ["M9", 272.160, 129.651], ["M9", 272.160, 159.651], ["M9", 272.160, 189.651], ["M9", 282.160, 9.651], ["M9", 282.160, 39.651], ["M9", 282.160, 69.651], ["M9", 282.160, 99.651], ["M9", 282.160, 129.651], ["M9", 282.160, 159.651], ["M9", 282.160, 189.651]]
sources.VSS = [["M9", 7.160, 24.651], ["M9", 7.160, 54.651], ["M9", 7.160, 84.651], ["M9", 7.160, 114.651], ["M9", 7.160, 144.651], ["M9", 7.160, 174.651], ["M9", 37.160, 24.651], ["M9", 37.160, 54.651], ["M9", 37.160, 84.651], ["M9", 37.160, 114.651], ["M9", 37.160, 144.651], ["M9", 37.160, 174.651], ["M9", 67.160, 24.651], ["M9", 67.160, 54.651], ["M9", 67.160, 84.651], ["M9", 67.160, 114.651], ["M9", 67.160, 144.651], ["M9", 67.160, 174.651], ["M9", 97.160, 24.651], ["M9", 97.160, 54.651], ["M9", 97.160, 84.651], ["M9", 97.160, 114.651], ["M9", 97.160, 144.651], ["M9", 97.160, 174.651], ["M9", 127.160, 24.651], ["M9", 127.160, 54.651], ["M9", 127.160, 84.651], ["M9", 127.160, 114.651], ["M9", 127.160, 144.651], ["M9", 127.160, 174.651], ["M9", 157.160, 24.651], ["M9", 157.160, 54.651], ["M9", 157.160, 84.651], ["M9", 157.160, 114.651], ["M9", 157.160, 144.651], ["M9", 157.160, 174.651], ["M9", 187.160, 24.651], ["M9", 187.160, 54.651], ["M9", 187.160, 84.651], ["M9", 187.160, 114.651], ["M9", 187.160, 144.651], ["M9", 187.160, 174.651], ["M9", 217.160, 24.651], ["M9", 217.160, 54.651], ["M9", 217.160, 84.651], ["M9", 217.160, 114.651], ["M9", 217.160, 144.651], ["M9", 217.160, 174.651], ["M9", 247.160, 24.651], ["M9", 247.160, 54.651], ["M9", 247.160, 84.651], ["M9", 247.160, 114.651], ["M9", 247.160, 144.651], ["M9", 247.160, 174.651], ["M9", 267.160, 24.651], ["M9", 267.160, 54.651], ["M9", 267.160, 84.651], ["M9", 267.160, 114.651], ["M9", 267.160, 144.651], ["M9", 267.160, 174.651], ["M9", 287.160, 24.651], ["M9", 287.160, 54.651], ["M9", 287.160, 84.651], ["M9", 287.160, 114.651], ["M9", 287.160, 144.651], ["M9", 287.160, 174.651]]

[[mode]]
name = "func"
sdc = ["constraints/cce_slice_port.func.sdc"]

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

# Planted RTL faults of the design review's cases, which make carries into
# the patched copy

# DR-12, clear before the last message leaves
[[fault]]
patch = "tests/faults/cache_clear_before_sent.patch"
build = "make -s port-sources"
fails = "bench:run/test=axil,seed=2"

# DR-12, clear before the emission
[[fault]]
patch = "tests/faults/cache_clear_before_emission.patch"
build = "make -s port-sources"
fails = "bench:run/test=axil,seed=2"

# DR-21, cache reset taken early
[[fault]]
patch = "tests/faults/cache_reset_first_cycle.patch"
build = "make -s port-sources"
fails = "bench:run/test=axil,seed=2"

# DR-15, lookups before the commit
[[fault]]
patch = "tests/faults/lookup_before_commit.patch"
build = "make -s port-sources"
fails = "bench:run/test=lap"

# DR-14, bar age limit
[[fault]]
patch = "tests/faults/bar_age_off_by_one.patch"
build = "make -s port-sources"
fails = "bench:run/test=lap"

# DR-14, no sweep after a commit
[[fault]]
patch = "tests/faults/no_sweep_after_commit.patch"
build = "make -s port-sources"
fails = "bench:run/test=lap"

# DR-16, raw pin at the divider hold
[[fault]]
patch = "tests/faults/divider_raw_pin.patch"
build = "make -s port-sources"
fails = "bench:run/test=reset_both,seed=5"

# DR-16, raw pin at the divider clock
[[fault]]
patch = "tests/faults/divider_gated_by_pin.patch"
build = "make -s port-sources"
fails = "bench:run/test=reset_core,seed=3"

# DR-17, divider held in both resets
[[fault]]
patch = "tests/faults/divider_held_in_both_resets.patch"
build = "make -s port-sources"
fails = "bench:run/test=reset_both,seed=5"

# Lookup decided in its fifth cycle
[[fault]]
patch = "tests/faults/bar_lookup_fifth_cycle.patch"
build = "make -s port-sources"
fails = "bench:run/test=bars"

# DR-13, glyph tag of 19 bits
[[fault]]
patch = "tests/faults/glyph_tag_19_bits.patch"
build = "make -s port-sources"
fails = "bench:run/test=glyph"

# DR-18, lookups in engine order
[[fault]]
patch = "tests/faults/lookup_first_ready.patch"
build = "make -s port-sources"
fails = "bench:run/test=bars"

# DR-19, lookups before the release
[[fault]]
patch = "tests/faults/lookup_before_release.patch"
build = "make -s port-sources"
fails = "bench:run/test=backpressure,seed=1"

# DR-1, cursors kept on a drop
[[fault]]
patch = "tests/faults/drop_keeps_cursor.patch"
build = "make -s port-sources"
fails = "bench:run/test=bars"

# DR-22, pixel ready without the reset gate
[[fault]]
patch = "tests/faults/pixel_ready_ungated.patch"
build = "make -s port-sources"
fails = "bench:run/test=reset_core,seed=3"
