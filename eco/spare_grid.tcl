# Spare cluster grid

# Read the core, the rows and the macros
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [$row getSpacing]
  lappend rows [list $y $x [expr {$x + [$row getSiteCount] * $site_width}] $site_width [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set pin_x [expr {$pin_x + $x}]
      incr pin_count
    }
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set side [expr {$pin_x / max(1, $pin_count) < $middle ? "west" : "east"}]
  lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $side [$inst getName]]
}
set macros [lsort -real -index 0 $macros]
progress "[llength $rows] rows, [llength $macros] macros"

# Measure each macro's halo as the row-free margin around it
# The floorplan cut the rows around the macros, so the halo is read from the
# nearest row end beside a macro and the nearest row above or below it.
set halo_x 1e9
set halo_y 1e9
foreach macro $macros {
  lassign $macro mx0 my0 mx1 my1
  foreach row $rows {
    lassign $row y x0 x1
    set ry0 [expr {$y / double($dbu)}]
    set ry1 [expr {($y + $row_height) / double($dbu)}]
    set rx0 [expr {$x0 / double($dbu)}]
    set rx1 [expr {$x1 / double($dbu)}]
    if {$ry1 > $my0 && $ry0 < $my1} {
      if {$rx0 >= $mx1} {
        set halo_x [expr {min($halo_x, $rx0 - $mx1)}]
      } elseif {$rx1 <= $mx0} {
        set halo_x [expr {min($halo_x, $mx0 - $rx1)}]
      }
    } elseif {$rx1 > $mx0 && $rx0 < $mx1} {
      if {$ry0 >= $my1} {
        set halo_y [expr {min($halo_y, $ry0 - $my1)}]
      } elseif {$ry1 <= $my0} {
        set halo_y [expr {min($halo_y, $my0 - $ry1)}]
      }
    }
  }
}
set keep_outs [lmap macro $macros {
  lassign $macro mx0 my0 mx1 my1
  list [expr {$mx0 - $halo_x}] [expr {$my0 - $halo_y}] [expr {$mx1 + $halo_x}] [expr {$my1 + $halo_y}]
}]
progress [format "macro halo %.3f um beside and %.3f um above and below" $halo_x $halo_y]

# Group the macros into columns that share an x range
set columns {}
foreach macro $macros {
  lassign $macro mx0 my0 mx1 my1 side
  set last [lindex $columns end]
  if {[llength $columns] > 0 && $mx0 < [lindex $last 1]} {
    lset columns end 1 [expr {max([lindex $last 1], $mx1)}]
    lset columns end 3 [concat [lindex $last 3] [list [list $my0 $my1]]]
  } else {
    lappend columns [list $mx0 $mx1 $side [list [list $my0 $my1]]]
  }
}
set span_y0 [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 1 }]]
set span_y1 [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 3 }]]

# Tell whether a zone holds any row
proc zone_has_rows {x0 y0 x1 y1} {
  foreach row $::rows {
    lassign $row y rx0 rx1
    set ry0 [expr {$y / double($::dbu)}]
    set ry1 [expr {($y + $::row_height) / double($::dbu)}]
    if {$ry1 > $y0 && $ry0 < $y1 && $rx1 / double($::dbu) > $x0 && $rx0 / double($::dbu) < $x1} {
      return 1
    }
  }
  return 0
}

# Sort the zones between the strips: macro channels and open zones
# A channel lies between two macro columns whose pins both face it. Every
# other gap, and the part of a column's x range that its macros leave free,
# is an open zone.
set channels {}
set open_zones {}
set edges [concat [list [list $core_x0 $core_x0 east {}]] $columns [list [list $core_x1 $core_x1 west {}]]]
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  lassign [lindex $edges $index] - x0 west_side
  lassign [lindex $edges $index+1] x1 - east_side
  if {$x1 - $x0 < 2 * $halo_x || ![zone_has_rows [expr {$x0 + $halo_x}] $span_y0 [expr {$x1 - $halo_x}] $span_y1]} continue
  set pins_facing [expr {[llength [lindex $edges $index 3]] > 0 && [llength [lindex $edges $index+1 3]] > 0 \
    && $west_side eq "east" && $east_side eq "west"}]
  if {$pins_facing} {
    lappend channels [list $x0 $span_y0 $x1 $span_y1]
  } else {
    lappend open_zones [list $x0 $span_y0 $x1 $span_y1]
  }
}
foreach column $columns {
  lassign $column x0 x1 - spans
  set y $span_y0
  foreach span [lsort -real -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 - $y > 2 * $halo_y && [zone_has_rows $x0 $y $x1 $y0]} {
      lappend open_zones [list $x0 $y $x1 $y0]
    }
    set y [expr {max($y, $y1)}]
  }
  if {$span_y1 - $y > 2 * $halo_y && [zone_has_rows $x0 $y $x1 $span_y1]} {
    lappend open_zones [list $x0 $y $x1 $span_y1]
  }
}
set strips [list [list $core_x0 $core_y0 $core_x1 $span_y0] [list $core_x0 $span_y1 $core_x1 $core_y1]]

# Place the cluster targets
# Each channel gets one column at no more than the column pitch, and every
# open zone and strip a grid at no more than the grid pitch, each target in
# the middle of its share of the zone.
set targets {}
proc zone_targets {zone kind pitch_x pitch_y} {
  lassign $zone x0 y0 x1 y1
  set count_x [expr {max(1, int(ceil(($x1 - $x0) / $pitch_x - 1e-6)))}]
  set count_y [expr {max(1, int(ceil(($y1 - $y0) / $pitch_y - 1e-6)))}]
  set zone_name [format "%s_%.0f_%.0f" $kind $x0 $y0]
  for {set i 0} {$i < $count_x} {incr i} {
    for {set j 0} {$j < $count_y} {incr j} {
      lappend ::targets [list $zone_name \
        [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count_x}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $count_y}]]
    }
  }
  return [expr {$count_x * $count_y}]
}
foreach channel $channels {
  set count [zone_targets $channel channel 1e9 $column_pitch]
  progress [format "channel x %.1f to %.1f um: %d clusters" [lindex $channel 0] [lindex $channel 2] $count]
}
foreach zone $open_zones {
  lassign $zone x0 y0 x1 y1
  set count [zone_targets $zone open $grid_pitch $grid_pitch]
  progress [format "open zone x %.1f to %.1f, y %.1f to %.1f um: %d clusters" $x0 $x1 $y0 $y1 $count]
}
foreach strip $strips {
  set count [zone_targets $strip strip $grid_pitch $grid_pitch]
  progress [format "strip y %.1f to %.1f um: %d clusters" [lindex $strip 1] [lindex $strip 3] $count]
}
progress "[llength $targets] cluster targets"
