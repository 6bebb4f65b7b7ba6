# cce_slice scan shift mode, wide index memories
# Written by make mem256-constraints from the released constraints

set shift_period 10000

# Core clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]

# Register port clock
# scan_mode holds the divide-by-two gate open, so in shift the clock at its
# output follows every core_clk pulse.
set divider_out [get_pins u_clock_reset?u_divider_gate?u_cell/GCLK]
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 1 $divider_out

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
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Hold test mode, which opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# Shift the chains
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set outside_share [expr {0.4 * $shift_period}]

# Pixel input and encoded stream
set stream_inputs [get_ports {s_axis_pix_* m_axis_enc_*} -filter "direction == input"]
set stream_outputs [get_ports {s_axis_pix_* m_axis_enc_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max $outside_share $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $outside_share $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port, against the forwarded clock at its pin
set register_inputs [get_ports {s_axil_* axil_aresetn} -filter "direction == input"]
set register_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay -clock axil_aclk -max $outside_share $register_inputs
set_input_delay -clock axil_aclk -min 0 $register_inputs
set_output_delay -clock axil_aclk -max $outside_share $register_outputs
set_output_delay -clock axil_aclk -min 0 $register_outputs

# Core reset and test ports
set test_inputs [get_ports {core_rst_n scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max $outside_share $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $outside_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
