# cce_slice revision 3 clock tree

source flow/setup_corners.tcl

# Read the placement
set stage_dir $build_dir/cts
read_db $build_dir/place/$design_top.odb
set ::clock_tree_built 0
read_sdc -mode func $design_sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read [llength [$block getInsts]] instances"

# Estimate the clock wires on the M6 and M7 trunk
set_wire_rc -clock -layers {M6 M7}

# Find each macro's clock gate
# The gates stay on the tree while it is built. The tree builder treats
# each as a tap, as it does the unit gates, and brings its clock pin one gate
# delay ahead of the registers: with the pins taken off and hung on the
# built tree instead, the nearest nets left macro pins 32 ps early to 31 ps
# late, since the channels hold ungated nets only at the leaves.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {![regexp {^ICG} [[$gate getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  lappend memory_gates [list $gate $inst]
}
progress "[llength $memory_gates] memory gates"

# Build the trees with SLVT buffers
set clock_skew_bound 40
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
source tools/clock_tree.tcl
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers -apply_ndr none \
  {*}[clock_tree_limits $clock_skew_bound]
progress "clock trees built"

# Read the constraints again on the built tree
# The port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc -mode func $design_sdc
set_propagated_clock [all_clocks]
read_shift_mode
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
progress "constraints read on the tree"

# Name a pin for the timer
proc pin_name {inst pin} {
  string cat [string map {[ \\[ ] \\]} [$inst getName]] / $pin
}

# Read a pin's late arrival at SS and FF
proc arrivals {pin} {
  list [late_arrival [get_pins $pin] ss] [late_arrival [get_pins $pin] ff]
}

# Tell whether a net reaches the core_clk port through buffers alone
# Nets behind a unit's gate or the divider are never taken, since a memory
# clock must see every core_clk edge.
proc reaches_core_clk {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}
}

# List the places where each memory gate could join the tree
# A place is the driver's output or an input pin of an ungated tree net
# within reach of the gate, with its arrival at SS and FF.
proc list_tap_places {reach} {
  set tree_nets {}
  foreach net [$::block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] || ![reaches_core_clk $net]} continue
    set pins {}
    foreach iterm [concat [list $driver] [$net getITerms]] {
      if {[$iterm isInputSignal] || $iterm eq $driver} {
        if {$iterm ne $driver && [memory_gate [$iterm getInst]]} continue
        lassign [$iterm getAvgXY] - x y
        lappend pins [list [pin_name [$iterm getInst] [[$iterm getMTerm] getName]] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
      }
    }
    lappend tree_nets [list $net [lsort -unique $pins]]
  }
  set ::tap_places [dict create]
  foreach pair $::memory_gates {
    set gate [lindex $pair 0]
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set places {}
    foreach entry $tree_nets {
      lassign $entry net pins
      foreach pin $pins {
        lassign $pin pin_name pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance > $reach} continue
        lassign [arrivals $pin_name] slow fast
        if {$slow ne "" && $fast ne ""} {
          lappend places [list $net $pin_name $distance $slow $fast]
        }
      }
    }
    if {[llength $places] == 0} {
      error "no ungated tree net within $reach um of [$gate getName]"
    }
    dict set ::tap_places [$gate getName] $places
  }
  progress "[llength $tree_nets] ungated core_clk tree nets, places listed for [dict size $::tap_places] memory gates"
}

# Price a stub's length as a miss in ps squared
# A stub longer than memory_stub_free counts as a miss of half a ps for each
# um beyond, since its wire and the gate's pin slow the net's own sinks.
proc stub_cost {distance} {
  expr {(0.5 * max(0.0, $distance - $::memory_stub_free)) ** 2}
}

