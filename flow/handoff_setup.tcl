# Hand-off setup

source $::env(FLOW_CONFIG)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
file mkdir $work_dir
set_thread_count $::env(HANDOFF_THREADS)

# Report a step's progress with the time since the session began
set stage_start [clock seconds]
proc progress {text} {
  puts "\[[expr {[clock seconds] - $::stage_start}] s\] $text"
}

# Read the technology and the cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Read the Liberty of one corner, or of several with define_corners first
# The memories have a typical view only, which serves every corner.
proc read_corner_libraries {corner {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach lib $::liberty_files {
    read_liberty {*}$options [string map [list _SS_ _${corner}_] $lib]
  }
  foreach lib $::macro_libs {
    read_liberty {*}$options $lib
  }
}
