# Flow setup

set build_dir $::env(FLOW_BUILD_DIR)
source $::env(FLOW_CONFIG)
set_thread_count $thread_count

# Read the layout views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Read the slow corner
foreach lib [concat $liberty_files $macro_libs] {
  read_liberty $lib
}

# Name the scan twin of a plain flop, or nothing where there is none
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

# Report a step's progress with the time since the stage began
set stage_start [clock seconds]
proc progress {text} {
  puts "\[[expr {[clock seconds] - $::stage_start}] s\] $text"
}
