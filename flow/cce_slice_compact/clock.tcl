# cce_slice compact outline clock tree

source flow/cce_slice_rev3/clock.tcl
