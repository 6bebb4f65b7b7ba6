# cce_slice power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer straps} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $straps width] \
    -spacing [dict get $straps spacing] -pitch [dict get $straps pitch] \
    -offset [dict get $straps offset]
}

# Join the layers
# The M6 to M7 and M8 to M9 cuts are spread, since the stock arrays break the
# via spacing rules on those layers.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed the macros' M4 rails from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [join $macro_masters |] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
progress "power grid built"
