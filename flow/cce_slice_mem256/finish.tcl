# cce_slice wide index memory final views

source flow/setup.tcl

# Read the ECO
set stage_dir $build_dir/final
read_db $build_dir/eco/$design_top.odb
progress "read [llength [[ord::get_db_block] getInsts]] instances"

# Write the layout and the netlist
# Sign-off extracts its own parasitics, so no SPEF is written here.
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
progress "final layout and netlist written"

# List the views that the GDS merge reads
set views [open $stage_dir/views.txt w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $views "lef [file normalize $lef]"
}
foreach flavour $flavours {
  puts $views "gds [file normalize $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds]"
}
puts $views "tech [file normalize $platform_dir/KLayout/asap7.lyt]"
puts $views "empty [join $macro_masters |]"
close $views
progress "views listed"
