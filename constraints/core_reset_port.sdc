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
