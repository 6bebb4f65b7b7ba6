# Hand-off parasitics check at one corner

source flow/handoff_setup.tcl
set corner $::env(HANDOFF_CORNER)
set netlist $handoff_dir/$design_top.v
set spef $handoff_dir/${design_top}_$corner.spef

# Read the hand-off netlist and the corner's wires
read_corner_libraries $corner
read_verilog $netlist
link_design $design_top
read_spef $spef
progress "read $netlist and $spef"

# Find the drivers without wires
# Only a driver whose net has no load may lack them.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "no annotation counts in the report:\n$report"
}
set loaded 0
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unannotated driver $name is not in the netlist"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$loads > 0} {
    puts "FAIL $name drives $loads loads without wires"
    incr loaded
  }
}
progress "$unannotated drivers without wires, $partial in part"
if {$loaded > 0 || $partial > 0} {
  error "$loaded loaded drivers without wires and $partial drivers in part in $spef"
}
puts "PASS $corner: every loaded driver has wires in $spef; $unannotated drivers without wires have no load"
