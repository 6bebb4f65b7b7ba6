# cce_slice wide index memory routing

source flow/cce_slice_compact/route.tcl
