# cce_slice compact outline flow settings

source flow/cce_slice_rev3/config.tcl

# Floorplan outline
# The core is given in sites and rows at 1.5 : 1, and the die keeps the
# released margin around it, for 270.00 x 181.44 um of die.
set core_sites 4920
set core_rows 656
set core_utilization 0.73
set utilization_max 0.80
set die_area_max 49000.0
unset outline_def

# Pins keep the released edges and order, at positions scaled to the new edges
set pin_order_def [file normalize build/cce_slice_eco/final/cce_slice.def]

# Zones west to east in um, each stack placed as in the released floorplan
# The channels of tile buffer A and the glyph index, the input channel and
# the output zone give up their width. The channels of tile buffer B and the
# bar index keep the released 14.384 um and the centre its 55.856 um.
set zones {
  input      4.840  {}
  tile_a     46.100 {{tile_buffer_0 {0 1} east} {tile_buffer_0 {2 3} west}}
  tile_b     48.800 {{tile_buffer_1 {0 1} east} {tile_buffer_1 {2 3} west}}
  centre     54.900 {}
  bar_index  48.800 {{bar_index {0 1} east} {short_index {0 1} west}}
  glyph      40.100 {{glyph_index {0 1} east} {glyph_index {2 3} west}}
  output     22.140 {{staging {0 1} west}}
}
set zone_plan_width 265.68

# Placement
set place_density 0.70

# Spare cluster grid
# A column down each macro channel and a grid over the open zones and
# strips, at pitches that give the spare base's 64 clusters in this core.
set spare_column_pitch 50.0
set spare_grid_pitch 29.0
