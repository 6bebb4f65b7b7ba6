# Hand-off constraints of one mode

source flow/handoff_setup.tcl
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_[string toupper $mode]_SDC)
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
  read_sdc $source_sdc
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

# Record the worst slack from the reset pins at each endpoint they reach
# A port's slack is that of its worst path only, so a reached register that
# the hand-off constraints time differently would not show there.
set reset_ports [get_ports {core_rst_n axil_aresetn}]
set reset_endpoints [get_fanout -from $reset_ports -endpoints_only]
if {[llength $reset_endpoints] == 0} {
  error "the reset pins reach no endpoint"
}
set reset_slacks [dict create]
foreach pin $reset_endpoints {
  dict set reset_slacks [get_full_name $pin] {INF INF}
}
foreach delay {max min} index {0 1} {
  set paths [find_timing_paths -from $reset_ports -path_delay $delay \
    -group_path_count [llength $reset_endpoints] -endpoint_path_count 1]
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set slacks [expr {[dict exists $reset_slacks $name] ? [dict get $reset_slacks $name] : {INF INF}}]
    set slack [get_property $path slack]
    if {[lindex $slacks $index] eq "INF" || $slack < [lindex $slacks $index]} {
      lset slacks $index $slack
    }
    dict set reset_slacks $name $slacks
  }
}
foreach name [lsort [dict keys $reset_slacks]] {
  lappend record [list reset $name {*}[dict get $reset_slacks $name]]
}
progress "[dict size $reset_slacks] endpoints reached from the reset pins"

lappend record [list worst [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
set record_file $work_dir/$mode.[expr {$checking ? "check" : "source"}].txt
set handle [open $record_file w]
puts $handle [join $record "\n"]
close $handle
progress "[llength $record] clocks, ports, reset endpoints and worst slacks recorded in $record_file"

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
  puts "PASS $mode: [llength $expected] clocks, port slacks, reset endpoint slacks and worst slacks equal with $handoff_sdc"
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

  # Parse the exceptions in a safe interpreter that returns their words
  # Each object query gives a list of kind and name pairs.
  proc written_list {args} {
    concat {*}$args
  }
  proc written_objects {kind args} {
    lmap name [lindex $args end] { list $kind $name }
  }
  proc objects_text {objects} {
    set queries [lmap object $objects { format {[get_%ss {%s}]} {*}$object }]
    return "\[list [join $queries "\\\n           "]\]"
  }
  set parser [interp create -safe]
  $parser alias list written_list
  foreach kind {port pin cell net clock} {
    $parser alias get_${kind}s written_objects $kind
  }
  set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
  foreach command $exception_commands {
    $parser alias $command list $command
  }

  # Cut the exceptions from the reset pins to the pins that they reach
  # The source constraints bound the reset pins to every register data pin,
  # which write_sdc names one by one. Pins outside the fanout of the reset
  # pins have no path from them, so leaving them out changes no timing.
  set reached [dict create]
  foreach pin $reset_endpoints {
    dict set reached [get_full_name $pin] 1
  }
  set reset_names [lmap port $reset_ports { get_full_name $port }]
  set commands {}
  set group {}
  foreach line $lines {
    lappend group $line
    if {[string index $line end] ne "\\"} {
      lappend commands $group
      set group {}
    }
  }
  if {[llength $group] > 0} {
    lappend commands $group
  }
  set compacted 0
  set kept_lines {}
  foreach group $commands {
    set command [join [lmap line $group { string trimright $line "\\" }] ""]
    if {[lindex [split [string trim $command]] 0] ni $exception_commands ||
        [catch {$parser eval $command} words] ||
        [set from_index [lsearch -exact $words -from]] < 0 ||
        [set to_index [lsearch -exact $words -to]] < 0} {
      lappend kept_lines {*}$group
      continue
    }
    set sources [lindex $words $from_index+1]
    set targets [lindex $words $to_index+1]
    set others [lmap object $sources {
      if {[lindex $object 0] eq "port" && [lindex $object 1] in $reset_names} continue
      set object
    }]
    if {[llength $others] > 0 || [lsort -unique [lmap object $targets { lindex $object 0 }]] ne "pin"} {
      lappend kept_lines {*}$group
      continue
    }
    set kept_targets [lmap object $targets {
      if {![dict exists $reached [lindex $object 1]]} continue
      set object
    }]
    if {[llength $kept_targets] == 0} {
      error "[lindex $words 0] from the reset pins names none of the [dict size $reached] endpoints that they reach"
    }

    # Write the exception again in the layout of write_sdc
    set text [lindex $words 0]
    foreach word [lrange $words 1 end] previous [lrange $words 0 end-1] {
      if {$previous eq "-to"} {
        append text " [objects_text $kept_targets]"
      } elseif {$previous in {-from -through}} {
        append text " [objects_text $word]"
      } elseif {$word in {-from -through -to}} {
        append text "\\\n    $word"
      } else {
        append text " $word"
      }
    }
    lappend kept_lines $text
    incr compacted
    progress "[lindex $words 0] from the reset pins cut from [llength $targets] to [llength $kept_targets] register pins"
  }
  progress "$compacted exceptions from the reset pins cut to the pins that they reach"
  if {$mode eq "func" && $compacted == 0} {
    error "no exception from the reset pins was cut in $handoff_sdc"
  }

  set handle [open $handoff_sdc w]
  puts $handle "# $design_top constraints, mode $mode"
  puts $handle "# Written from $source_sdc on the routed layout [file normalize $::env(HANDOFF_DATABASE)]."
  puts $handle "# Port delays with -reference_pin count from the clock arrival at that register's clock pin."
  if {$compacted > 0} {
    puts $handle "# Exceptions from the reset pins name only the register pins that those pins reach in this mode."
  }
  puts $handle [join $kept_lines "\n"]
  close $handle
  progress "$handoff_sdc written, [file size $handoff_sdc] bytes"
}
