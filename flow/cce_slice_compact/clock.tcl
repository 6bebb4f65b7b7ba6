# cce_slice compact outline clock tree

source flow/cce_slice_rev3/clock.tcl

# Read a macro pin's miss from the aims at SS and FF
proc macro_miss {macro} {
  lassign [arrivals [pin_name $macro clk]] slow fast
  list [expr {$slow - $::aim}] [expr {$fast - $::aim_fast}]
}

# Delay the macro pins that the taps leave early
# A gate with no tap within its reach that arrives late enough puts its macro
# pin up to 31 ps before the registers. Such a macro gets a buffer of its own
# between the gate and its clock pin, of the tree's size that brings the pin
# nearest both aims.
estimate_parasitics -global_routing
set delay_index 0
foreach pair $memory_gates {
  lassign $pair gate macro
  lassign [macro_miss $macro] miss_slow miss_fast
  if {$miss_slow >= -$memory_tap_band && $miss_fast >= -$memory_tap_band} continue
  set cost_before [expr {$miss_slow ** 2 + ($aim / $aim_fast * $miss_fast) ** 2}]

  # Place the delay buffer at the macro's clock pin
  # Name the buffer and its net apart, since netlist readers refuse a cell and a wire of one name
  set clock_pin [$macro findITerm clk]
  lassign [$clock_pin getAvgXY] - pin_x pin_y
  set name memory_delay_buffer_$delay_index
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] $name]
  $delay setLocation $pin_x $pin_y
  $delay setPlacementStatus PLACED
  set delay_net [odb::dbNet_create $block memory_delay_net_$delay_index]
  $delay_net setSigType CLOCK
  incr delay_index

  # Hang the macro on the delay buffer
  global_route -start_incremental
  [$delay findITerm A] connect [[$gate findITerm GCLK] getNet]
  [$delay findITerm Y] connect $delay_net
  $clock_pin disconnect
  $clock_pin connect $delay_net
  detailed_placement
  global_route -end_incremental

  # Try each size of the tree's buffers and keep the best
  set best ""
  set best_cost 0.0
  foreach master_name $clock_buffers {
    global_route -start_incremental
    $delay swapMaster [[ord::get_db] findMaster $master_name]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    lassign [macro_miss $macro] miss_slow miss_fast
    set cost [expr {$miss_slow ** 2 + ($aim / $aim_fast * $miss_fast) ** 2}]
    if {$best eq "" || $cost < $best_cost} {
      set best $master_name
      set best_cost $cost
    }
  }
  global_route -start_incremental
  $delay swapMaster [[ord::get_db] findMaster $best]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [macro_miss $macro] miss_slow miss_fast
  progress [format "%s delays %s as %s, %.1f ps from the aim at SS and %.1f ps at FF, cost %.0f against %.0f" \
    $name [$macro getName] $best $miss_slow $miss_fast $best_cost $cost_before]
}
check_placement -verbose

# Save the tree with the delay buffers
if {$delay_index > 0} {
  write_db $stage_dir/$design_top.odb
  write_def $stage_dir/$design_top.def
  write_verilog $stage_dir/$design_top.v
  progress "clock tree with $delay_index memory delay buffers written"
}
