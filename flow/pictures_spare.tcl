# Spare base picture

source flow/setup.tcl

# Read the layout of the stage named by FLOW_PICTURE_STAGE
# and write the picture to the folder named by FLOW_PICTURE_DIR
set stage $::env(FLOW_PICTURE_STAGE)
set picture_dir $build_dir/$::env(FLOW_PICTURE_DIR)
file mkdir $picture_dir
read_def $build_dir/$stage/$design_top.def
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Gather each cluster's logic cells into groups of cells that lie close together
# A cluster's flops and TIELO may stand apart from its logic cells, beside
# their clock leaf, so they are drawn on their own.
set group_reach [expr {5 * $micron}]
set spare_groups {}
set spare_count 0
set cluster_logic [dict create]
set cluster_moved [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c([0-9]+)_(\w+)$} [$inst getName] -> cluster kind]} {
    continue
  }
  incr spare_count
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$kind in {flop0 flop1 tielo flop0_scan flop1_scan}} {
    dict lappend cluster_moved $cluster $cell
    continue
  }
  dict lappend cluster_logic $cluster $cell
  set merged {}
  foreach group $spare_groups {
    lassign $group x0 y0 x1 y1
    lassign $cell cx0 cy0 cx1 cy1
    if {$cx0 - $x1 < $group_reach && $x0 - $cx1 < $group_reach &&
        $cy0 - $y1 < $group_reach && $y0 - $cy1 < $group_reach} {
      set cell [list [expr {min($x0, $cx0)}] [expr {min($y0, $cy0)}] \
        [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}]]
    } else {
      lappend merged $group
    }
  }
  set spare_groups [lappend merged $cell]
}
progress "$spare_count spare cells, logic in [llength $spare_groups] groups"

# Find the flops and TIELO that stand away from their cluster's logic
# A cell farther than far_reach from every logic cell of its cluster is
# marked at its own place.
set far_reach [expr {10 * $micron}]
set far_cells {}
set far_clusters {}
dict for {cluster cells} $cluster_moved {
  set logic [expr {[dict exists $cluster_logic $cluster] ? [dict get $cluster_logic $cluster] : {}}]
  foreach cell $cells {
    lassign $cell cx0 cy0 cx1 cy1
    set nearest 1e30
    foreach other $logic {
      lassign $other x0 y0 x1 y1
      set dx [expr {max(0, max($x0 - $cx1, $cx0 - $x1))}]
      set dy [expr {max(0, max($y0 - $cy1, $cy0 - $y1))}]
      set nearest [expr {min($nearest, $dx + $dy)}]
    }
    if {$nearest > $far_reach} {
      lappend far_cells [list [expr {($cx0 + $cx1) / 2.0 / $micron}] [expr {($cy0 + $cy1) / 2.0 / $micron}]]
      if {$cluster ni $far_clusters} {
        lappend far_clusters $cluster
      }
    }
  }
}
progress "[llength $far_cells] flops and TIELO of [llength $far_clusters] clusters stand away from their logic"

# Stop on a layout without spares, which is not a spare base
if {$spare_count == 0} {
  error "no spare cells in $build_dir/$stage/$design_top.def"
}

# Find the spare-flop clock buffers and the hold buffers of the chain links
set clock_buffers {}
set hold_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  if {[regexp {^spare_clkbuf_[0-9]+$} $name]} {
    lappend clock_buffers $center
  } elseif {[regexp {^spare_hold_[0-9]+$} $name]} {
    lappend hold_buffers $center
  }
}
progress "[llength $clock_buffers] spare-flop clock buffers, [llength $hold_buffers] hold buffers"

# Trace the routes of the clock buffers' nets with points about 1.5 um apart
# A highlighted wire is one pixel wide and fades when the picture is scaled down.
set trace_step [expr {1.5 * $micron}]
set route_points {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {![regexp {^spare_clkbuf_[0-9]+_clk$} [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set steps [expr {max(1, int(max($x1 - $x0, $y1 - $y0) / $trace_step))}]
      for {set step 0} {$step <= $steps} {incr step} {
        lappend route_points [list [expr {($x0 + ($x1 - $x0) * $step / double($steps)) / $micron}] \
          [expr {($y0 + ($y1 - $y0) * $step / double($steps)) / $micron}]]
      }
    }
  }
}
progress "[llength $route_points] points on the clock buffers' routes"

# Extend the view below the die for the legend
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($micron)}]
set die_bottom [expr {[$die yMin] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]
set view [list [expr {$die_left - 10}] [expr {$die_bottom - 54}] \
  [expr {$die_right + 10}] [expr {$die_top + 10}]]

# Highlight, mark and draw in the GUI without a window
# select refuses to highlight outside the GUI, so this part runs in gui::show.
gui::show {
  # Highlight the spare cells in magenta, the clock buffers and their nets in
  # yellow and the hold buffers in cyan (highlight groups 3, 1 and 2)
  set spare_count [select -type Inst -name {spare_c[0-9][0-9]_*} -highlight 3]
  set buffer_count [select -type Inst -name {spare_clkbuf_*} -highlight 1]
  set net_count [select -type Net -name {spare_clkbuf_*_clk} -highlight 1]
  set hold_count [select -type Inst -name {spare_hold_*} -highlight 2]
  progress "highlighted $spare_count spare cells, $buffer_count clock buffers, $net_count nets, $hold_count hold buffers"

  # Mark each group, since a cluster is only a few pixels wide at 1000 px
  foreach group $spare_groups {
    lassign $group x0 y0 x1 y1
    add_label -position [list [expr {($x0 + $x1) / 2.0 / $micron}] [expr {($y0 + $y1) / 2.0 / $micron}]] \
      -anchor center -color magenta -size 60 "\u25cb"
  }
  foreach point $route_points {
    add_label -position $point -anchor center -color yellow -size 14 "\u25cf"
  }
  foreach center $clock_buffers {
    add_label -position $center -anchor center -color yellow -size 60 "\u25c6"
  }
  foreach center $hold_buffers {
    add_label -position $center -anchor center -color cyan -size 30 "\u25cf"
  }

  # Mark the flops and TIELO that stand away from their cluster
  foreach center $far_cells {
    add_label -position $center -anchor center -color orange -size 40 "\u25b2"
  }

  # Write the legend with the kinds of mark that the layout holds
  set legend [list [list magenta "\u25cb spare cluster's logic"]]
  if {[llength $far_cells]} {
    lappend legend [list orange "\u25b2 flops and TIELO of [llength $far_clusters] far clusters"]
  }
  if {[llength $clock_buffers]} {
    lappend legend [list yellow "\u25c6 spare-flop clock buffer and its net"]
  }
  if {[llength $hold_buffers]} {
    lappend legend [list cyan "\u25cf hold buffer"]
  }
  set legend_y [expr {$die_bottom - 12}]
  foreach entry $legend {
    lassign $entry color text
    add_label -position [list $die_left $legend_y] -anchor "left center" -color $color -size 50 $text
    set legend_y [expr {$legend_y - 12}]
  }

  # Draw cells, macros and markers without wires or names
  save_image -resolution 0.1 -area $view \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    [file normalize $picture_dir/$design_top.png]
  progress "picture written to $picture_dir/$design_top.png"
} false
