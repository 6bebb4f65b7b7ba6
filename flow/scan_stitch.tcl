# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set input_buffer_master [$db findMaster HB1xp67_ASAP7_75t_SL]

# Name the clock that each source pin or port starts
set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}

# Trace a clock pin back through buffers, inverters and clock gates to its clock
# A clock gate passes its clock on, so gated clocks join their master, but the
# divider's gate starts axil_clk, which the constraints name as a clock of its own.
proc clock_domain {clock_iterm} {
  set net [$clock_iterm getNet]
  set edge rise
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[dict exists $::clock_sources [$bterm getName]]} {
        return [list [dict get $::clock_sources [$bterm getName]] $edge]
      }
      return [list "port [$bterm getName]" $edge]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
    if {[dict exists $::clock_sources $pin_name]} {
      return [list [dict get $::clock_sources $pin_name] $edge]
    }
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master_name]} {
      set net [[$inst findITerm A] getNet]
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    } else {
      return [list "cell $pin_name" $edge]
    }
  }
  return [list none $edge]
}

# Give the half-perimeter of a net's pins and ports in um
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}
}

# Collect the scan flops with their places and clocks
set flops {}
set domain_sizes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_domain [$inst findITerm CLK]] clock edge
  if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  if {$clock eq "none" || [string match "cell *" $clock] || [string match "port *" $clock]} {
    error "scan flop [$inst getName] has no clock of the constraints ($clock)"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $x $y "$clock $edge"]
  dict incr domain_sizes "$clock $edge"
}
set flop_count [llength $flops]
set domains [lmap {domain size} [lsort -stride 2 -index 1 -integer -decreasing $domain_sizes] { set domain }]
progress "found $flop_count scan flops in [llength $domains] clock domains: [join [lmap {domain size} $domain_sizes { string cat "$domain $size" }] {, }]"

# Order flops along a serpentine that climbs one half of a strip and comes down the other
# The band height sqrt(3 A / n) keeps the sum of the band runs and the steps
# within each band least for flops spread evenly over an area A.
proc strip_order {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set flops [lsort -real -index 1 $flops]
  set middle [expr {[llength $flops] / 2}]
  set order {}
  foreach half [list [lrange $flops 0 $middle-1] [lrange $flops $middle end]] direction {up down} {
    if {[llength $half] == 0} {
      continue
    }
    set xs [lmap flop $half { lindex $flop 1 }]
    set ys [lmap flop $half { lindex $flop 2 }]
    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_min) * ([tcl::mathfunc::max {*}$ys] - $y_min))}]
    set band [expr {max(1.0, sqrt(3.0 * $area / [llength $half]))}]
    set keyed {}
    foreach flop $half {
      set row [expr {int(([lindex $flop 2] - $y_min) / $band)}]
      set along [expr {$row % 2 == 0 ? [lindex $flop 1] : -[lindex $flop 1]}]
      lappend keyed [list $row $along $flop]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $keyed]
    lappend order {*}[lmap item $keyed { lindex $item 2 }]
  }
  return $order
}

# Cut the flops into strips of equal count from west to east
set flops [lsort -real -index 1 $flops]
set strips {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend strips [lrange $flops $first $last]
}

# Give the western strip the western port pair
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend ports [list $chain [$box xMin]]
}
set ports [lmap port [lsort -integer -index 1 $ports] { lindex $port 0 }]

# Measure the nets that the stitching extends
set touched_nets {}
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm QN] getNet]
  if {$net ne "NULL"} {
    lappend touched_nets $net
  }
}
set length_before 0.0
foreach net $touched_nets {
  set length_before [expr {$length_before + [net_length $net]}]
}

# Find or make the net of an output pin
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each strip into a chain, domain by domain, with a lockup latch where the clock changes
# The latch opens while the launching clock is low, so the next domain takes
# the old bit on its edge, however late the launching clock arrives there.
set lines {}
set lockup_count 0
set new_nets {}
foreach strip $strips port $ports {
  set elements {}
  foreach domain $domains {
    lappend elements {*}[strip_order [lsearch -all -inline -index 3 -exact $strip $domain]]
  }
  set in_term [$block findBTerm "scan_in\[$port\]"]
  set port_net [$in_term getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_term connect $port_net
  }

  # Buffer scan_in at its pin, as the other inputs are
  # The buffer's delay also covers the first flop's hold, since the port's
  # minimum input delay is zero.
  set buffer [odb::dbInst_create $block $input_buffer_master "scan_input_$port"]
  set pin_box [$in_term getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}] [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_input_${port}_y"]
  [$buffer findITerm Y] connect $net
  lappend new_nets $port_net $net
  set parity 0
  set position 0
  set previous ""
  set chain_lines {}
  set chain_lockups 0
  foreach element $elements {
    lassign $element inst x y domain
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      set launch [lindex $previous 0]
      set name "scan_lockup_${port}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation [expr {round(($x + [lindex $previous 1]) / 2 * $dbu)}] [expr {round(($y + [lindex $previous 2]) / 2 * $dbu)}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      lappend new_nets $net
      [$latch findITerm Q] connect $net
      lappend chain_lines [list $port $position $name lockup {*}[lindex $previous 3] $parity]
      incr position
      incr chain_lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
    set parity [expr {1 - $parity}]
    lappend chain_lines [list $port $position [$inst getName] flop {*}$domain $parity]
    incr position
    set previous $element
  }

  # Drive scan_out from the last flop
  # The port's buffer keeps its place and takes the chain in place of its tie.
  set out_term [$block findBTerm "scan_out\[$port\]"]
  set out_net [$out_term getNet]
  set driver ""
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    set old_net $out_net
    $out_term disconnect
    $out_term connect $net
  }

  # Remove the tie that held the port low
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  set flops_in_chain [expr {$position - $chain_lockups}]
  lappend lines "chain $port scan_in\[$port\] scan_out\[$port\] flops $flops_in_chain lockups $chain_lockups parity $parity"
  lappend lines {*}[lmap line $chain_lines { join $line "\t" }]
  incr lockup_count $chain_lockups
  progress "chain $port: $flops_in_chain flops, $chain_lockups lockup latches, scan_out parity $parity"
}
global_connect

# Report the wire that the chains add
set length_after 0.0
foreach net [concat $touched_nets $new_nets] {
  set length_after [expr {$length_after + [net_length $net]}]
}
progress [format "stitched $chain_count chains, $lockup_count lockup latches, %.1f um of half-perimeter added" [expr {$length_after - $length_before}]]

# Write the chain list
# Each element line gives chain, position from scan_in, instance, kind, clock
# and edge, and the parity of its output against scan_in.
set chain_list $stage_dir/scan_chains.txt
set file [open $chain_list w]
puts $file "# chain position instance kind clock edge parity"
puts $file [join $lines "\n"]
close $file
progress "chain list written to $chain_list"
