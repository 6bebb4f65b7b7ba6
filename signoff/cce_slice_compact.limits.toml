# Himachal-CCE compact outline: the specification's limits

# Every limit of revision 3, its power goal included
include = "signoff/cce_slice_rev3.limits.toml"

# Outline: the chip's smaller slot, core 1.5 : 1, about 15% under the released
# 57,376 um2 of die
[[goal]]
figure = "die_area_um2"
max = 49000
