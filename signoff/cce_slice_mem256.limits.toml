# Himachal-CCE wide index memories: the specification's limits

# The derivative carries 256x256 index memories, whose stated power no
# included file gives, so every limit of the compact design is restated here
kind = "block"
kit = "asap7"

# Planned size is about 82,000 placed cells; the ceiling is twice that
cells = 164000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop and power at the slow corner, with the stated macro power: a
# 256x256 carries what the two 256x128 that it replaces carry
# Power is judged on the bench's sustained workload, over the whole run
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 8.0, fakeram_256x64 = 5.0, fakeram7_256x256 = 16.0 }
workload = "test=workload"
from_ns = 0

# Core clock, 1,066.5 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9376
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, core clock divided by two, and its forwarded copy
[[timing.clock]]
name = ["axil_clk", "axil_aclk"]
modes = ["func"]
period_ns = 1.8752
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Pixel input, west edge
[[timing.port]]
name = ["s_axis_pix_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Encoded stream, east edge
[[timing.port]]
name = ["m_axis_enc_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# AXI4-Lite, south edge, against the forwarded clock at its pin
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Clock, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Tile latency, first pixel to last output beat, at full input rate with the sink ready
[[goal]]
figure = "bench_max_tile_latency_cycles"
max = 8192

# Power in that workload, stated macro power included: at most 180 mW, as
# for revision 3
[[goal]]
figure = "power_mw"
max = 180.0

# Outline: the compact slot, core 1.5 : 1
[[goal]]
figure = "die_area_um2"
max = 49000
