# Hand-off views at one corner

source flow/handoff_setup.tcl
set corner $::env(HANDOFF_CORNER)

# Read this corner alone
# With several corners in one session, every view would get the slow
# corner's clock-to-output, which hides hold misses at the top.
read_corner_libraries $corner
read_db $::env(HANDOFF_DATABASE)
progress "read [llength [[ord::get_db_block] getInsts]] instances at $corner"

# Extract the wires and hand them to the timer
set spef $handoff_dir/${design_top}_$corner.spef
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $spef
read_spef $spef
progress "wires extracted with $::env(HANDOFF_RCX_RULES), $spef written"

# Drop the drivers from the functional constraints
# write_timing_model counts the clock port's driving cell into every arc,
# which would make each arc slower by the driver's delay at the top.
set source_sdc $::env(HANDOFF_FUNC_SDC)
set source_file [open $source_sdc]
set lines [split [read $source_file] "\n"]
close $source_file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {$dropped == 0} {
  error "$source_sdc has no set_driving_cell line to drop"
}
set undriven $work_dir/func_undriven_$corner.sdc
set handle [open $undriven w]
puts $handle [join $kept "\n"]
close $handle

# Read the constraints and read the wires again
# A load set after the wires is timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]

# Hold the core released while the model is written
# The model writer keeps one arc from the core_clk pin to each output. Where
# the core reset's release gates an output beside a register of the port's
# own clock, as at awready, wready and arready, it kept the release's arc,
# which is 150 ps earlier at SS, and dropped the register's. The model
# describes the core released, and the hand-off constraints time the
# release's paths flat.
set_case_analysis 1 [get_pins u_clock_reset?u_core_select?u_cell/Y]
read_spef $spef
progress "constraints read without $dropped set_driving_cell line"
report_worst_slack -max
report_worst_slack -min

# Check the core period that the model check times against
set core_period [get_property [get_clocks core_clk] period]
if {abs($core_period - $::env(HANDOFF_CORE_PERIOD)) > 1e-3} {
  error "core_clk period $core_period ps in $source_sdc, HANDOFF_CORE_PERIOD $::env(HANDOFF_CORE_PERIOD) ps"
}
progress "core_clk period $core_period ps"

# Report the clock arrivals that the block's users need
# The port budgets count from the mean core_clk arrival at the registers,
# and the register port's from axil_aclk at its pin.
set forwarded [get_ports axil_aclk]
progress [format "core_clk mean arrival at the registers %.1f ps, axil_aclk rises at its pin %.1f to %.1f ps" \
  [mean_clock_arrival core_clk] \
  [get_property $forwarded arrival_min_rise] [get_property $forwarded arrival_max_rise]]

# Write the timing model
set model $handoff_dir/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model
progress "timing model $model written"

# Record the arrival at each output for the model check
set handle [open $work_dir/arrivals_$corner.txt w]
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  set times [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    get_property [get_ports $port] $property
  }]
  puts $handle "$port $times"
}
close $handle
progress "output arrivals recorded"
