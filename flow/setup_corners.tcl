# Flow setup at the slow and fast corners

set build_dir $::env(FLOW_BUILD_DIR)
source $::env(FLOW_CONFIG)
set_thread_count $thread_count

# Read the layout views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Read the slow and fast corners
# The memories have a typical view only, which serves both corners.
define_corners ss ff
set corner_libraries [dict create ss {} ff {}]
foreach lib $liberty_files {
  dict lappend corner_libraries ss $lib
  dict lappend corner_libraries ff [string map {_SS_ _FF_} $lib]
}
foreach lib $macro_libs {
  dict lappend corner_libraries ss $lib
  dict lappend corner_libraries ff $lib
}
dict for {corner libs} $corner_libraries {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# Time scan shift beside the functional mode at both corners
# Only the functional constraints drive placement and setup repair, but hold
# is repaired in both modes, since the reset pins reach the synchronizers in
# shift at once.
proc read_shift_mode {} {
  read_sdc -mode shift constraints/cce_slice.shift.sdc
  dict for {corner libs} $::corner_libraries {
    define_scene ${corner}_shift -mode shift -liberty $libs
  }
}

# Report a step's progress with the time since the stage began
set stage_start [clock seconds]
proc progress {text} {
  puts "\[[expr {[clock seconds] - $::stage_start}] s\] $text"
}

# Repair slew and load on the scan enable tree
# Both modes hold scan_en constant, which hides its nets' slews, and timing
# repair then sizes their cells down for area. The case values are lifted for
# the step and set again as the constraints give them.
proc repair_scan_enable {} {
  set scan_enable [get_ports scan_en]
  set_mode shift
  unset_case_analysis $scan_enable
  set_mode func
  unset_case_analysis $scan_enable
  repair_design
  set_case_analysis 0 $scan_enable
  set_mode shift
  set_case_analysis 1 $scan_enable
  set_mode func
}
