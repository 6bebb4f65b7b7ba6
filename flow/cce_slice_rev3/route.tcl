# cce_slice revision 3 routing

source flow/setup_corners.tcl
source flow/port_reference.tcl
source flow/cce_slice_rev3/trunk.tcl

# Read the clock tree
read_db $build_dir/cts/$design_top.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set_dont_use $place_dont_use
set block [ord::get_db_block]
progress "read [llength [$block getInsts]] instances"

# Keep signals on M2 to M7 and leave M8 and M9 to the supply
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Put the clock trunk on M6 and M7
# Only nets that drive no register or memory count as trunk, a memory gate
# counting as a tap. The leaf nets reach their pins on the lower layers.
set trunk_nets [memory_trunk_nets]
source tools/clock_tree.tcl
keep_nets_on_layers $trunk_nets M6-M7
progress "[llength $trunk_nets] clock trunk nets on M6 and M7"

# Route globally
set stage_dir $build_dir/grt
set congestion_report $stage_dir/congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
set overflow [file exists $congestion_report]
progress "global route done, [expr {$overflow ? {overflow in congestion.rpt} : {no overflow}}]"

# Read the constraints on the global routes
# The port budgets count from the register clock pin nearest the mean
# arrival, which is chosen when the constraints are read, so the wires must
# be estimated by then for the choice to match sign-off's.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc -mode func $design_sdc
set_propagated_clock [all_clocks]
read_shift_mode
estimate_parasitics -global_routing
report_port_reference
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold on the global routes
# Hold goes first as well, since setup repair takes back moves that cost
# hold slack, and the early wires leave hold near zero.
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin
repair_design
repair_scan_enable
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
progress "timing repaired on the global routes"

# Report timing on the global routes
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
set global_slack [sta::worst_slack_cmd max]

# Save the global route
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
progress "global route written"

# Stop before detailed routing unless it can pay off
# A route with overflow cannot end clean, and the router gains about 20 ps
# on the global estimate at best, so a larger miss is mended before it.
set slack_floor -20.0
if {$overflow} {
  error "global route overflows, see $congestion_report"
}
if {[sta::time_sta_ui $global_slack] < $slack_floor} {
  error [format "setup slack %.1f ps on the global routes is below %.1f ps" [sta::time_sta_ui $global_slack] $slack_floor]
}

# Route in detail
set stage_dir $build_dir/route
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
progress "detailed route done"

# Repair hold on the extracted wires
# The global routes read some hold paths 5 to 10 ps better than the
# extracted wires, and sign-off reads some scan inputs up to 6 ps worse than
# those. The last hold buffers therefore go in on the extracted wires, with
# every other cell locked, and the router wires them.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc -mode func $design_sdc
read_sdc -mode shift constraints/cce_slice.shift.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $hold_setup_margin -skip_cell_moves -skip_placing_again
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} continue
  if {[dict get $routed_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
progress "hold repaired on the extracted wires and routed"

# Fill the rows
# Each flavour's rows take its own fillers.
set fillers {}
foreach flavour $flavours {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
progress "rows filled"

# Save the route before extraction, which drops the router's patches
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
progress "route written"

# Report timing on the extracted wires
# The constraints are read again, so that the port budgets' reference pins
# are chosen on these wires, as sign-off chooses them.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc -mode func $design_sdc
read_sdc -mode shift constraints/cce_slice.shift.sdc
set_propagated_clock [all_clocks]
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
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_port_reference
foreach corner {ss ff} {
  puts "worst port hold, scene $corner"
  report_checks -path_delay min -scenes $corner -from [all_inputs] -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -to [all_outputs] -format end -group_path_count 1
}
progress "routed timing reported"

# Report the enable slack of the memory gates on the extracted wires
# The tree builder may put a delay buffer between a gate and its macro to
# balance the branch, so the gate is found through the buffers.
set enable_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  while {[regexp {^BUF} [[$gate getMaster] getName]]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![regexp {^ICG} [[$gate getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  set pin [get_pins [string map {[ \\[ ] \\]} [$gate getName]]/ENA]
  lappend enable_rows [list [$gate getName] [get_property $pin slack_max]]
}
puts "memory gate enable slack on the extracted wires, worst scene"
foreach row [lsort -real -index 1 $enable_rows] {
  puts [format "  %-60s %9.1f" {*}$row]
}
lassign [lindex [lsort -real -index 1 $enable_rows] 0] worst_gate worst_slack
progress [format "worst memory gate enable slack %.1f ps, at %s" $worst_slack $worst_gate]

# Write the figures that CI judges: worst slack over every scene of both
# modes on the extracted wires, in ps, and the router's marker count
set summary [open $stage_dir/summary.txt w]
puts $summary [format "setup_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "hold_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set markers 0
set report [open $stage_dir/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts $summary "drc_markers $markers"
close $summary
progress "summary written, $markers router markers"
