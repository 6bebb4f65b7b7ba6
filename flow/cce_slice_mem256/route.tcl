# cce_slice wide index memory routing

source flow/cce_slice_mem256/shift_mode.tcl
source flow/cce_slice_compact/route.tcl
