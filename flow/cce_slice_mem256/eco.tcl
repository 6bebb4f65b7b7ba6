# cce_slice wide index memory routed ECO

source flow/setup_corners.tcl
source flow/cce_slice_mem256/shift_mode.tcl
source flow/port_reference.tcl

# Read the route
set stage_dir $build_dir/eco
read_db $build_dir/route/$design_top.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set_dont_use $place_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc -mode func $design_sdc
set_propagated_clock [all_clocks]
read_shift_mode
progress "read [llength [$block getInsts]] instances"

# Time the extracted wires in both modes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc -mode func $design_sdc
read_sdc -mode shift $design_shift_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
progress "$slew_violations slew and $capacitance_violations capacitance violations on the extracted wires"

# Repair slew and load, then hold where that broke it, with every other cell locked
# The route stage puts its last hold buffers in on the extracted wires and
# runs no design repair after them, so a small hold buffer left on a long
# net (two macro pins over the tile buffer stacks) can break the slew limit.
# Hold is repaired again only below the route stage's margin, since a second
# pass pads several hundred ends that already meet it.
remove_fillers
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
progress [format "design repaired, worst hold slack %.1f ps" $hold_slack]
if {$hold_slack < $routed_hold_margin} {
  repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $hold_setup_margin -skip_cell_moves -skip_placing_again
}
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $routed_cells $name]
      && [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend changed "$name [[$inst getMaster] getName]"
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
progress "[llength $changed] cells added or changed: [join [lrange $changed 0 9] {, }]"
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
progress "changed nets routed"

# Fill the rows again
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

# Save the ECO before extraction, which drops the router's patches
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
progress "ECO written"

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc -mode func $design_sdc
read_sdc -mode shift $design_shift_sdc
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
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
progress "routed timing reported, $slew_violations slew and $capacitance_violations capacitance violations"

# Write the figures that CI judges, as the route stage does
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
if {$slew_violations + $capacitance_violations > 0} {
  error "$slew_violations slew and $capacitance_violations capacitance violations remain"
}
