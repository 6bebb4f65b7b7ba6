# Hand-off constraints of one mode

source flow/handoff_setup.tcl
set mode $::env(HANDOFF_MODE)
set corners {SS TT FF}
set handoff_sdc $handoff_dir/$design_top.$mode.sdc
set checking [expr {[info exists ::env(HANDOFF_CHECK)] && $::env(HANDOFF_CHECK)}]

# Read every corner with its own wires
# The port delays then refer to the register whose clock arrival stays
# nearest the mean at every corner.
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner $corner
}
read_db $::env(HANDOFF_DATABASE)
proc read_wires {} {
  foreach corner $::corners {
    read_spef -corner $corner $::handoff_dir/${::design_top}_$corner.spef
  }
}
read_wires
progress "read [llength [[ord::get_db_block] getInsts]] instances and the wires at $corners"

# Read the constraints and read the wires again
# A load set after the wires is timed wrongly until they are read again.
set ::clock_tree_built 1
if {$checking} {
  read_sdc $handoff_sdc
} else {
  read_sdc constraints/$design_top.$mode.sdc
}
set_propagated_clock [all_clocks]
read_wires
progress "constraints read"
report_worst_slack -max
report_worst_slack -min

# Record the clocks and the worst slack at each port
set record {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set object [get_clocks $clock]
  lappend record [list clock $clock [get_property $object period] [$object waveform] \
    [lsort [lmap source [get_property $object sources] { get_full_name $source }]]]
}
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  lappend record [list port $port [get_property $object slack_max] [get_property $object slack_min]]
}
lappend record [list worst [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
set record_file $work_dir/$mode.[expr {$checking ? "check" : "source"}].txt
set handle [open $record_file w]
puts $handle [join $record "\n"]
close $handle
progress "[llength $record] clocks, ports and worst slacks recorded in $record_file"

# Compare the hand-off constraints with those they were written from
if {$checking} {
  set handle [open $work_dir/$mode.source.txt]
  set expected [split [string trim [read $handle]] "\n"]
  close $handle
  set failures 0
  foreach want $expected got $record {
    set same [expr {[llength $want] == [llength $got]}]
    foreach a $want b $got {
      if {!$same} break
      if {$a eq $b} {
        continue
      } elseif {[string is double -strict $a] && [string is double -strict $b] && ![string match -nocase *inf* "$a$b"]} {
        set same [expr {abs($a - $b) <= 1e-3 * max(1.0, abs($a))}]
      } else {
        set same [expr {$a eq $b}]
      }
    }
    if {!$same} {
      puts "FAIL $mode: written '$want', read back '$got'"
      incr failures
    }
  }
  if {$failures > 0} {
    error "$failures of [llength $expected] records differ in $handoff_sdc"
  }
  puts "PASS $mode: [llength $expected] clocks, port slacks and worst slacks equal with $handoff_sdc"
} else {
  # Write the constraints with every budget resolved
  set raw $work_dir/$design_top.$mode.written.sdc
  write_sdc -digits 4 $raw
  set handle [open $raw]
  set lines [split [read $handle] "\n"]
  close $handle

  # Name the driving cell without its library
  # The written line names the slow library, which another corner's session lacks.
  set lines [lmap line $lines {
    if {[string match "#*" $line]} continue
    regsub {^(set_driving_cell) -library \S+} $line {\1}
  }]
  set handle [open $handoff_sdc w]
  puts $handle "# $design_top constraints, mode $mode"
  puts $handle "# Written from constraints/$design_top.$mode.sdc on the routed layout [file normalize $::env(HANDOFF_DATABASE)]."
  puts $handle "# Port delays with -reference_pin count from the clock arrival at that register's clock pin."
  puts $handle [join $lines "\n"]
  close $handle
  progress "$handoff_sdc written"
}
