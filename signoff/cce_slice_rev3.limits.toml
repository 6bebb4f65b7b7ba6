# Himachal-CCE revision 3, the low-power spin: the specification's limits

# Every limit of the released slice
include = "signoff/cce_slice.limits.toml"

# Power is judged on the bench's sustained workload, over the whole run, as
# for the released designs
[power]
workload = "test=workload"
from_ns = 0

# Power in that workload, stated macro power included: at most 180 mW, 13%
# under the released ECO's 207.6 mW
[[goal]]
figure = "power_mw"
max = 180.0
