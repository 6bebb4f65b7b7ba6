# cce_slice 1,188 MHz grade placement

source flow/setup.tcl

# Read the floorplan
set stage_dir $build_dir/place
read_db $build_dir/floorplan/$design_top.odb
read_sdc $design_sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
progress "read [llength [[ord::get_db_block] getInsts]] instances"

# Buffer the ports
buffer_ports
progress "ports buffered"

# Place globally against timing
global_placement -timing_driven -density $place_density -random_seed $place_seed
progress "global placement done"

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Repair slew, load and fanout
# scan_en is freed from its case value for this step, since a net held
# constant keeps all its loads, and the scan enable needs a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 1.0 [join $tie_low /]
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

# Report the threshold flavours of the standard cells
set flavour_counts [dict create L 0 R 0 SL 0]
set standard_cells 0
foreach inst [[ord::get_db_block] getInsts] {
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
