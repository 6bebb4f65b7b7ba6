# cce_slice compact outline placement

source flow/setup.tcl

# Read the floorplan
set stage_dir $build_dir/place
read_db $build_dir/floorplan/$design_top.odb
read_sdc $design_sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
progress "read [llength [$block getInsts]] instances"

# Map the free sites of every row
# Only cells that stay where they are count: taps, end caps and the cells
# that this stage locks. The rest are placed around them.
set row_spans [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set end [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
  dict lappend row_spans $y [list $x $end [$row getSpacing] [$row getOrient] {}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $row_spans $y]} continue
  set spans {}
  foreach span [dict get $row_spans $y] {
    lassign $span x0 x1 spacing orient taken
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
    lappend spans [list $x0 $x1 $spacing $orient $taken]
  }
  dict set row_spans $y $spans
}
set row_heights [lsort -integer [dict keys $row_spans]]
progress "[llength $row_heights] row heights mapped"

# Lock a cell on the free sites nearest a point in um, and take them
proc take_sites {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set x_dbu [expr {round($target_x * $::dbu - $width / 2.0)}]
  set y_dbu [expr {round($target_y * $::dbu - [[$inst getMaster] getHeight] / 2.0)}]
  set best ""
  set best_cost 1e18
  foreach near [lsort -integer -index 1 [lmap y $::row_heights { list $y [expr {abs($y - $y_dbu)}] }]] {
    lassign $near y dy
    if {$dy >= $best_cost} break
    set index 0
    foreach span [dict get $::row_spans $y] {
      lassign $span x0 x1 spacing orient taken
      set gap_start $x0
      foreach interval [concat [lsort -integer -index 0 $taken] [list [list $x1 $x1]]] {
        lassign $interval taken_start taken_end
        set gap_end [expr {min($taken_start, $x1)}]
        set low [expr {$x0 + int(ceil(($gap_start - $x0) / double($spacing))) * $spacing}]
        set high [expr {$x0 + int(floor(($gap_end - $width - $x0) / double($spacing))) * $spacing}]
        if {$high >= $low} {
          set x [expr {$x0 + int(round((min(max($x_dbu, $low), $high) - $x0) / double($spacing))) * $spacing}]
          set x [expr {min(max($x, $low), $high)}]
          set cost [expr {hypot($x - $x_dbu, $dy)}]
          if {$cost < $best_cost} {
            set best [list $y $index $x $orient]
            set best_cost $cost
          }
        }
        set gap_start [expr {max($gap_start, $taken_end)}]
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName]"
  }
  lassign $best y index x orient
  set spans [dict get $::row_spans $y]
  set span [lindex $spans $index]
  lset span 4 [concat [lindex $span 4] [list [list $x [expr {$x + $width}]]]]
  dict set ::row_spans $y [lreplace $spans $index $index $span]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

# Find each macro's clock gate, the clock gate whose output drives its clock pin alone
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  if {[llength [$net getITerms]] != 2} {
    error "[[$driver getInst] getName] drives more than the clock pin of [$inst getName]"
  }
  lappend memory_gates [list [$driver getInst] $inst]
}

# Place each memory gate beside its macro's clock pin, on the side the pins face
set memory_gate_gap 0.5
foreach pair $memory_gates {
  lassign $pair gate macro
  set box [$macro getBBox]
  lassign [[$macro findITerm clk] getAvgXY] - pin_x pin_y
  set reach [expr {($macro_halo + $memory_gate_gap) * $dbu + [[$gate getMaster] getWidth] / 2.0}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {([$box xMin] - $reach) / double($dbu)}]
  } else {
    set x [expr {([$box xMax] + $reach) / double($dbu)}]
  }
  take_sites $gate $x [expr {$pin_y / double($dbu)}]
  set gate_box [$gate getBBox]
  puts [format "%s beside %s/clk, %.1f um from the pin" [$gate getName] [$macro getName] \
    [expr {hypot(([$gate_box xMin] + [$gate_box xMax]) / 2.0 - $pin_x, ([$gate_box yMin] + [$gate_box yMax]) / 2.0 - $pin_y) / $dbu}]]
}
progress "[llength $memory_gates] memory clock gates beside their macros"

# Buffer the ports
buffer_ports
progress "ports buffered"

