# cce_slice revision 3 flow settings

source flow/cce_slice/config.tcl

# Functional constraints with the register port's core reset paths
set design_sdc constraints/cce_slice_port.func.sdc

# Updated kit
# The kit copy links the platform's views and holds the raised layer RC and
# extraction rules, so every stage that reads the platform folder takes them.
set kit_dir [file normalize build/kit]
set platform_dir $kit_dir/flow/platforms/asap7
set synth_layer_rc $platform_dir/setRC.tcl
set ban_handle [open $kit_dir/ban_list.txt]
set banned_cells [split [string trim [read $ban_handle]] "\n"]
close $ban_handle
lappend synth_dont_use {*}$banned_cells
lappend place_dont_use {*}$banned_cells

# Outline, pins, macros and grid of the released ECO layout
set outline_def [file normalize build/cce_slice_eco/final/cce_slice.def]

# Hold repair
# Hold repair leaves the setup margin to every path it delays. It aims at the
# released 10 ps on the global routes, and at 16 ps once the route is
# extracted, since sign-off reads some scan input paths up to 6 ps worse at
# FF than the flow's extraction.
set hold_setup_margin 20
set route_hold_margin 10
set routed_hold_margin 16
