# Setup slack by unit

# Sort the endpoints within 100 ps of failing by the unit that holds them
set unit_slacks [dict create]
with_output_to_variable report_text {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100 -format end
}
foreach line [split $report_text "\n"] {
  if {![regexp {^\s*(\S+)\s.*\s(-?[\d.]+)\s+\((VIOLATED|MET)\)} $line -> endpoint slack]} {
    continue
  }
  if {![regexp {^\\?([ug]_[A-Za-z]+[A-Za-z_]*)} $endpoint -> unit]} {
    set unit top
  }
  dict lappend unit_slacks $unit $slack
}

# Report the worst slack, failing endpoints and their total for each unit, worst first
set rows {}
dict for {unit slacks} $unit_slacks {
  set failing [lmap slack $slacks { if {$slack < 0} { set slack } else { continue } }]
  lappend rows [list $unit [tcl::mathfunc::min {*}$slacks] [llength $failing] [tcl::mathop::+ 0.0 {*}$failing]]
}
puts "Setup slack by unit, endpoints within 100 ps"
puts [format "%-22s %10s %9s %12s" unit worst failing total]
foreach row [lsort -real -index 1 $rows] {
  puts [format "%-22s %10.1f %9d %12.1f" {*}$row]
}