# Keep each port's net to its own buffer
# Timing-driven placement otherwise remaps the logic behind a port buffer
# into it, which left s_axis_pix_tvalid driving three gates with no buffer
# between. The scan inputs drive nothing yet, so the chains can still take
# them.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  if {[regexp {^(BUF|HB)} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    lappend port_nets [$net getName]
  }
}
progress "[llength $port_nets] port nets kept to their buffers"

# Place globally against timing
global_placement -timing_driven -density $place_density -random_seed $place_seed
progress "global placement done"

# Spread the tie cells to their loads
# This comes before the spare clusters, whose tie cells must stay theirs.
repair_tie_fanout -separation 1.0 [join $tie_low /]

# Add the spare clusters and stitch the scan chains by location
source flow/cce_slice_compact/spares.tcl
source flow/scan_stitch.tcl

# Hold each scan output low outside test mode
# The RTL ties scan_out to 0, while the stitched chains end on registers, some
# without a reset, which would show an unknown value at the pins after reset.
# An AND with scan_mode before each port buffer keeps the RTL's value in
# functional operation and passes the chain in test mode.
set mode_net [[$block findBTerm scan_mode] getNet]
foreach iterm [$mode_net getITerms] {
  if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set mode_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
for {set port 0} {$port < 8} {incr port} {
  set buffer [[[[$block findBTerm "scan_out\[$port\]"] getNet] getFirstOutput] getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    error "scan_out\[$port\] has no port buffer"
  }
  set chain_net [[$buffer findITerm A] getNet]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$port]
  set gated [odb::dbNet_create $block scan_out_gated_$port]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $gated
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $gated
  set box [$buffer getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
}
global_connect
progress "8 scan outputs gated by [$mode_net getName]"

# Repair slew, load and fanout
# scan_en is freed from its case value for this step, since a net held
# constant keeps all its loads, and the scan enable needs a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
progress "design repaired"

# Legalize
detailed_placement
progress "placement legal"

# Repair setup on the placed wires, then legalize again
if {$place_repair_setup} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
  progress "setup repaired"
}
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
source flow/unit_slack.tcl

# Report the enable slack of the memory gates
# The clocks are ideal here and the clock port's net is not yet buffered, so
# the gates' clock pins are given the slew of a built tree. The tree brings
# a gate's clock pin one gate delay ahead of its macro's, so the expected
# slack after the tree is the ideal one less that delay.
set tree_slew 40.0
set_clock_transition $tree_slew [all_clocks]
set enable_rows {}
foreach pair $memory_gates {
  set name [string map {[ \\[ ] \\]} [[lindex $pair 0] getName]]
  set_assigned_transition $tree_slew [get_pins $name/CLK]
}
foreach pair $memory_gates {
  set name [string map {[ \\[ ] \\]} [[lindex $pair 0] getName]]
  with_output_to_variable text {report_dcalc -from [get_pins $name/CLK] -to [get_pins $name/GCLK] -digits 2}
  if {![regexp {CLK \^ -> GCLK \^.*?Delay = ([0-9.]+)\n} $text -> delay]} {
    error "no rising delay through $name"
  }
  lappend enable_rows [list [[lindex $pair 0] getName] [get_property [get_pins $name/ENA] slack_max] $delay]
}
puts [format "memory gate enable slack at SS, ideal clocks with %.0f ps of slew" $tree_slew]
puts [format "  %-60s %9s %9s %9s" gate ideal delay expected]
foreach row [lsort -real -index 1 $enable_rows] {
  lassign $row name slack delay
  puts [format "  %-60s %9.1f %9.1f %9.1f" $name $slack $delay [expr {$slack - $delay}]]
}
set worst [lindex [lsort -real -index 1 [lmap row $enable_rows { list [lindex $row 0] [expr {[lindex $row 1] - [lindex $row 2]}] }]] 0]
progress [format "worst memory gate enable slack %.1f ps expected after the tree, at %s" [lindex $worst 1] [lindex $worst 0]]
unset_clock_transition [all_clocks]

# Report the threshold flavours of the standard cells
set flavour_counts [dict create L 0 R 0 SL 0]
set standard_cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavour_counts $flavour
    incr standard_cells
  }
}
dict for {flavour count} $flavour_counts {
  puts [format "%sVT %d instances, %.1f%%" $flavour $count [expr {100.0 * $count / $standard_cells}]]
}

# Save the placement
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
progress "placement written"

# Route globally for the congestion report, after the placement is saved
set congestion_report $stage_dir/congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
progress "global route done, [expr {[file exists $congestion_report] ? {overflow in congestion.rpt} : {no overflow}}]"
