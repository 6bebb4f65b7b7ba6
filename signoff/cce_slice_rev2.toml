include = "signoff/cce_slice.limits.toml"
design = "design_rev2.json"

# A configuration of the locked design goes by a variant of its name
name = "cce_slice-rev2"

# Build folders: the spare base, the revision on its route, and the updated
# kit. POWER_HALF names the half of the revision's workload that power is
# judged on. The run prints the window of each half, so -D
# POWER_HALF=glyph_off judges the half with GLYPH_OFF at 1.
[vars]
SPARE_BUILD = "build/cce_slice_spare"
REV2_BUILD = "build/cce_slice_rev2"
KIT = "build/kit"
POWER_HALF = "glyph_on"

# The revision's netlist is compared with the patched RTL as synthesized
[files]
synth = "$REV2_BUILD/synth/cce_slice.v"
def = "$REV2_BUILD/final/cce_slice.def"
gds = "$REV2_BUILD/final/cce_slice.gds"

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

# A metal-only change: every cell of the spare base, fill included, stays
[frozen]
start = "$SPARE_BUILD/final/cce_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "revision 2 wired from the spare base's spare cells, changing no cell"

# Feed points of the chip grid on the M9 straps, as released
[power]
workload = "test=glyph_workload"
from_ns = "${POWER_HALF}_from_ns"
to_ns = "${POWER_HALF}_to_ns"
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

# ---------------------------------------------------------------------------
# Planted RTL faults of the design review's cases, in the patched copy

# DR-12, clear before the last message leaves
[[fault]]
patch = "eco/rev2/faults/cache_clear_before_sent.patch"
fails = "bench:run/test=axil,seed=2"

# DR-12, clear before the emission
[[fault]]
patch = "eco/rev2/faults/cache_clear_before_emission.patch"
fails = "bench:run/test=axil,seed=2"

# DR-21, cache reset taken early
[[fault]]
patch = "eco/rev2/faults/cache_reset_first_cycle.patch"
fails = "bench:run/test=axil,seed=2"

# DR-15, lookups before the commit
[[fault]]
patch = "eco/rev2/faults/lookup_before_commit.patch"
fails = "bench:run/test=lap"

# DR-14, bar age limit
[[fault]]
patch = "eco/rev2/faults/bar_age_off_by_one.patch"
fails = "bench:run/test=lap"

# DR-14, no sweep after a commit
[[fault]]
patch = "eco/rev2/faults/no_sweep_after_commit.patch"
fails = "bench:run/test=lap"

# DR-16, raw pin at the divider hold
[[fault]]
patch = "eco/rev2/faults/divider_raw_pin.patch"
fails = "bench:run/test=reset_both,seed=5"

# DR-16, raw pin at the divider clock
[[fault]]
patch = "eco/rev2/faults/divider_gated_by_pin.patch"
fails = "bench:run/test=reset_core,seed=3"

# DR-17, divider held in both resets
[[fault]]
patch = "eco/rev2/faults/divider_held_in_both_resets.patch"
fails = "bench:run/test=reset_both,seed=5"

# Lookup decided in its fifth cycle
[[fault]]
patch = "eco/rev2/faults/bar_lookup_fifth_cycle.patch"
fails = "bench:run/test=bars"

# DR-13, glyph tag of 19 bits
[[fault]]
patch = "eco/rev2/faults/glyph_tag_19_bits.patch"
fails = "bench:run/test=glyph"

# DR-18, lookups in engine order
[[fault]]
patch = "eco/rev2/faults/lookup_first_ready.patch"
fails = "bench:run/test=bars"

# DR-19, lookups before the release
[[fault]]
patch = "eco/rev2/faults/lookup_before_release.patch"
fails = "bench:run/test=backpressure,seed=1"

# DR-1, cursors kept on a drop
[[fault]]
patch = "eco/rev2/faults/drop_keeps_cursor.patch"
fails = "bench:run/test=bars"

# DR-22, pixel ready without the reset gate
[[fault]]
patch = "eco/rev2/faults/pixel_ready_ungated.patch"
fails = "bench:run/test=reset_core,seed=3"

# Revision 2, GLYPH_OFF taken one tile late
# The copy of a project this large holds only small or committed files, so
# the revision's case files of over 1 MB are named.
[[fault]]
patch = "eco/rev2/faults/glyph_off_one_tile_late.patch"
needs = ["tests/cases/rev2/*.hex"]
fails = "bench:run/test=glyph_control,seed=6"
