# cce_slice compact outline floorplan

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

# Size the core in whole sites and rows, the die a margin around it
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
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
# Zone widths are in um. A stack whose pins face east stands at its zone's
# west edge and is mirrored, as released.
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

# Read the signal pins of the released layout
set released [dict create]
set released_die {}
set current ""
set in_pins 0
set def_handle [open $pin_order_def]
while {[gets $def_handle line] >= 0} {
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2]} {
    set released_die [list $x1 $y1 $x2 $y2]
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET } $line -> pin_name]} {
    set current [expr {[string match "*+ USE SIGNAL*" $line] ? [string map {\\ {}} $pin_name] : ""}]
  } elseif {$in_pins && $current ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    dict set released $current shape [list $layer $x1 $y1 $x2 $y2]
  } elseif {$in_pins && $current ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    dict set released $current place [list $x $y $orient]
  }
}
close $def_handle
if {[llength $released_die] != 4} {
  error "no die area in $pin_order_def"
}
lassign $released_die - - released_width released_height
progress "released layout: [dict size $released] signal pins"

# Sort the released pins by their nearest edge, in order along it
set edge_pins [dict create west {} east {} south {} north {}]
set insets [dict create]
dict for {name pin} $released {
  lassign [dict get $pin place] x y
  set distances [list west $x east [expr {$released_width - $x}] south $y north [expr {$released_height - $y}]]
  set edge west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  dict lappend edge_pins $edge [list [expr {$edge in {west east} ? $y : $x}] $name]
  dict set insets $name [dict get $distances $edge]
}

# Scale each edge's positions to the new edge, on the pin layer's tracks
# Pins keep at least the released gap to their neighbour, up to four tracks,
# so the order holds where scaling would bring two pins onto one track. The
# encoded stream stays below the output staging stack's keep-out, as
# released.
set stream_top [expr {round(([[[dict get $group_banks staging 0] getBBox] yMin] - $macro_halo * $dbu))}]
set new_places [dict create]
foreach {edge length released_length layer_name} [list \
    west [expr {round($die_height * $dbu)}] $released_height M4 \
    east [expr {round($die_height * $dbu)}] $released_height M4 \
    south [expr {round($die_width * $dbu)}] $released_width M5 \
    north [expr {round($die_width * $dbu)}] $released_width M5] {
  set pins [lsort -integer -index 0 [dict get $edge_pins $edge]]
  if {[llength $pins] == 0} continue
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] offset - pitch
  } else {
    lassign [$grid getGridPatternX 0] offset - pitch
  }
  set previous ""
  set placed {}
  foreach entry $pins {
    lassign $entry along name
    set target [expr {$offset + round(($along * double($length) / $released_length - $offset) / $pitch) * $pitch}]
    if {$previous ne ""} {
      lassign $previous previous_released previous_new
      set least [expr {min($along - $previous_released, 4 * $pitch)}]
      set target [expr {max($target, $previous_new + $least)}]
    }
    lappend placed [list $name $target]
    set previous [list $along $target]
  }
  if {$edge eq "east"} {
    set last [lindex $placed end 1]
    set limit [expr {$stream_top - $pitch}]
    if {$last > $limit} {
      set shift [expr {int(ceil(($last - $limit) / double($pitch))) * $pitch}]
      set placed [lmap entry $placed { list [lindex $entry 0] [expr {[lindex $entry 1] - $shift}] }]
    }
  }
  if {[lindex $placed 0 1] < 0 || [lindex $placed end 1] > $length} {
    error "pins of the $edge edge do not fit on it"
  }
  foreach entry $placed {
    dict set new_places [lindex $entry 0] [list $edge [lindex $entry 1]]
  }
  progress [format "%s edge: %d pins from %.3f to %.3f um" $edge [llength $placed] \
    [expr {[lindex $placed 0 1] / double($dbu)}] [expr {[lindex $placed end 1] / double($dbu)}]]
}

# Place every signal pin with its released shape
set pin_count 0
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $new_places $name]} {
    error "pin $name is not placed in $pin_order_def"
  }
  lassign [dict get $released $name shape] layer_name x1 y1 x2 y2
  lassign [dict get $new_places $name] edge along
  set inset [dict get $insets $name]
  switch $edge {
    west { set x $inset; set y $along }
    east { set x [expr {$die_x - $inset}]; set y $along }
    south { set x $along; set y $inset }
    north { set x $along; set y [expr {$die_y - $inset}] }
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $pin setPlacementStatus PLACED
  incr pin_count
}
if {$pin_count != [dict size $released]} {
  error "$pin_count pins placed, [dict size $released] in $pin_order_def"
}
progress "$pin_count pins placed in the released order"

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
