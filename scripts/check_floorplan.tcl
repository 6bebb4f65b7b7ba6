# Floorplan check

source flow/setup.tcl

# Read the layout named by CHECK_DEF
set layout $::env(CHECK_DEF)
read_def $layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "checking $layout against the floorplan plan"

set passed 0
set failed 0
proc verdict {name faults} {
  if {[llength $faults] == 0} {
    puts "PASS $name"
    incr ::passed
  } else {
    puts "FAIL $name"
    foreach fault [lrange $faults 0 19] {
      puts "     $fault"
    }
    if {[llength $faults] > 20} {
      puts "     ... and [expr {[llength $faults] - 20}] more"
    }
    incr ::failed
  }
}
proc microns {value} {
  expr {$value / double($::dbu)}
}

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set faults {}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $core_aspect) > 0.01 * $core_aspect} {
  lappend faults [format "core aspect %.3f, plan %.3f" $aspect $core_aspect]
}
foreach side {xMin yMin} {
  set gap [microns [expr {[$core $side] - [$die $side]}]]
  if {abs($gap - $core_margin) > 0.01} {
    lappend faults [format "core starts %.3f um inside the die at %s, plan %.3f" $gap $side $core_margin]
  }
}
verdict [format "outline, core %.3f x %.3f um" $core_width $core_height] $faults

# Check the die against its area goal, where the settings give one
if {[info exists die_area_max]} {
  set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  set faults {}
  if {$die_area > $die_area_max} {
    lappend faults [format "die %.1f um2, goal at most %.1f um2" $die_area $die_area_max]
  }
  verdict [format "die %.3f x %.3f um, %.1f um2" [microns [$die dx]] [microns [$die dy]] $die_area] $faults
}

# Check the utilization, standard cells and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
set faults {}
if {$utilization < $core_utilization - 0.01 || $utilization > $utilization_max} {
  lappend faults [format "utilization %.3f outside %.3f to %.3f" $utilization [expr {$core_utilization - 0.01}] $utilization_max]
}
verdict [format "utilization %.1f%%" [expr {100 * $utilization}]] $faults

# Check that each macro is legal: placed, fixed in place, upright, on the grid, inside the core, apart
set faults {}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict "[llength $macros] macros legal" $faults

# Check the macro count of each master, where the settings give them
if {[info exists macro_counts]} {
  set faults {}
  set counts [dict create]
  foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
  }
  dict for {master_name planned} $macro_counts {
    set count [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
    if {$count != $planned} {
      lappend faults "$count of $master_name, plan $planned"
    }
  }
  dict for {master_name count} $counts {
    if {![dict exists $macro_counts $master_name]} {
      lappend faults "$count of $master_name, which the plan does not have"
    }
  }
  verdict "macro count and kinds, [join [lmap {master_name count} $macro_counts { string cat $count x $master_name }] {, }]" $faults
}

# Check each group's stacks against its zone, pin side and bank order
set faults {}
set group_masters [dict create]
foreach {group master_name pattern} $macro_groups {
  dict set group_masters $group [list $master_name $pattern]
}
set scale [expr {$core_width / $zone_plan_width}]
set zone_west [microns [$core xMin]]
set grouped 0
foreach {zone width stacks} $zones {
  set zone_east [expr {$zone_west + $width * $scale}]
  foreach stack $stacks {
    lassign $stack group banks side
    lassign [dict get $group_masters $group] master_name pattern
    set expected [expr {$side eq "east" ? "MY" : "R0"}]
    set below ""
    foreach bank $banks {
      set found {}
      foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> number] && $number == $bank} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        lappend faults "$group bank $bank: [llength $found] macros found"
        continue
      }
      incr grouped
      set inst [lindex $found 0]
      set box [$inst getBBox]
      set name [$inst getName]
      if {[microns [$box xMin]] < $zone_west || [microns [$box xMax]] > $zone_east} {
        lappend faults [format "%s at x %.3f to %.3f lies outside zone %s (%.3f to %.3f)" $name [microns [$box xMin]] [microns [$box xMax]] $zone $zone_west $zone_east]
      }
      if {[$inst getOrient] ne $expected} {
        lappend faults "$name is [$inst getOrient], its pins must face $side ($expected)"
      }
      if {$below ne ""} {
        set below_box [$below getBBox]
        if {[$box xMin] != [$below_box xMin] || [$box yMin] < [$below_box yMax]} {
          lappend faults "$name does not stand on [$below getName] in its stack"
        }
      }
      set below $inst
    }
  }
  set zone_west $zone_east
}
if {$grouped != [llength $macros]} {
  lappend faults "$grouped of [llength $macros] macros belong to a stack of the plan"
}
verdict "macro zones, stacks and pin sides" $faults

