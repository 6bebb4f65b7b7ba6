# cce_slice floorplan

source flow/setup.tcl

# Read the netlist
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_sdc $design_sdc
source $platform_dir/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read [llength [$block getInsts]] instances"

# Sum the cell and macro area, flops at their scan twin's size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the core for the starting utilization at the plan's aspect
set core_needed [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($core_needed / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_aspect * $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
progress [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros of each group by master and name
set group_banks [dict create]
foreach {group master_name pattern} $macro_groups {
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> bank]} {
      dict set group_banks $group $bank $inst
    }
  }
  if {![dict exists $group_banks $group]} {
    error "no macro of group $group ($master_name, $pattern)"
  }
}
set found [llength [concat {*}[lmap {group banks} $group_banks { dict values $banks }]]]
if {$found != [llength $macros]} {
  error "$found of [llength $macros] macros belong to a group"
}

# Place the stacks in their zones, centred between the strips
# A stack whose pins face east stands at its zone's west edge and is mirrored.
# Stacks stand back to back across a zone edge, with no rows between them.
set scale [expr {$core_width / $zone_plan_width}]
set zone_west $core_margin
foreach {zone width stacks} $zones {
  set zone_east [expr {$zone_west + $width * $scale}]
  foreach stack $stacks {
    lassign $stack group banks side
    set insts [lmap bank $banks { dict get $group_banks $group $bank }]
    set stack_height 0.0
    foreach inst $insts {
      set stack_height [expr {$stack_height + [[$inst getMaster] getHeight] / double($dbu)}]
    }
    set stack_height [expr {$stack_height + ([llength $insts] - 1) * $macro_y_grid}]
    set macro_width [expr {[[[lindex $insts 0] getMaster] getWidth] / double($dbu)}]
    if {$side eq "east"} {
      set x [expr {ceil(($zone_west + $macro_edge_gap) / $macro_x_grid) * $macro_x_grid}]
      set orient MY
    } else {
      set x [expr {floor(($zone_east - $macro_edge_gap - $macro_width) / $macro_x_grid) * $macro_x_grid}]
      set orient R0
    }
    set y [expr {round(($core_margin + ($core_height - $stack_height) / 2) / $macro_y_grid) * $macro_y_grid}]
    foreach inst $insts {
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      progress [format "%s %s at %.3f %.3f %s" $zone [$inst getName] $x $y $orient]
      set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $macro_y_grid}]
    }
  }
  set zone_west $zone_east
}

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins by interface
set stream_top [expr {[[[dict get $group_banks staging 0] getBBox] yMin] / double($dbu) - 2 * $macro_halo}]
set half_width [expr {$die_width / 2}]
set_io_pin_constraint -region left:* \
  -pin_names [lmap port [get_ports s_axis_pix_*] { get_full_name $port }]
set_io_pin_constraint -region right:$core_margin-$stream_top \
  -pin_names [lmap port [get_ports m_axis_enc_*] { get_full_name $port }]
set_io_pin_constraint -region bottom:1-$clock_corner_reach -pin_names {core_clk core_rst_n axil_aresetn}
set_io_pin_constraint -region bottom:$clock_corner_reach-$register_port_reach \
  -pin_names [concat axil_aclk [lmap port [get_ports s_axil_*] { get_full_name $port }]]
set_io_pin_constraint -region bottom:$register_port_reach-$half_width \
  -pin_names [lmap port [get_ports {scan_mode scan_en scan_in* scan_out*}] { get_full_name $port }]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Swap the flops to scan flops
source flow/scan_swap.tcl

# Build the power grid
source flow/cce_slice/pdn.tcl
source flow/power_sources.tcl

# Save the floorplan
set stage_dir $build_dir/floorplan
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
report_design_area
progress "floorplan written"
