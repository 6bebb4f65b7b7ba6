# Clock skew and insertion report

set build_dir $::env(FLOW_BUILD_DIR)
source $::env(FLOW_CONFIG)
set_thread_count $thread_count

# Take the corner and the limits in ps from the command line's environment
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set corner [setting CLOCK_CORNER SS]
set layout [setting CLOCK_LAYOUT $build_dir/route/$design_top.odb]
set leaf_table [setting CLOCK_LEAF_TABLE ""]
set macro_pins [setting CLOCK_MACRO_PINS 0]
set limits [dict create \
  core_clk [list [setting CLOCK_INSERTION_MAX 380] [setting CLOCK_SKEW_MAX 60]] \
  axil_clk [list [setting CLOCK_DIVIDED_INSERTION_MAX 450] [setting CLOCK_SKEW_MAX 60]]]
puts "clock report at $corner on $layout"

# Read the views at this corner alone
# A divided clock would take another corner's latency up to its divider if
# several were loaded in one session.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Read the routed layout and extract its wires
read_db $layout
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "wires extracted"

# Measure the late rising arrival at each register and memory clock pin
# Clock gates and the divider gate drive clocks and are taps, not sinks.
set failed 0
dict for {clock bounds} $limits {
  lassign $bounds insertion_max skew_max
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set drives_clock 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [list $late [get_full_name $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL $clock reaches no register"
    incr failed
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
    $corner $clock [llength $arrivals] $earliest $latest $skew]
  puts "  earliest $earliest_pin"
  puts "  latest   $latest_pin"

  # Count the tree's levels on request: the cells from the clock port to each sink
  # A buffer or inverter is passed through its A pin, a clock gate through
  # its CLK pin. A walk that ends anywhere but at a port fails the report.
  if {[setting CLOCK_LEVELS 0]} {
    set block [ord::get_db_block]
    set depths [dict create]
    set lost {}
    foreach arrival $arrivals {
      set name [lindex $arrival 1]
      set slash [string last / $name]
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]}]
      set depth 0
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $depth < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          set net NULL
          break
        }
        set cell [$driver getInst]
        set through [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set input [$cell findITerm $through]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        incr depth
      }
      if {$net eq "NULL" || $depth >= 64} {
        lappend lost $name
      } else {
        dict incr depths $depth
      }
    }
    set counts [lsort -integer -stride 2 $depths]
    if {[llength $counts]} {
      puts [format "%s %s: tree levels %d to %d, sinks by level: %s" $corner $clock [lindex $counts 0] \
        [lindex $counts end-1] [join [lmap {level count} $counts { string cat $level : $count }] {, }]]
    }
    if {[llength $lost]} {
      puts [format "FAIL %s %s tree levels: %d sinks not traced to a port, first %s" $corner $clock [llength $lost] [lindex $lost 0]]
      incr failed
    }
  }
  if {$latest > $insertion_max} {
    puts [format "FAIL %s %s insertion %.1f ps over %.1f ps" $corner $clock $latest $insertion_max]
    incr failed
  } else {
    puts [format "PASS %s %s insertion %.1f ps within %.1f ps" $corner $clock $latest $insertion_max]
  }
  if {$skew > $skew_max} {
    puts [format "FAIL %s %s skew %.1f ps over %.1f ps" $corner $clock $skew $skew_max]
    incr failed
  } else {
    puts [format "PASS %s %s skew %.1f ps within %.1f ps" $corner $clock $skew $skew_max]
  }

  # List each macro clock pin against the registers' spread on request
  # Each pin shows its rising slew, and a macro behind a clock gate also the
  # gate's clock pin and delay.
  if {!$macro_pins} continue
  set block [ord::get_db_block]
  set registers {}
  set macros {}
  foreach arrival $arrivals {
    lassign $arrival late name
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macros [list $late $name $inst]
    } else {
      lappend registers $late
    }
  }
  if {[llength $macros] == 0} continue
  set registers [lsort -real $registers]
  set median [lindex $registers [expr {[llength $registers] / 2}]]
  set low [lindex $registers 0]
  set high [lindex $registers end]
  puts [format "%s %s: %d registers from %.1f to %.1f ps, median %.1f ps; %d macro clock pins" \
    $corner $clock [llength $registers] $low $high $median [llength $macros]]
  set outside 0
  foreach macro [lsort -index 1 $macros] {
    lassign $macro late name inst
    set gate_text ""
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]

    # Look through the tree builder's buffers below a gate on request
    set buffers 0
    if {[setting CLOCK_GATE_BUFFERS 0]} {
      while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input_net [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
        incr buffers
      }
    }
    if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      set gate_pin [get_pins [string map {[ \\[ ] \\]} [[$driver getInst] getName]]/CLK]
      with_output_to_variable text [list report_arrival -digits 3 $gate_pin]
      if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> gate_late]} {
        set gate_text [format ", gate clock pin %.1f ps, gate %.1f ps" $gate_late [expr {$late - $gate_late}]]
        if {$buffers} {
          set gate_text [format ", gate clock pin %.1f ps, gate and %d buffer %.1f ps" $gate_late $buffers \
            [expr {$late - $gate_late}]]
        }
      }
    }
    set slew [get_property [get_pins [string map {[ \\[ ] \\]} $name]] slew_max_rise]
    set inside [expr {$late >= $low && $late <= $high}]
    incr outside [expr {!$inside}]
    puts [format "  %-56s %.1f ps, %+.1f ps from the median, slew %.1f ps%s, %s" $name $late [expr {$late - $median}] \
      $slew $gate_text [expr {$inside ? "inside" : "outside"}]]
  }
  if {$outside} {
    puts [format "FAIL %s %s %d of %d macro clock pins outside the registers' %.1f to %.1f ps" $corner $clock \
      $outside [llength $macros] $low $high]
    incr failed
  } else {
    puts [format "PASS %s %s %d macro clock pins inside the registers' %.1f to %.1f ps" $corner $clock \
      [llength $macros] $low $high]
  }
}
# Write each leaf's sinks, arrival range and worst slew on request
# A leaf is the net on a register or memory clock pin, with its driver and
# the net above that driver.
if {$leaf_table ne ""} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\w+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    set slew [get_property $pin slew_max]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] - sinks earliest latest worst
      dict set leaves $name [list $clock [incr sinks] [expr {min($earliest, $late)}] [expr {max($latest, $late)}] [expr {max($worst, $slew)}]]
    } else {
      dict set leaves $name [list $clock 1 $late $late $slew]
    }
  }
  set file [open $leaf_table w]
  puts $file [join {leaf clock driver parent sinks earliest_ps latest_ps worst_slew_ps} "\t"]
  dict for {name record} $leaves {
    lassign $record clock sinks earliest latest worst
    set driver ""
    set parent ""
    set net [$block findNet $name]
    set output NULL
    if {$net ne "NULL"} {
      set output [$net getFirstOutput]
    }
    if {$output ne "NULL"} {
      set driver [[$output getInst] getName]
      set input [[$output getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set parent [[$input getNet] getName]
      }
    }
    puts $file [join [list $name $clock $driver $parent $sinks [format %.2f $earliest] [format %.2f $latest] [format %.2f $worst]] "\t"]
  }
  close $file
  puts "leaf table of [dict size $leaves] leaves written to $leaf_table"
}
exit [expr {$failed > 0}]
