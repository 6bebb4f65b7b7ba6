# cce_slice wide index memory placement

source flow/cce_slice_compact/place.tcl
