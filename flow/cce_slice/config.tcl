# cce_slice flow settings

# Design
set design_top cce_slice
set design_sdc constraints/cce_slice.func.sdc
set thread_count 8

# Kit, slow corner, LVT first as the main flavour
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set flavours {L R SL}
set macro_masters {fakeram_256x128 fakeram_256x64}
set cell_lefs {}
set liberty_files {}
foreach flavour $flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
  }
}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}

# Synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come in after the floorplan.
set synth_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}
set synth_effort medium
set slvt_share_max 0.25

# Floorplan outline
set core_aspect 1.5
set core_utilization 0.62
set core_margin 2.16

# Macros on a grid of whole sites and rows that also meets the M4 pin tracks
set macro_x_grid 0.432
set macro_y_grid 2.16
set macro_halo 1.0
set macro_edge_gap 0.28

# Macro groups: master, and a name pattern whose first capture is the bank
set macro_groups {
  tile_buffer_0 fakeram_256x128 {u_tile_buffer\W+g_buffer\W+0\W+g_bank\W+(\d)\W}
  tile_buffer_1 fakeram_256x128 {u_tile_buffer\W+g_buffer\W+1\W+g_bank\W+(\d)\W}
  bar_index     fakeram_256x128 {u_bar_index\W+g_bar_bank\W+(\d)\W}
  short_index   fakeram_256x128 {u_bar_index\W+g_short_bank\W+(\d)\W}
  glyph_index   fakeram_256x128 {u_glyph_index\W+g_bank\W+(\d)\W}
  staging       fakeram_256x64  {u_stream_packer\W+g_fifo_bank\W+(\d)\W}
}

# Zones west to east: plan width in um, then stacks as group, banks from the
# bottom up, and the side that the pins face
set zones {
  input      12 {}
  tile_a     50 {{tile_buffer_0 {0 1} east} {tile_buffer_0 {2 3} west}}
  tile_b     50 {{tile_buffer_1 {0 1} east} {tile_buffer_1 {2 3} west}}
  centre     56 {}
  bar_index  50 {{bar_index {0 1} east} {short_index {0 1} west}}
  glyph      45 {{glyph_index {0 1} east} {glyph_index {2 3} west}}
  output     32 {{staging {0 1} west}}
}
set zone_plan_width 295.0

# Pins, south edge spans from the southwest corner in um
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_corner_reach 8.0
set register_port_reach 60.0

# Taps
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.096 pitch 10.8 offset 1.0}
# The M8 and M9 mesh is three times as dense as the feed points, because the
# drop is mostly the spreading from each point into the mesh (5.4% at 30 um).
set strap_m8 {width 1.6 spacing 3.4 pitch 10.0 offset 5.0}
set strap_m9 {width 1.6 spacing 3.4 pitch 10.0 offset 5.0}
set feed_pitch 30.0

# Placement
set min_signal_layer M2
set max_signal_layer M7
set place_density 0.70
set place_seed 1
set place_repair_setup 1
set place_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*_ASAP7_75t_*}
set utilization_max 0.72
