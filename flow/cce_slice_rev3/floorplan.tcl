# cce_slice revision 3 floorplan

# Take the die, macros, pins and grid of the released ECO as the grade does
source flow/cce_slice_1188/floorplan.tcl
