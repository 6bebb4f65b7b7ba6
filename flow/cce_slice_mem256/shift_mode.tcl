# cce_slice wide index memory shift constraints

# Read the derivative's shift constraints in place of the released ones
# The shared stage scripts name constraints/cce_slice.shift.sdc, whose
# memory derate leaves out the 256x256 macro. Sign-off times shift mode with
# the derivative's file, so the flow repairs hold in shift against the same
# 10% early derate of that macro.
set design_shift_sdc constraints/cce_slice_mem256.shift.sdc
if {[info commands read_released_sdc] eq ""} {
  rename read_sdc read_released_sdc
  proc read_sdc {args} {
    set index [lsearch -exact $args constraints/cce_slice.shift.sdc]
    if {$index >= 0} {
      lset args $index $::design_shift_sdc
    }
    uplevel 1 [list read_released_sdc {*}$args]
  }
}
