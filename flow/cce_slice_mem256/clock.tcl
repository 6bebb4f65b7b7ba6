# cce_slice wide index memory clock tree

source flow/cce_slice_mem256/shift_mode.tcl
source flow/cce_slice_rev3/clock.tcl

# Read a macro pin's miss from the aims at SS and FF
proc macro_miss {gate macro} {
  lassign [arrivals [pin_name $macro clk]] slow fast
  list [expr {$slow - $::aim}] [expr {$fast - $::aim_fast}]
}

# Sum the squared misses of a feed's macro pins, FF scaled to SS
proc feed_cost {gates} {
  set cost 0.0
  foreach pair $gates {
    lassign [macro_miss {*}$pair] miss_slow miss_fast
    set cost [expr {$cost + $miss_slow ** 2 + ($::aim / $::aim_fast * $miss_fast) ** 2}]
  }
  return $cost
}

# Find the memory gates that the taps leave late
# In a tree whose stages take about 30 ps at SS, less than the gate's 39 ps,
# a gate one stage above the registers puts its macro pin about 12 ps late,
# and the net above arrives 65 ps early. Such a gate gets a buffer of its own
# on the net above, sized to bring its macro pin nearest both aims.
estimate_parasitics -global_routing
set late_groups [dict create]
foreach pair $memory_gates {
  lassign [macro_miss {*}$pair] miss_slow miss_fast
  if {$miss_slow > $memory_tap_band || $miss_fast > $memory_tap_band} {
    dict lappend late_groups [[[[lindex $pair 0] findITerm CLK] getNet] getName] $pair
  }
}
progress "[dict size $late_groups] tree nets hold memory gates more than $memory_tap_band ps late"

set feed_index 0
dict for {net_name gates} $late_groups {
  set driver [[[$block findNet $net_name] getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  set cost_before [feed_cost $gates]

  # Place the feed buffer at the centre of its gates
  set x 0
  set y 0
  foreach pair $gates {
    lassign [[[lindex $pair 0] findITerm CLK] getAvgXY] - pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  # Name the buffer and its net apart, since netlist readers refuse a cell and a wire of one name
  set name memory_feed_buffer_$feed_index
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] $name]
  $feed setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block memory_feed_net_$feed_index]
  $feed_net setSigType CLOCK
  incr feed_index

  # Hang the gates on the feed buffer
  global_route -start_incremental
  [$feed findITerm A] connect $parent
  [$feed findITerm Y] connect $feed_net
  foreach pair $gates {
    set clock_pin [[lindex $pair 0] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $feed_net
  }
  detailed_placement
  global_route -end_incremental

  # Try each size of the tree's buffers and keep the best
  set best ""
  set best_cost 0.0
  foreach master_name $clock_buffers {
    global_route -start_incremental
    $feed swapMaster [[ord::get_db] findMaster $master_name]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set cost [feed_cost $gates]
    if {$best eq "" || $cost < $best_cost} {
      set best $master_name
      set best_cost $cost
    }
  }
  global_route -start_incremental
  $feed swapMaster [[ord::get_db] findMaster $best]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  foreach pair $gates {
    lassign $pair gate macro
    lassign [macro_miss $gate $macro] miss_slow miss_fast
    puts [format "%-56s %-22s %-24s %6.1f %6.1f" [$macro getName] $name $best $miss_slow $miss_fast]
  }
  progress [format "%s on %s feeds %d memory gates as %s, cost %.0f against %.0f on %s" $name [$parent getName] \
    [llength $gates] $best [feed_cost $gates] $cost_before $net_name]
}
check_placement -verbose

# Save the tree with the feeds
if {$feed_index > 0} {
  write_db $stage_dir/$design_top.odb
  write_def $stage_dir/$design_top.def
  write_verilog $stage_dir/$design_top.v
  progress "clock tree with $feed_index memory gate feeds written"
}
