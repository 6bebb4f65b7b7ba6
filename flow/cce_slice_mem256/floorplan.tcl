# cce_slice wide index memory floorplan

source flow/setup.tcl

# Read the netlist
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_sdc $design_sdc
source $platform_dir/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
progress "read [llength [$block getInsts]] instances"

# Read the die and the signal pins of the compact layout
set reference_die {}
set pin_shapes [dict create]
set current ""
set in_pins 0
set def_handle [open $pin_order_def]
while {[gets $def_handle line] >= 0} {
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2]} {
    set reference_die [list $x1 $y1 $x2 $y2]
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET } $line -> pin_name]} {
    set current [expr {[string match "*+ USE SIGNAL*" $line] ? [string map {\\ {}} $pin_name] : ""}]
  } elseif {$in_pins && $current ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    dict set pin_shapes $current shape [list $layer $x1 $y1 $x2 $y2]
  } elseif {$in_pins && $current ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    dict set pin_shapes $current place [list $x $y $orient]
  }
}
close $def_handle
if {[llength $reference_die] != 4} {
  error "no die area in $pin_order_def"
}
progress "compact layout: [dict size $pin_shapes] signal pins"

# Take the compact die, and check that its core holds the planned sites and rows
lassign $reference_die die_x1 die_y1 die_x2 die_y2
set die_width [expr {($die_x2 - $die_x1) / double($dbu)}]
set die_height [expr {($die_y2 - $die_y1) / double($dbu)}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
if {abs($die_width - $core_width - 2 * $core_margin) > 0.001 || abs($die_height - $core_height - 2 * $core_margin) > 0.001} {
  error [format "die %.3f x %.3f um does not hold %d sites by %d rows with a %.3f um margin" \
    $die_width $die_height $core_sites $core_rows $core_margin]
}
if {$die_width * $die_height > $die_area_max} {
  error [format "die %.3f x %.3f um is %.1f um2, over %.1f" $die_width $die_height [expr {$die_width * $die_height}] $die_area_max]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
progress [format "die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width * $die_height}] $core_width $core_height]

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
progress [format "cells %.1f um2, macros %.1f um2, starting utilization %.2f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Check the macro count of each master
set counts [dict create]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
if {[lsort -stride 2 $counts] ne [lsort -stride 2 $macro_counts]} {
  error "macros by master: $counts, planned $macro_counts"
}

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

# Place the stacks in their zones, centred between the core edges
# A stack whose pins face east stands at its zone's west edge and is
# mirrored, one facing west at the east edge.
set zone_west $core_margin
foreach {zone width stacks} $zones {
  set zone_east [expr {$zone_west + $width}]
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
if {abs($zone_west - $core_margin - $core_width) > 0.001} {
  error [format "zones end at %.3f um, the core at %.3f um" $zone_west [expr {$core_margin + $core_width}]]
}

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Copy every signal pin's shape and place from the compact layout
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pin_shapes $name place]} {
    error "pin $name is not placed in $pin_order_def"
  }
  lassign [dict get $pin_shapes $name shape] layer_name x1 y1 x2 y2
  lassign [dict get $pin_shapes $name place] x y orient
  if {$orient ne "N"} {
    error "pin $name stands $orient in $pin_order_def"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $pin setPlacementStatus PLACED
  incr pin_count
}
if {$pin_count != [dict size $pin_shapes]} {
  error "$pin_count pins placed, [dict size $pin_shapes] in $pin_order_def"
}
progress "$pin_count pins placed as in the compact layout"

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
