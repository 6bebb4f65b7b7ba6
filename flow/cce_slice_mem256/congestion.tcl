# Congestion map of a placed or globally routed layout

source flow/setup.tcl

# Read the layout named by CONGESTION_DEF and route it globally
set layout $::env(CONGESTION_DEF)
set out_dir $::env(CONGESTION_DIR)
set name $::env(CONGESTION_NAME)
file mkdir $out_dir
read_def $layout
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_route -allow_congestion
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "$layout routed globally"

# Find the pin edge of every macro, the side that holds most of its signal pins
set edges {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x
    if {!$found} continue
    if {$x - [$box xMin] < [$box xMax] - $x} {
      incr west
    } else {
      incr east
    }
  }
  set side [expr {$west > $east ? "west" : "east"}]
  set x [expr {($side eq "west" ? [$box xMin] : [$box xMax]) / double($dbu)}]
  lappend edges [list [$inst getName] $side $x [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [expr {max($west, $east)}]]
}

# Draw the map and write its values
# The heat map exists only in the GUI, so both happen inside gui::show.
set die [$block getDieArea]
set view [list [expr {[$die xMin] / double($dbu) - 10}] [expr {[$die yMin] / double($dbu) - 10}] \
  [expr {[$die xMax] / double($dbu) + 10}] [expr {[$die yMax] / double($dbu) + 10}]]
set table $out_dir/$name.csv
gui::show {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::dump_heatmap Routing $table
  save_image -resolution 0.1 -area $view \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    [file normalize $out_dir/$name.png]
} false
progress "map written to $out_dir/$name.png and $table"

# Read the map back
set cells {}
set handle [open $table]
gets $handle
while {[gets $handle line] >= 0} {
  lappend cells [split $line ,]
}
close $handle
if {[llength $cells] == 0} {
  error "no congestion values in $table"
}

# Drop the gcells over the macros, whose lower layers are blocked
set open_cells {}
foreach cell $cells {
  lassign $cell cx0 cy0 cx1 cy1
  set cx [expr {($cx0 + $cx1) / 2}]
  set cy [expr {($cy0 + $cy1) / 2}]
  set covered 0
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$cx > $mx0 && $cx < $mx1 && $cy > $my0 && $cy < $my1} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend open_cells [list $cx $cy [lindex $cell 4]]
  }
}

# Sum the map in the band in front of each pin edge
# The band is as deep as the released channel is wide, so the compact
# design's edges and the derivative's are measured alike.
set band 14.384
puts [format "%-56s %5s %5s %8s %8s %8s %8s" macro side pins x mean max over_90]
foreach edge [lsort -index 2 -real $edges] {
  lassign $edge macro side x y0 y1 pins
  if {$side eq "west"} {
    set x0 [expr {$x - $band}]
    set x1 $x
  } else {
    set x0 $x
    set x1 [expr {$x + $band}]
  }
  set total 0.0
  set count 0
  set worst 0.0
  set over 0
  foreach cell $open_cells {
    lassign $cell cx cy value
    if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
    set total [expr {$total + $value}]
    incr count
    set worst [expr {max($worst, $value)}]
    incr over [expr {$value > 90}]
  }
  puts [format "%-56s %5s %5d %8.2f %7.1f%% %7.1f%% %7.1f%%" $macro $side $pins $x \
    [expr {$count ? $total / $count : 0}] $worst [expr {$count ? 100.0 * $over / $count : 0}]]
}
progress "congestion in front of [llength $edges] macro pin edges summed"
