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
sdc = ["constraints/cce_slice_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_slice.shift.sdc"]

# The macro models also fail a run whose macro clock rises while ce_in is low
[[macro]]
name = "fakeram_256x128"
model = ["build/cce_slice_rev3/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/cce_slice_rev3/src/tb/macros/fakeram_256x64.sv"]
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
# Planted RTL faults, in the patched copy of revision 3

# DR-R10, a tile buffer gate whose enable misses the write cycle
# Every run fails at the first write into that bank, on the wrapper's
# assertion, which names the instance.
[[fault]]
patch = "eco/rev3/faults/tile_gate_misses_write.patch"
fails = "bench:run/test=workload"

# A memory gate open under its test pin, as mutant 17 of the revision
# The ports show nothing of it. The macro models named above fail sign-off's
# runs on it, and this fault holds the bench script's gate edge check, which
# binds into the design, to it as well.
[[fault]]
patch = "eco/rev3/faults/memory_gate_test_pin_inverted.patch"
command = "bash build/cce_slice_rev3/src/tb/run.sh verilator palette"
says = "the macro clock rose"

# Revision 2's faults, carried over with the copy's paths

# DR-12, clear before the last message leaves
[[fault]]
patch = "eco/rev3/faults/cache_clear_before_sent.patch"
fails = "bench:run/test=axil,seed=2"

# DR-12, clear before the emission
[[fault]]
patch = "eco/rev3/faults/cache_clear_before_emission.patch"
fails = "bench:run/test=axil,seed=2"

# DR-21, cache reset taken early
[[fault]]
patch = "eco/rev3/faults/cache_reset_first_cycle.patch"
fails = "bench:run/test=axil,seed=2"

# DR-15, lookups before the commit
[[fault]]
patch = "eco/rev3/faults/lookup_before_commit.patch"
fails = "bench:run/test=lap"

# DR-14, bar age limit
[[fault]]
patch = "eco/rev3/faults/bar_age_off_by_one.patch"
fails = "bench:run/test=lap"

# DR-14, no sweep after a commit
[[fault]]
patch = "eco/rev3/faults/no_sweep_after_commit.patch"
fails = "bench:run/test=lap"

# DR-16, raw pin at the divider hold
[[fault]]
patch = "eco/rev3/faults/divider_raw_pin.patch"
fails = "bench:run/test=reset_both,seed=5"

# DR-16, raw pin at the divider clock
[[fault]]
patch = "eco/rev3/faults/divider_gated_by_pin.patch"
fails = "bench:run/test=reset_core,seed=3"

# DR-17, divider held in both resets
[[fault]]
patch = "eco/rev3/faults/divider_held_in_both_resets.patch"
fails = "bench:run/test=reset_both,seed=5"

# Lookup decided in its fifth cycle
[[fault]]
patch = "eco/rev3/faults/bar_lookup_fifth_cycle.patch"
fails = "bench:run/test=bars"

# DR-13, glyph tag of 19 bits
[[fault]]
patch = "eco/rev3/faults/glyph_tag_19_bits.patch"
fails = "bench:run/test=glyph"

# DR-18, lookups in engine order
[[fault]]
patch = "eco/rev3/faults/lookup_first_ready.patch"
fails = "bench:run/test=bars"

# DR-19, lookups before the release
[[fault]]
patch = "eco/rev3/faults/lookup_before_release.patch"
fails = "bench:run/test=backpressure,seed=1"

# DR-1, cursors kept on a drop
[[fault]]
patch = "eco/rev3/faults/drop_keeps_cursor.patch"
fails = "bench:run/test=bars"

# DR-22, pixel ready without the reset gate
[[fault]]
patch = "eco/rev3/faults/pixel_ready_ungated.patch"
fails = "bench:run/test=reset_core,seed=3"

# Revision 2, GLYPH_OFF taken one tile late
# The revision's case files of over 1 MB are named, since a sign-off copy
# of a project this large keeps only small or committed files.
[[fault]]
patch = "eco/rev3/faults/glyph_off_one_tile_late.patch"
needs = ["tests/cases/rev2/*.hex"]
fails = "bench:run/test=glyph_control,seed=6"
