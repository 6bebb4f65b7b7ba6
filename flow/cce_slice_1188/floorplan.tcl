# cce_slice 1,188 MHz grade floorplan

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

# Read the die, the macros and the signal pins of the released layout
set die {}
set macro_places [dict create]
set pin_shapes [dict create]
set section ""
set current ""
set def_handle [open $outline_def]
while {[gets $def_handle line] >= 0} {
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
  } elseif {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
    continue
  } elseif {[regexp {^END (COMPONENTS|PINS)} $line -> ended]} {
    set section ""
    if {$ended eq "PINS"} break
  } elseif {$section eq "COMPONENTS"} {
    set pattern [format {^\s*- (\S+) (%s) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;} [join $macro_masters |]]
    if {[regexp $pattern $line -> name master x y orient]} {
      dict set macro_places $name [list $master $x $y $orient]
    }
  } elseif {$section eq "PINS"} {
    if {[regexp {^\s*- (\S+) \+ NET } $line -> pin_name]} {
      set current [expr {[string match "*+ USE SIGNAL*" $line] ? [string map {\\ {}} $pin_name] : ""}]
    } elseif {$current ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      dict set pin_shapes $current shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {$current ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      dict set pin_shapes $current place [list $x $y $orient]
    }
  }
}
close $def_handle
if {[llength $die] != 4} {
  error "no die area in $outline_def"
}
progress "released layout: [dict size $macro_places] macros, [dict size $pin_shapes] signal pins"

# Take the released die, with the core a margin inside it
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width [expr {($die_x2 - $die_x1) / double($dbu)}]
set die_height [expr {($die_y2 - $die_y1) / double($dbu)}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
progress [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# Place every macro where the released layout has it
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [dict size $macro_places]} {
  error "[llength $macros] macros in the netlist, [dict size $macro_places] in $outline_def"
}
foreach inst $macros {
  set name [$inst getName]
  if {![dict exists $macro_places $name]} {
    error "macro $name is not in $outline_def"
  }
  lassign [dict get $macro_places $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    error "macro $name is a [[$inst getMaster] getName], released as a $master"
  }
  $inst setOrient [dict get {N R0 FN MY S R180 FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
progress "[llength $macros] macros placed as released"

# Sum the cell and macro area, flops at their scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
progress [format "cells %.1f um2, macros %.1f um2, core %.1f um2, starting utilization %.2f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Copy every signal pin's shape and place from the released layout
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pin_shapes $name place]} {
    error "pin $name is not placed in $outline_def"
  }
  lassign [dict get $pin_shapes $name shape] layer_name x1 y1 x2 y2
  lassign [dict get $pin_shapes $name place] x y orient
  if {$orient ne "N"} {
    error "pin $name stands $orient in $outline_def"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $pin setPlacementStatus PLACED
  incr pin_count
}
if {$pin_count != [dict size $pin_shapes]} {
  error "$pin_count pins placed, [dict size $pin_shapes] in $outline_def"
}
progress "$pin_count pins placed as released"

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
