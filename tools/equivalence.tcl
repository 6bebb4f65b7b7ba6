# Equivalence job for eqcheck

# Take the settings from the command line, as option and value pairs
set options [dict merge {-config flow/cce_slice/config.tcl -clocks {} -constants {} -remove {}} $argv]
foreach key {-work -netlist -stages -budget} {
  if {![dict exists $options $key]} {
    puts stderr "equivalence.tcl: $key is missing"
    exit 2
  }
}
set work_dir [dict get $options -work]
set input_dir $work_dir/inputs
source [dict get $options -config]

# Clear the results of an earlier run
file mkdir $input_dir
file delete -force {*}[glob -nocomplain $input_dir/* $work_dir/job.yaml $work_dir/report.json $work_dir/eqcheck.log]

# Copy the netlist without the removed outputs
# Each removed port goes from the port list and the declarations, and the pins
# that drove it are left open, so that the copy and the reference agree.
set handle [open [dict get $options -netlist]]
set netlist [read $handle]
close $handle
if {![regexp -indices {module\s+\S+\s*\(([^)]*)\);} $netlist -> port_range]} {
  puts stderr "equivalence.tcl: no port list in [dict get $options -netlist]"
  exit 2
}
set ports [lmap port [split [string range $netlist {*}$port_range] ,] {string trim $port}]
foreach port [dict get $options -remove] {
  set ports [lsearch -all -inline -exact -not $ports $port]
}
set netlist [string replace $netlist {*}$port_range [join $ports ",\n    "]]
foreach port [dict get $options -remove] {
  set declaration [format {^\s*output\s+(\[\d+:\d+\]\s+)?%s;\n} $port]
  set connection [format {\(\s*%s(\[\d+\])?\s*\)} $port]
  regsub -all -line $declaration $netlist "" netlist
  regsub -all $connection $netlist "()" netlist
  if {[regexp [format {\m%s\M} $port] $netlist]} {
    puts stderr "equivalence.tcl: $port is still in the netlist copy"
    exit 2
  }
}
set handle [open $input_dir/netlist.v w]
puts -nonewline $handle $netlist
close $handle
puts "equivalence: netlist copied to $input_dir/netlist.v without [join [dict get $options -remove] {, }]"

# List the slow corner libraries for the reference
set libraries [concat $liberty_files $macro_libs]
set handle [open $input_dir/libraries.txt w]
puts $handle [join $libraries "\n"]
close $handle

# Write the job
# An x of the reference may take any value, since the RTL reads past the end
# of some arrays and synthesis is free to fill those reads. With each x held
# free the search found no proof in 13 minutes.
proc yaml_list {names} {
  string cat {[} [join [lmap name $names {string cat ' $name '}] {, }] {]}
}
set constants [join [lmap {port value} [dict get $options -constants] {string cat "$port: $value"}] {, }]
set handle [open $work_dir/job.yaml w]
puts $handle "input_paths:"
puts $handle {  - ['inputs/reference.v', 'inputs/reference.v.boxes']}
puts $handle {  - ['inputs/netlist.v', 'inputs/reference.v.boxes']}
puts $handle "verilog_design1_top: '$design_top'"
puts $handle "verilog_design2_top: '$design_top'"
puts $handle "liberty_files: [yaml_list $libraries]"
puts $handle "mode: replace"
puts $handle "golden_x: dont_care"
puts $handle "coarse_cells: true"
puts $handle "clock: [yaml_list [dict get $options -clocks]]"
puts $handle "control_rule: off"
puts $handle "constants: {$constants}"
puts $handle "hints: [yaml_list [list [dict get $options -stages]]]"
puts $handle "threads: $thread_count"
puts $handle "budget_wall_s: [dict get $options -budget]"
puts $handle "report_json: 'report.json'"
puts $handle "log_file: 'eqcheck.log'"
close $handle
puts "equivalence: job written to $work_dir/job.yaml, [llength $libraries] libraries,\
  budget [dict get $options -budget] s"
