# Clock branch balance with the memory gates on the global routes

# Route the trunk on its own layers and the rest globally
# The global routes foretell each leaf's routed arrival to about 3 ps, where
# the placement estimate that the tree is built on misses by up to 20.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
keep_nets_on_layers [memory_trunk_nets] M6-M7
global_route -allow_congestion
estimate_parasitics -global_routing
set block [ord::get_db_block]

# Map the buffers of the trees: each buffer's children, and the clock pins of each leaf buffer
# Clock gates and the divider are taps and are never resized here. A memory
# gate's macro clock pin counts as a clock pin of the buffer whose net the
# gate hangs on, so that the branch above it is sized with the macro in it.
set children [dict create]
set leaf_pins [dict create]
set parent_of [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set inst [$driver getInst]
  set name [$inst getName]
  dict set children $name {}
  set sinks {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set load [$pin getInst]
    set master [$load getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      dict lappend children $name [$load getName]
      dict set parent_of [$load getName] $name
    } elseif {[$master isBlock] || ([$master isSequential] && ![regexp {^ICG} [$master getName]])} {
      lappend sinks [string cat [$load getName] / [[$pin getMTerm] getName]]
    } elseif {[regexp {^ICG} [$master getName]]} {
      foreach gated [[[$load findITerm GCLK] getNet] getITerms] {
        if {[[[$gated getInst] getMaster] isBlock]} {
          lappend sinks [string cat [[$gated getInst] getName] / [[$gated getMTerm] getName]]
        }
      }
    }
  }
  if {[llength $sinks]} {
    set count [llength $sinks]
    dict set leaf_pins $name [list $count [lsort -unique [list [lindex $sinks 0] [lindex $sinks [expr {$count / 2}]] [lindex $sinks end]]]]
  }
}
progress "[dict size $children] clock buffers, [dict size $leaf_pins] of them leaves"

# Name the leaf buffers below a buffer
proc leaves_below {name} {
  set found {}
  if {[dict exists $::leaf_pins $name]} {
    lappend found $name
  }
  foreach child [dict get $::children $name] {
    lappend found {*}[leaves_below $child]
  }
  return $found
}

# Read a leaf's mean late arrival at SS and FF, and the worst slew at its pins at SS
proc leaf_timing {name} {
  lassign [dict get $::leaf_pins $name] count pins
  set slow 0.0
  set fast 0.0
  set slew 0.0
  foreach pin_name $pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set slow [expr {$slow + [late_arrival $pin ss]}]
    set fast [expr {$fast + [late_arrival $pin ff]}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  list [expr {$slow / [llength $pins]}] $slew [expr {$fast / [llength $pins]}]
}

# Find the median over the clock pins of a list of weighted arrivals
proc weighted_median {weighted} {
  set total [tcl::mathop::+ {*}[lmap item $weighted { lindex $item 1 }]]
  set running 0
  foreach item [lsort -real -index 0 $weighted] {
    incr running [lindex $item 1]
    if {2 * $running >= $total} {
      return [lindex $item 0]
    }
  }
}

# Time every leaf and find the aims, the medians over the clock pins at SS and FF
proc time_leaves {} {
  set ::leaf_arrival [dict create]
  set ::leaf_fast [dict create]
  set slow {}
  set fast {}
  dict for {name value} $::leaf_pins {
    lassign [leaf_timing $name] arrival slew arrival_fast
    dict set ::leaf_arrival $name $arrival
    dict set ::leaf_fast $name $arrival_fast
    lappend slow [list $arrival [lindex $value 0]]
    lappend fast [list $arrival_fast [lindex $value 0]]
  }
  set ::aim [weighted_median $slow]
  set ::aim_fast [weighted_median $fast]
  set arrivals [dict values $::leaf_arrival]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Sizes that a buffer may take, in the order that they are tried
# A late branch tries the larger SLVT sizes. An early one tries the smaller
# SLVT sizes and then RVT sizes from the largest down, which are about 25 ps
# slower at SS.
set branch_sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
proc branch_candidates {inst late} {
  regexp {^(BUF\w+)_ASAP7_75t_} [[$inst getMaster] getName] -> size
  set index [lsearch $::branch_sizes $size]
  if {$late} {
    set names [lmap size [lrange $::branch_sizes [expr {$index + 1}] end] { string cat $size _ASAP7_75t_SL }]
  } else {
    set names [lmap size [lreverse [lrange $::branch_sizes 0 [expr {$index - 1}]]] { string cat $size _ASAP7_75t_SL }]
    lappend names {*}[lmap size [lreverse $::branch_sizes] { string cat $size _ASAP7_75t_R }]
  }
  set masters {}
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL" && $name ne [[$inst getMaster] getName]} {
      lappend masters $master
    }
  }
  return $masters
}

