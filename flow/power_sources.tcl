# Power feed points

# Pick M9 straps of each supply no more than feed_pitch apart, and points on
# them every feed_pitch, where the chip's grid feeds the block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines [list "# Feed points on M9, layer, x and y in um, at most $feed_pitch um apart on each rail" {[power]}]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
          [expr {[$shape yMin] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  if {[llength $straps] == 0} {
    error "$net_name has no M9 strap"
  }

  # Keep a strap where skipping it would leave a gap over the pitch
  set chosen [list [lindex $straps 0]]
  for {set index 1} {$index < [llength $straps]} {incr index} {
    set next [lindex $straps [expr {$index + 1}]]
    if {$next eq "" || [lindex $next 0] - [lindex $chosen end 0] > $feed_pitch} {
      lappend chosen [lindex $straps $index]
    }
  }

  set points {}
  foreach strap $chosen {
    lassign $strap x bottom top
    for {set y [expr {$bottom + $feed_pitch * ($net_name eq "VDD" ? 0.25 : 0.75)}]} {$y < $top} {set y [expr {$y + $feed_pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  progress "$net_name fed at [llength $points] points on [llength $chosen] of [llength $straps] M9 straps"
}
set handle [open $build_dir/floorplan/power_sources.toml w]
puts $handle [join $lines "\n"]
close $handle
