# Hand-off scan chain list

source flow/handoff_setup.tcl
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
progress "read [llength [$block getInsts]] instances"

# Read the chain list that placement wrote
set reference_file $::env(HANDOFF_CHAINS)
set handle [open $reference_file]
set reference_lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^#|^\s*$}]
close $handle
set reference_chains [dict create]
set reference_elements [dict create]
foreach line $reference_lines {
  if {[lindex $line 0] eq "chain"} {
    dict set reference_chains [lindex $line 1] $line
  } else {
    lassign [split $line "\t"] chain position name kind clock edge parity
    dict lappend reference_elements $chain [list $name $kind $clock $edge $parity]
  }
}
progress "[dict size $reference_chains] chains in $reference_file"

# Tell whether a net comes from an input port through buffers alone
proc from_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Find the scan elements that a net reaches through buffers and inverters
# Hold repair puts delay cells into the chains, so each step may pass several.
# An AND with scan_mode on its B input, which holds a scan output low outside
# test mode, passes the chain in test mode and counts as a buffer.
proc scan_loads {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF[HL]} $master] && $pin eq "SI"} {
      lappend found [list flop $inst $parity]
    } elseif {[regexp {^DLL} $master] && [string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      lappend found [list lockup $inst $parity]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next $parity]
      }
    } elseif {[regexp {^AND2} $master] && $pin eq "A" && [from_port [[$inst findITerm B] getNet] scan_mode]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next $parity]
      }
    } elseif {[regexp {^INV} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next [expr {1 - $parity}]]
      }
    }
  }
  return $found
}

# Trace each chain from its scan input to its scan output
set traced_lines {}
set failures 0
dict for {chain header} $reference_chains {
  set scan_in [lindex $header 2]
  set scan_out [lindex $header 3]
  set net [[$block findBTerm $scan_in] getNet]
  set parity 0
  set elements {}
  while {1} {
    set loads [scan_loads $net $parity]
    if {[llength $loads] != 1} {
      error "chain $chain: [llength $loads] scan loads after [llength $elements] elements ($loads)"
    }
    lassign [lindex $loads 0] kind object parity
    if {$kind eq "port"} {
      if {$object ne $scan_out} {
        error "chain $chain ends at $object, not $scan_out"
      }
      break
    }
    if {$kind eq "flop"} {
      set parity [expr {1 - $parity}]
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
    lappend elements [list [$object getName] $kind $parity]
    if {$net eq "NULL"} {
      error "chain $chain: [$object getName] drives nothing"
    }
  }

  # Compare with placement's list and take its clock columns
  set reference [dict get $reference_elements $chain]
  set flops [llength [lsearch -all -index 1 $elements flop]]
  set lockups [llength [lsearch -all -index 1 $elements lockup]]
  set header_traced "chain $chain $scan_in $scan_out flops $flops lockups $lockups parity $parity"
  if {$header_traced ne $header} {
    puts "FAIL chain $chain: traced '$header_traced', listed '$header'"
    incr failures
  }
  set lines [list $header_traced]
  set position 0
  foreach element $elements listed $reference {
    lassign $element name kind element_parity
    lassign $listed listed_name listed_kind clock edge listed_parity
    if {$name ne $listed_name || $kind ne $listed_kind || $element_parity ne $listed_parity} {
      puts "FAIL chain $chain position $position: traced '$name $kind $element_parity', listed '$listed_name $listed_kind $listed_parity'"
      incr failures
      break
    }
    lappend lines [join [list $chain $position $name $kind $clock $edge $element_parity] "\t"]
    incr position
  }
  lappend traced_lines {*}$lines
  progress "chain $chain: $flops flops and $lockups lockup latches from $scan_in to $scan_out, output parity $parity"
}
if {$failures > 0} {
  error "$failures differences between the traced chains and $reference_file"
}

# Write the traced list
set chain_list $handoff_dir/$design_top.scan_chains.txt
set handle [open $chain_list w]
puts $handle "# Scan chains of $design_top, traced in the routed layout"
puts $handle "# Each chain line gives its ports and counts and the parity of scan_out against scan_in."
puts $handle "# Each element line gives chain, position from scan_in, instance, kind (flop or"
puts $handle "# lockup latch), clock, active edge, and the parity of its output against scan_in."
puts $handle [join $traced_lines "\n"]
close $handle
puts "PASS [dict size $reference_chains] chains traced as listed, $chain_list written"
