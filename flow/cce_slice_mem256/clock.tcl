# cce_slice wide index memory clock tree

source flow/cce_slice_rev3/clock.tcl