# Check the keep-outs: no standard cell or row within the halo of a macro
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halo_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps_halo {box halo_boxes} {
  foreach halo_box $halo_boxes {
    lassign $halo_box name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return $name
    }
  }
  return ""
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set macro [overlaps_halo [$inst getBBox] $halo_boxes]
  if {$macro ne ""} {
    lappend faults "[$inst getName] stands in the keep-out of $macro"
  }
}
foreach row [$block getRows] {
  set macro [overlaps_halo [$row getBBox] $halo_boxes]
  if {$macro ne ""} {
    lappend faults "row [$row getName] enters the keep-out of $macro"
  }
}
verdict [format "keep-outs of %.2f um around the macros" $macro_halo] $faults

# Check the pin edges by interface
set faults {}
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set pin_rules [list \
  {^s_axis_pix_} west 0 $die_height \
  {^m_axis_enc_} east 0 $die_height \
  {^(core_clk|core_rst_n|axil_aresetn)$} south 0 $clock_corner_reach \
  {^(s_axil_|axil_aclk$)} south 0 $register_port_reach \
  {^scan_} south 0 [expr {$die_width / 2}]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule_found 0
  foreach {pattern edge low high} $pin_rules {
    if {![regexp $pattern $name]} {
      continue
    }
    set rule_found 1
    set pin_box [$bterm getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set on_edge [dict create west [expr {$x < 0.5}] east [expr {$x > $die_width - 0.5}] south [expr {$y < 0.5}] north [expr {$y > $die_height - 0.5}]]
    set along [expr {$edge in {west east} ? $y : $x}]
    if {![dict get $on_edge $edge] || $along < $low || $along > $high} {
      lappend faults [format "%s at %.3f %.3f, expected on the %s edge between %.1f and %.1f um" $name $x $y $edge $low $high]
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > [[$tech findLayer $max_signal_layer] getRoutingLevel]} {
      lappend faults "$name is on [$layer getName], above $max_signal_layer"
    }
    break
  }
  if {!$rule_found} {
    lappend faults "$name belongs to no interface"
  }
}
verdict "pin edges of [llength [$block getBTerms]] ports" $faults

# Check the pin order along each edge against the reference layout, where the settings name one
# The order is read from the pins' places in the reference DEF, so it needs
# no database of that layout.
if {[info exists pin_order_def]} {
  proc edge_order {places width height} {
    set edges [dict create west {} east {} south {} north {}]
    foreach {name x y} $places {
      set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
      set edge west
      foreach {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
          set edge $side
        }
      }
      dict lappend edges $edge [list [expr {$edge in {west east} ? $y : $x}] $name]
    }
    dict map {edge pins} $edges { lmap pin [lsort -real -index 0 $pins] { lindex $pin 1 } }
  }
  set reference {}
  set reference_die {}
  set in_pins 0
  set current ""
  set handle [open $pin_order_def]
  while {[gets $handle line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2]} {
      set reference_die [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET } $line -> pin_name]} {
      set current [expr {[string match "*+ USE SIGNAL*" $line] ? [string map {\\ {}} $pin_name] : ""}]
    } elseif {$in_pins && $current ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \)} $line -> x y]} {
      lappend reference $current [microns $x] [microns $y]
    }
  }
  close $handle
  set faults {}
  if {[llength $reference_die] != 4 || [llength $reference] == 0} {
    lappend faults "no die or signal pins read from $pin_order_def"
  } else {
    lassign $reference_die - - reference_width reference_height
    set expected [edge_order $reference [microns $reference_width] [microns $reference_height]]
    set places {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set pin_box [$bterm getBBox]
      lappend places [$bterm getName] [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
        [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
    set actual [edge_order $places $die_width $die_height]
    foreach edge {west east south north} {
      set want [dict get $expected $edge]
      set have [dict get $actual $edge]
      if {$want ne $have} {
        set index 0
        while {[lindex $want $index] eq [lindex $have $index]} {
          incr index
        }
        lappend faults [format "%s edge: %d pins against %d in the reference, first difference at place %d (%s, reference %s)" \
          $edge [llength $have] [llength $want] [expr {$index + 1}] [lindex $have $index] [lindex $want $index]]
      }
    }
  }
  verdict "pin order on every edge as in [file tail [file dirname [file dirname $pin_order_def]]]" $faults
}

# Check the routing layers: signals up to M7 in the settings and the wires, M8 and M9 for power alone
set faults {}
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
if {$top_level > [[$tech findLayer M7] getRoutingLevel]} {
  lappend faults "the flow routes signals up to $max_signal_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [odb::getWireShapes $wire] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend faults "[$net getName] has a wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend faults "[$net getName] has no strap on $layer"
    }
  }
}
verdict "routing layers, signals M1 to $max_signal_layer, M8 and M9 for power" $faults