# Resize the highest buffer whose whole branch lies on one side of the aim
# A branch is judged by the squared distance of its leaves from the aims at SS
# and FF, the FF distance scaled to SS, since a mix of flavours that suits SS
# can leave a branch off at FF. At most branch_samples leaves spread over the
# branch are timed. A size is kept only if it lowers that and keeps every slew
# within the bound, or within the slew that the branch had, where that was
# higher. The sizes are tried in order until the cost rises again past the
# best.
proc balance_branch {name} {
  set leaves [leaves_below $name]
  if {[llength $leaves] == 0} {
    return 0
  }
  set arrivals [lmap leaf $leaves { dict get $::leaf_arrival $leaf }]
  set early [expr {[tcl::mathfunc::max {*}$arrivals] < $::aim - $::balance_band}]
  set late [expr {[tcl::mathfunc::min {*}$arrivals] > $::aim + $::balance_band}]
  if {!$early && !$late} {
    set changed 0
    foreach child [dict get $::children $name] {
      incr changed [balance_branch $child]
    }
    return $changed
  }
  set inst [[ord::get_db_block] findInst $name]
  set first [$inst getMaster]
  set best $first
  set step [expr {max(1, [llength $leaves] / $::branch_samples)}]
  set sampled {}
  for {set index 0} {$index < [llength $leaves]} {incr index $step} {
    lappend sampled [lindex $leaves $index]
  }
  set slew_bound $::branch_slew_max
  foreach leaf $sampled {
    set slew_bound [expr {max($slew_bound, [lindex [leaf_timing $leaf] 1])}]
  }
  set scale [expr {$::aim / $::aim_fast}]
  set best_cost 0.0
  foreach leaf $sampled {
    set best_cost [expr {$best_cost + ([dict get $::leaf_arrival $leaf] - $::aim) ** 2 \
      + ($scale * ([dict get $::leaf_fast $leaf] - $::aim_fast)) ** 2}]
  }
  set last_cost $best_cost
  foreach master [branch_candidates $inst $late] {
    $inst swapMaster $master
    set cost 0.0
    set slew_max 0.0
    foreach leaf $sampled {
      lassign [leaf_timing $leaf] arrival slew arrival_fast
      set cost [expr {$cost + ($arrival - $::aim) ** 2 + ($scale * ($arrival_fast - $::aim_fast)) ** 2}]
      set slew_max [expr {max($slew_max, $slew)}]
    }
    if {$slew_max <= $slew_bound && $cost < 0.9 * $best_cost} {
      set best $master
      set best_cost $cost
    } elseif {$cost > $last_cost && $best ne $first} {
      break
    }
    set last_cost $cost
  }
  $inst swapMaster $best
  set changed [expr {$best ne $first}]

  # Time the branch again and balance below it
  if {$changed} {
    foreach leaf $leaves {
      lassign [leaf_timing $leaf] arrival slew arrival_fast
      dict set ::leaf_arrival $leaf $arrival
      dict set ::leaf_fast $leaf $arrival_fast
    }
  }
  foreach child [dict get $::children $name] {
    incr changed [balance_branch $child]
  }
  return $changed
}

# Balance once from the roots down
# Repeated passes moved the estimated spread by under a picosecond and then
# widened it, since each new size loads the net above it.
set balance_band 6.0
set branch_slew_max 50.0
set branch_samples 24
set roots [lmap name [dict keys $children] { if {[dict exists $parent_of $name]} continue; set name }]
lassign [time_leaves] earliest latest
progress [format "leaves arrive %.1f to %.1f ps at SS on the global routes, aim %.1f ps" $earliest $latest $aim]
set changed 0
foreach root $roots {
  incr changed [balance_branch $root]
}
lassign [time_leaves] earliest latest
progress [format "%d buffers resized, leaves arrive %.1f to %.1f ps, aim %.1f ps" $changed $earliest $latest $aim]
