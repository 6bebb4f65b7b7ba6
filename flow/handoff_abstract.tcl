# Hand-off LEF abstract

source flow/handoff_setup.tcl
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read [llength [$block getInsts]] instances"

# Count the signal wiring by layer
# Signals must stay on M1 to M7, so the abstract may leave M9 open to the
# chip's grid.
set decoder [odb::dbWireDecoder]
set layer_counts [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    dict incr layer_counts [[$decoder getLayer] getName]
  }
}
progress "signal wiring by layer: $layer_counts"
set top_routing [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
foreach layer [dict keys $layer_counts] {
  set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  if {$level > $top_routing} {
    error "[dict get $layer_counts $layer] signal wire shapes on $layer, above $max_signal_layer"
  }
}

# Check that every M9 supply shape is a pin of its net
# The abstract then needs no M9 obstruction, since the pins describe that layer.
proc covered {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
set top_layer M9
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set pin_boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top_layer} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set shapes 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $top_layer} continue
      incr shapes
      if {![covered $shape $pin_boxes]} {
        error "[$net getName] has a $top_layer shape outside its pins at [$shape xMin] [$shape yMin]"
      }
    }
  }
  progress "[$net getName]: $shapes $top_layer shapes, all within [llength $pin_boxes] pin shapes"
}

# Write the abstract with every used layer blocked over the die
set abstract $handoff_dir/$design_top.lef
set raw $work_dir/$design_top.blocked.lef
write_abstract_lef -bloat_occupied_layers $raw

# Open M9 above the pins
# The blocked abstract covers the supply pins on M9 as well, which would keep
# the chip's grid from reaching them.
set handle [open $raw]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set in_obstruction 0
set skipping 0
set removed 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
    set in_obstruction 0
    set skipping 0
  } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
    set skipping [expr {[lindex $words 1] eq $top_layer}]
    incr removed $skipping
  }
  if {!$skipping} {
    lappend kept $line
  }
}
if {$removed != 1} {
  error "expected one $top_layer obstruction in $raw, found $removed"
}
set handle [open $abstract w]
puts -nonewline $handle [join $kept "\n"]
close $handle
progress "abstract $abstract written without its $top_layer obstruction"

# List the ports for the view checks
# Each line gives name, direction, use, then layer and box in um of each pin shape.
set die [$block getDieArea]
set handle [open $work_dir/ports.txt w]
puts $handle [format "die %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {$value / double($dbu)}]
      }]
    }
  }
  puts $handle [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
}
close $handle
progress "[llength [$block getBTerms]] ports listed"
