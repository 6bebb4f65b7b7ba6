# cce_slice 1,188 MHz grade clock tree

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
progress "read [llength [$block getInsts]] instances"

# Estimate the clock wires on the M6 and M7 trunk
set_wire_rc -clock -layers {M6 M7}

# Take the memory clock pins off their nets
# The tree builder puts macros on a tree of their own, which reached them well
# before the flops. They join the register tree once it is built.
set memory_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set memory_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}
progress "took [dict size $memory_clocks] memory clock pins off the tree"

# Build the trees with SLVT buffers
set clock_skew_bound 40
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
source tools/clock_tree.tcl
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers -apply_ndr none \
  {*}[clock_tree_limits $clock_skew_bound]
progress "clock trees built"

# Name the leaf nets below a clock net, those that reach register clock pins
proc leaf_nets {net_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[$master isSequential]} {
        set is_leaf 1
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each memory clock pin a leaf buffer of its own
# The buffer hangs on the net above a leaf whose buffer input arrives near the
# median of its tree, so that the memory sits as deep as the flops around it.
# Of those leaves the nearest is taken, and the new buffer stands beside its
# leaf buffer and drives the wire to the memory. The nearest leaf alone put four
# tile buffer banks 100 ps before their flops, and a buffer at the memory
# stretched the net above and made the far banks 30 ps late.
estimate_parasitics -placement
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set memory_buffer_master [$db findMaster BUFx8_ASAP7_75t_SL]
set memory_index 0
dict for {inst_name net_name} $memory_clocks {
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaves {}
  foreach net [leaf_nets $net_name] {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set arrival [late_arrival [get_pins [string map {[ \\[ ] \\]} [$driver getName]]/[[$input getMTerm] getName]]]
        if {$arrival ne ""} {
          lassign [$driver getLocation] x y
          lappend leaves [list $arrival [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$input getNet] $x $y]
        }
      }
    }
  }
  set leaves [lsort -real -index 0 $leaves]
  set median [lindex $leaves [expr {[llength $leaves] / 2}] 0]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf arrival distance parent x y
    if {abs($arrival - $median) <= 10.0 && $distance < $best_distance} {
      set best $parent
      set best_distance $distance
      set best_x $x
      set best_y $y
    }
  }
  set buffer [odb::dbInst_create $block $memory_buffer_master memory_clock_buffer_$memory_index]
  set leaf [odb::dbNet_create $block memory_clock_net_$memory_index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation $best_x $best_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clk on %s below %s, leaf buffer %.1f um away, median input %.1f ps" $inst_name \
    [$buffer getName] [$best getName] [expr {$best_distance / double($dbu)}] $median]
  incr memory_index
}
global_connect
detailed_placement
progress "memory clock pins on the register tree"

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

# Balance the branches on the global routes
source flow/clock_balance.tcl

# Repair setup, then hold at both corners, on the global routes
# The placement estimate put the memories' clock pins 40 ps late at FF, which
# loaded their inputs with hold buffers that the routed layout does not need.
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

# Save the tree
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
progress "clock tree written"
