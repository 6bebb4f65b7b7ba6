# cce_slice ECO flow settings

source flow/cce_slice/config.tcl

# Functional constraints with the register port's core reset paths
set design_sdc constraints/cce_slice_port.func.sdc
