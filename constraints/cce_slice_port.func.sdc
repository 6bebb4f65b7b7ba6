# cce_slice functional mode, register port held in a core reset
# Written by make port-constraints from the released constraints

set core_period 937.6

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Register port clock
# Created on the output of the divide-by-two gate, which passes every second
# core_clk pulse, so that paths to and from core_clk stay fully timed.
set divider_out [get_pins u_clock_reset?u_divider_gate?u_cell/GCLK]
create_generated_clock -name axil_clk -source [get_ports core_clk] -edges {1 2 5} $divider_out

# Forwarded register port clock
# Created on the output port, so that the register port's delays count from
# the clock as the master sees it at the pin.
create_generated_clock -name axil_aclk -source $divider_out -master_clock axil_clk -divide_by 1 [get_ports axil_aclk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the memories by 10 percent, since they have a typical view only
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Hold the test ports in functional operation
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Pixel input, west edge
set pixel_inputs [get_ports s_axis_pix_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 420 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 420 [get_ports s_axis_pix_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_pix_tready]

# Encoded stream, east edge
set stream_outputs [get_ports m_axis_enc_* -filter "direction == output"]
set_output_delay {*}$core_outside -max 375 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_input_delay {*}$core_outside -max 375 [get_ports m_axis_enc_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_enc_tready]

# Register port, south edge, against the forwarded clock at its pin
set register_inputs [get_ports s_axil_* -filter "direction == input"]
set register_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay -clock axil_aclk -max 940 $register_inputs
set_input_delay -clock axil_aclk -min 0 $register_inputs
set_output_delay -clock axil_aclk -max 940 $register_outputs
set_output_delay -clock axil_aclk -min 0 $register_outputs

# Resets, half a period each
set core_half [expr {0.5 * $core_period}]
set_input_delay {*}$core_outside -max $core_half [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay -clock axil_aclk -max [expr {2 * $core_half}] [get_ports axil_aresetn]
set_input_delay -clock axil_aclk -min 0 [get_ports axil_aresetn]

# Reset pins to the divider's synchronizers
# In functional mode a reset pin reaches register data pins only at the first
# stages of the two plain synchronizers that tell the divider about each reset
# (the test-mode select is a kit cell whose pin term case analysis cuts).
# Those inputs are asynchronous, so they are bounded at two core_clk periods
# instead of being timed as one-cycle transfers, and hold is not checked.
set_max_delay -ignore_clock_latency [expr {4 * $core_half}] \
  -from [get_ports {core_rst_n axil_aresetn}] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports {core_rst_n axil_aresetn}] -to [all_registers -data_pins]

# Test ports, half a period each
set test_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max $core_half $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $core_half [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Core reset release into the register port's ready outputs
# The core reset's synchronizer output gates AWREADY, WREADY and ARREADY. It
# falls with core_rst_n and rises only at the release, and the divider, held
# through a core reset alone, passes the next axil_clk edge two or more
# core_clk cycles after that rise. With both resets low the divider runs, but
# the port's own reset then holds the outputs at 0. The path therefore gets
# one axil_clk period, as the port's other outputs do. An assertion in the
# clock and reset unit checks in every bench run that no axil_clk edge
# follows a rise at the next core_clk edge while the port is out of reset.
set core_release [get_pins u_clock_reset?u_core_select?u_cell/Y]
set ready_outputs [get_ports {s_axil_awready s_axil_wready s_axil_arready}]
set_multicycle_path -setup -start 2 -through $core_release -to $ready_outputs
set_multicycle_path -hold -start 1 -through $core_release -to $ready_outputs