# Check the supplies: every supply pin on a net of its kind, every macro fed from M5
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set fed {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          dict incr fed [$inst getName]
        }
      }
    }
  }
  foreach inst $macros {
    if {![dict exists $fed [$inst getName]]} {
      lappend faults "[$inst getName] has no via from M5 to its [$net getName] rails"
    }
  }
}
verdict "supplies connected, macros fed from M5" $faults

# Check scan: every flop but the synchronizers' stages is a scan flop
set faults {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set synchronizer [regexp {(^|\W)u_sync\w*\W.*stage} [$inst getName]]
  if {[regexp {^SDF[HL]x} $master_name]} {
    incr scan_flops
    if {$synchronizer} {
      lappend faults "[$inst getName] is a synchronizer stage but a scan flop"
    } elseif {[[$inst findITerm SE] getNet] eq "NULL"} {
      lappend faults "[$inst getName] has no scan enable"
    }
  } elseif {[scan_twin $master_name] ne "" && !$synchronizer} {
    lappend faults "[$inst getName] is a plain $master_name"
  }
}
verdict "$scan_flops scan flops, synchronizers left plain" $faults

# Tell whether a net comes from an input port through buffers alone
proc from_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Check the chains: each scan_out reaches its scan_in through scan flops, lockup latches and buffers alone
# An AND with scan_mode may hold a scan output low outside test mode.
# Placement repair may hand a scan input an inverted copy of the chain, so
# inverters count as buffers here, and the shift simulation judges the parity.
set faults {}
set chained [dict create]
set lockups 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set reached ""
  while {$net ne "NULL" && $reached eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          set reached [$port getName]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master_name]} {
      if {[dict exists $chained [$inst getName]]} {
        lappend faults "[$inst getName] is in chains [dict get $chained [$inst getName]] and $chain"
        break
      }
      dict set chained [$inst getName] $chain
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^DLL} $master_name]} {
      incr lockups
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^AND2} $master_name] && [from_port [[$inst findITerm B] getNet] scan_mode]} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend faults "scan_out\[$chain\] reaches [$inst getName] ($master_name)"
      break
    }
  }
  if {$reached ne "scan_in\[$chain\]"} {
    lappend faults "scan_out\[$chain\] starts at [expr {$reached eq {} ? {no input} : $reached}]"
  }
}
if {$chains != 8} {
  lappend faults "$chains chains, the plan has 8"
}
if {[dict size $chained] != $scan_flops} {
  lappend faults "[dict size $chained] of $scan_flops scan flops are in a chain"
}
verdict "$chains scan chains over [dict size $chained] flops with $lockups lockup latches" $faults

puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
