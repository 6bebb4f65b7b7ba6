# cce_slice wide index memory flow settings

source flow/cce_slice_compact/config.tcl
set thread_count 6

# Constraints with the 256x256 macro among the derated memories
set design_sdc constraints/cce_slice_mem256.func.sdc

# Memories
lappend macro_masters fakeram7_256x256
lappend macro_lefs $platform_dir/lef/fakeram7_256x256.lef
lappend macro_libs $lib_dir/fakeram7_256x256.lib

# Macro groups: master, and a name pattern whose first capture is the bank
# The bar and short-bar macros form one group, banked by their wrapper's name.
set macro_groups {
  tile_buffer_0 fakeram_256x128  {u_tile_buffer\W+g_buffer\W+0\W+g_bank\W+(\d)\W}
  tile_buffer_1 fakeram_256x128  {u_tile_buffer\W+g_buffer\W+1\W+g_bank\W+(\d)\W}
  bar_pair      fakeram7_256x256 {u_bar_index\W+u_(bar|short)_sram\W}
  glyph_index   fakeram_256x128  {u_glyph_index\W+g_bank\W+(\d)\W}
  staging       fakeram_256x64   {u_stream_packer\W+g_fifo_bank\W+(\d)\W}
}
set macro_counts {fakeram_256x128 12 fakeram7_256x256 2 fakeram_256x64 2}

# Outline, pins and grid of the compact layout
set pin_order_def [file normalize build/cce_slice_compact/final/cce_slice.def]

# Zones west to east in um
# The bar pair stands at the east edge of its zone with its pins facing
# west, so its channel opens onto the centre.
set zones {
  input      4.840  {}
  tile_a     46.100 {{tile_buffer_0 {0 1} east} {tile_buffer_0 {2 3} west}}
  tile_b     48.800 {{tile_buffer_1 {0 1} east} {tile_buffer_1 {2 3} west}}
  centre     54.900 {}
  bar_index  48.800 {{bar_pair {short bar} west}}
  glyph      40.100 {{glyph_index {0 1} east} {glyph_index {2 3} west}}
  output     22.140 {{staging {0 1} west}}
}
set zone_plan_width 265.68

# Spare cluster grid
# With one channel fewer than the compact design, the released 30 um grid
# gives the spare base's 64 clusters again.
set spare_column_pitch 50.0
set spare_grid_pitch 30.0