# Rank a gate's places by the miss of its macro pin from the aims
# The miss adds the place's arrival, the wire to the gate and the gate's
# delay, at SS and at FF scaled to SS. Places already tried come last.
proc rank_places {name tried} {
  lassign [dict get $::gate_delay $name] delay_slow delay_fast
  lassign [dict get $::stub_delay $name] per_um_slow per_um_fast
  set scale [expr {$::aim / $::aim_fast}]
  set ranked {}
  foreach place [dict get $::tap_places $name] {
    lassign $place net pin distance slow fast
    set miss_slow [expr {$slow + $per_um_slow * $distance + $delay_slow - $::aim}]
    set miss_fast [expr {$fast + $per_um_fast * $distance + $delay_fast - $::aim_fast}]
    set cost [expr {$miss_slow ** 2 + ($scale * $miss_fast) ** 2 + [stub_cost $distance] + ($pin in $tried ? 1e9 : 0)}]
    lappend ranked [list $cost $place]
  }
  lmap item [lsort -real -index 0 $ranked] { lindex $item 1 }
}

# Hang each gate at a place and measure its macro pin on the global routes
# The gate's delay and the wire's delay per um are learnt for the next ranking.
proc hang_gates {choices} {
  global_route -start_incremental
  dict for {name place} $choices {
    set clock_pin [[$::block findInst $name] findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    $clock_pin connect [lindex $place 0]
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  set measured [dict create]
  foreach pair $::memory_gates {
    lassign $pair gate macro
    set place [dict get $choices [$gate getName]]
    lassign [arrivals [pin_name $gate CLK]] gate_slow gate_fast
    lassign [arrivals [pin_name $macro clk]] macro_slow macro_fast
    dict set ::gate_delay [$gate getName] [list [expr {$macro_slow - $gate_slow}] [expr {$macro_fast - $gate_fast}]]
    lassign $place net pin distance slow fast
    if {$distance > 2.0} {
      dict set ::stub_delay [$gate getName] [list [expr {max(0.0, $gate_slow - $slow) / $distance}] \
        [expr {max(0.0, $gate_fast - $fast) / $distance}]]
    }
    set miss_slow [expr {$macro_slow - $::aim}]
    set miss_fast [expr {$macro_fast - $::aim_fast}]
    set cost [expr {$miss_slow ** 2 + ($::aim / $::aim_fast * $miss_fast) ** 2 + [stub_cost $distance]}]
    dict set measured [$gate getName] [list $cost $place $gate_slow $macro_slow $miss_slow $gate_fast $macro_fast $miss_fast]
  }
  return $measured
}

# Tell whether a measured gate lies within the band of both aims
proc on_aim {record} {
  expr {abs([lindex $record 4]) <= $::memory_tap_band && abs([lindex $record 7]) <= $::memory_tap_band}
}

# Try each gate's best ranked places in turn and keep the best measured
# A gate within memory_tap_band of both aims keeps its place, and a net
# takes two gates at most. The placement estimate ranks the places, and the
# global routes decide, since a stub's wire and load move the arrival by
# several ps.
proc tap_memory_gates {label reach kept} {
  list_tap_places $reach
  set tried [dict create]
  set best $kept
  for {set round 0} {$round < $::memory_tap_candidates} {incr round} {
    set choices [dict create]
    set taken [dict create]
    foreach pair $::memory_gates {
      set name [[lindex $pair 0] getName]
      if {[dict exists $best $name] && [on_aim [dict get $best $name]]} {
        set place [lindex [dict get $best $name] 1]
        dict incr taken [[lindex $place 0] getName]
        dict set choices $name $place
      }
    }
    foreach pair $::memory_gates {
      set name [[lindex $pair 0] getName]
      if {[dict exists $choices $name]} continue
      set tried_pins [expr {[dict exists $tried $name] ? [dict get $tried $name] : {}}]
      foreach place [rank_places $name $tried_pins] {
        set net_name [[lindex $place 0] getName]
        if {![dict exists $taken $net_name] || [dict get $taken $net_name] < 2} break
      }
      dict lappend tried $name [lindex $place 1]
      dict incr taken [[lindex $place 0] getName]
      dict set choices $name $place
    }
    set measured [hang_gates $choices]
    set missed 0
    dict for {name record} $measured {
      if {![dict exists $best $name] || [lindex $record 0] < [lindex [dict get $best $name] 0]} {
        dict set best $name $record
      }
      incr missed [expr {![on_aim [dict get $best $name]]}]
    }
    progress [format "%s round %d: %d of %d memory pins more than %.1f ps from the aims %.1f ps at SS and %.1f ps at FF" \
      $label $round $missed [llength $::memory_gates] $::memory_tap_band $::aim $::aim_fast]
    if {$missed == 0} break
  }

  # Hang every gate at its best place and report the macro pins
  set choices [dict create]
  dict for {name record} $best {
    dict set choices $name [lindex $record 1]
  }
  set measured [hang_gates $choices]
  puts [format "%-56s %-26s %5s %7s %7s %6s %7s %7s %6s" macro tap stub gate_ss pin_ss miss gate_ff pin_ff miss]
  foreach pair $::memory_gates {
    lassign $pair gate macro
    lassign [dict get $measured [$gate getName]] - place gate_slow macro_slow miss_slow gate_fast macro_fast miss_fast
    puts [format "%-56s %-26s %5.1f %7.1f %7.1f %6.1f %7.1f %7.1f %6.1f" [$macro getName] [[lindex $place 0] getName] \
      [lindex $place 2] $gate_slow $macro_slow $miss_slow $gate_fast $macro_fast $miss_fast]
  }
  return $measured
}

# Balance the branches on the global routes, the macro pins counted
source flow/cce_slice_rev3/trunk.tcl
source flow/cce_slice_rev3/clock_balance.tcl

# Move the gates that the balanced tree leaves off the aims
# A gate whose macro pin lies more than memory_tap_band from the median of
# the registers at SS or FF is taken off its net and hung on the ungated
# tree net within memory_stub_reach that brings the pin nearest both aims.
set memory_tap_candidates 6
set memory_tap_band 10.0
set memory_stub_free 20.0
set memory_stub_reach 30.0
set gate_delay [dict create]
set stub_delay [dict create]
set choices [dict create]
foreach pair $memory_gates {
  set gate [lindex $pair 0]
  set net [[$gate findITerm CLK] getNet]
  lassign [arrivals [pin_name $gate CLK]] slow fast
  dict set choices [$gate getName] [list $net [pin_name $gate CLK] 0.0 $slow $fast]
  dict set gate_delay [$gate getName] {42.0 21.0}
  dict set stub_delay [$gate getName] {0.25 0.12}
}
tap_memory_gates "memory gates" $memory_stub_reach [hang_gates $choices]

# Remove the tree buffers that a moved gate left with no load
set unloaded {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [llength [$net getITerms]] == 1
      && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    lappend unloaded [list [$driver getInst] $net]
  }
}
foreach pair $unloaded {
  odb::dbInst_destroy [lindex $pair 0]
  odb::dbNet_destroy [lindex $pair 1]
}
global_connect
progress "memory gates timed on the balanced tree, [llength $unloaded] unloaded tree buffers removed"

# Repair setup, then hold at both corners, on the global routes
# Hold repair keeps a setup margin, so that a hold delay goes on the short
# branch of a path where the long one cannot pay for it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10 -setup_margin $hold_setup_margin
repair_design
repair_scan_enable
detailed_placement
global_route -end_incremental
check_placement -verbose
progress "timing repaired"

# Report timing on the tree
estimate_parasitics -global_routing
report_clock_skew -setup
report_clock_latency
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {ss ff ss_shift ff_shift} {
  puts "scene $corner"
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Report the enable slack of the memory gates on the tree
set enable_rows {}
foreach pair $memory_gates {
  set pin [get_pins [pin_name [lindex $pair 0] ENA]]
  lappend enable_rows [list [[lindex $pair 0] getName] [get_property $pin slack_max]]
}
puts "memory gate enable slack on the tree, worst scene"
foreach row [lsort -real -index 1 $enable_rows] {
  puts [format "  %-60s %9.1f" {*}$row]
}
lassign [lindex [lsort -real -index 1 $enable_rows] 0] worst_gate worst_slack
progress [format "worst memory gate enable slack %.1f ps, at %s" $worst_slack $worst_gate]

# Save the tree
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
progress "clock tree written"
