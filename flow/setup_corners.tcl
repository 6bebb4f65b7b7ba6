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

# Read the late rising arrival of a pin in a scene, SS by default, in ps
proc late_arrival {pin {scene ss}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

# Name the clock trunk nets, those that drive no register or memory
proc clock_trunk_nets {} {
  set trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set is_leaf 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && ([[[$pin getInst] getMaster] isSequential] || [[[$pin getInst] getMaster] isBlock])} {
        set is_leaf 1
        break
      }
    }
    if {!$is_leaf} {
      lappend trunk_nets [$net getName]
    }
  }
  return $trunk_nets
}
