# cce_slice spare base with spare-flop clock buffers, a trial

source flow/setup_corners.tcl

# Read the released ECO route
set kit_dir $::env(SPARE_KIT_DIR)
set start_layout $::env(SPARE_START)
set start_chains $::env(SPARE_CHAINS)
set stage_dir $build_dir/route
file mkdir $stage_dir
read_db $start_layout
set ::clock_tree_built 1
read_sdc -mode func $design_sdc
set_propagated_clock [all_clocks]
read_shift_mode
source $kit_dir/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
progress "read [llength [$block getInsts]] instances from $start_layout"

# Report the worst slack of every scene on extracted wires
set scenes {ss ff ss_shift ff_shift}
set slack_table {}
proc report_scenes {label} {
  extract_parasitics -for_timing -ext_model_file $::kit_dir/rcx_patterns.rules
  set row [list $label]
  foreach scene $::scenes {
    foreach delay {max min} {
      with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1}
      set worst ""
      foreach {- slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "no $delay path reported in scene $scene"
      }
      lappend row $worst
    }
  }
  lappend ::slack_table $row
  puts [format "slack %-24s %s" $label [lrange $row 1 end]]
}
report_scenes eco_updated_rc
progress "released ECO timed"

# Note every cell's master and place before the edits
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Find the design's scan flop master
# The spare flops take the flavour that most of the design's SDFHx1 flops have.
set flop_flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flop_flavours $flavour
  }
}
set flop_flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_flavours] 0]
set flop_master SDFHx1_ASAP7_75t_$flop_flavour
progress "design flops by flavour: $flop_flavours, spares take $flop_master"

# Cluster content, largest cells first
# The kit's smallest buffer is HB1xp67, so buf1 is that and buf2 is BUFx2.
# NOR2 has no xp5 and its xp33 is banned, so it is x1. AND2 and OR2 come at
# x2 at least.
set cluster_kinds [list \
  flop0 $flop_master flop1 $flop_master \
  xor2 XOR2xp5_ASAP7_75t_L xnor2 XNOR2xp5_ASAP7_75t_L \
  aoi22 AOI22xp5_ASAP7_75t_L oai22 OAI22xp5_ASAP7_75t_L \
  and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L \
  nand2 NAND2xp5_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
  buf1 HB1xp67_ASAP7_75t_L buf2 BUFx2_ASAP7_75t_L \
  inv1 INVx1_ASAP7_75t_L inv2 INVx2_ASAP7_75t_L \
  tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L]
set banned [split [string trim [read [set file [open $kit_dir/ban_list.txt]]]] "\n"]
close $file
foreach {kind master_name} $cluster_kinds {
  if {[$db findMaster $master_name] eq "NULL" || $master_name in $banned} {
    error "spare $kind: $master_name is missing or banned"
  }
}
# Find the cluster targets
set column_pitch 50.0
set grid_pitch 30.0
source eco/spare_grid.tcl

# Map the free sites of every row
# Fill counts as free. Each free span keeps its place on the row's site grid
# and the fillers in it, and the spans are kept by row height.
set row_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [expr {[$master getType] eq "CORE_SPACER"}]]
}
set free_spans [dict create]
set span_count 0
foreach row $rows {
  lassign $row y x0 x1 site_width orient
  set cells {}
  if {[dict exists $row_cells $y]} {
    set cells [lsort -integer -index 0 [dict get $row_cells $y]]
  }
  set start $x0
  set fillers {}
  foreach cell [concat $cells [list [list $x1 $x1 "" 0]]] {
    lassign $cell cx0 cx1 name is_filler
    if {$cx1 <= $x0 || $cx0 > $x1} continue
    if {$is_filler} {
      lappend fillers [list $cx0 $cx1 $name]
      continue
    }
    if {$cx0 > $start} {
      dict lappend free_spans $y [list $start $cx0 $site_width $orient $x0 $fillers]
      incr span_count
    }
    set start [expr {max($start, $cx1)}]
    set fillers {}
  }
}
set row_heights [lsort -integer [dict keys $free_spans]]
progress "$span_count free spans in [llength $row_heights] rows"

# Take the free sites nearest a point for a cell and clear their fill
# Only fillers under the cell are removed, and the span is cut around it.
set removed_fillers 0
proc take_sites {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x_dbu [expr {round($target_x * $::dbu - $width / 2.0)}]
  set y_dbu [expr {round($target_y * $::dbu - $height / 2.0)}]
  set best ""
  set best_cost 1e18
  set near_rows [lsort -integer -index 1 [lmap y $::row_heights { list $y [expr {abs($y - $y_dbu)}] }]]
  foreach near $near_rows {
    lassign $near y dy
    if {$dy >= $best_cost} break
    set index 0
    foreach span [dict get $::free_spans $y] {
      lassign $span x0 x1 site_width orient origin
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($x_dbu, $x0), $x1 - $width)}]
        set x [expr {$origin + int(round(($x - $origin) / double($site_width))) * $site_width}]
        if {$x < $x0} {
          incr x $site_width
        } elseif {$x + $width > $x1} {
          incr x -$site_width
        }
        set cost [expr {hypot($x - $x_dbu, $dy)}]
        if {$x >= $x0 && $x + $width <= $x1 && $cost < $best_cost} {
          set best [list $y $index $x]
          set best_cost $cost
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName]"
  }
  lassign $best y index x
  set spans [dict get $::free_spans $y]
  lassign [lindex $spans $index] x0 x1 site_width orient origin fillers
  set left {}
  set right {}
  foreach filler $fillers {
    lassign $filler fx0 fx1 name
    if {$fx1 <= $x} {
      lappend left $filler
    } elseif {$fx0 >= $x + $width} {
      lappend right $filler
    } else {
      odb::dbInst_destroy [$::block findInst $name]
      incr ::removed_fillers
    }
  }
  set spans [lreplace $spans $index $index]
  if {$x > $x0} {
    lappend spans [list $x0 $x $site_width $orient $origin $left]
  }
  if {$x1 > $x + $width} {
    lappend spans [list [expr {$x + $width}] $x1 $site_width $orient $origin $right]
  }
  dict set ::free_spans $y $spans
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Find the ungated core_clk leaves
# A leaf drives register clock pins, and its driver reaches the core_clk port
# through buffers and an even number of inverters alone. A leaf behind a
# unit's clock gate or the divider's gate is never taken, since a spare flop
# there would miss the edges of a write while the unit idles.
proc trace_to_port {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^INV} $master_name]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  set port [[lindex [$net getBTerms] 0] getName]
  expr {$inversions % 2 ? "$port inverted" : $port}
}

set leaves [dict create]
set flop_leaf [dict create]
set gated_leaves 0
foreach net [$block getNets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    }
  }
  if {[llength $sinks] == 0} continue
  if {[trace_to_port $net] ne "core_clk"} {
    incr gated_leaves
    continue
  }
  set points {}
  foreach inst $sinks {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst getName]]
    dict set flop_leaf [$inst getName] [$net getName]
  }
  if {[llength $points] > 0} {
    dict set leaves [$net getName] [list [[[$net getFirstOutput] getInst] getName] $points]
  }
}
progress "[dict size $leaves] ungated core_clk leaves, $gated_leaves leaves gated, divided or off core_clk"

# List the ungated leaves by distance from a point to their nearest scan flop
proc leaves_by_distance {x y} {
  set found {}
  dict for {name leaf} $::leaves {
    set distance 1e9
    foreach point [lindex $leaf 1] {
      set distance [expr {min($distance, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    lappend found [list $name $distance]
  }
  lsort -real -index 1 $found
}

# Read the released chains
# Each chain keeps its header fields and its elements in order, as lists of
# instance, kind, clock, edge and parity.
set chains [dict create]
set file [open $start_chains]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[string match "chain *" $line]} {
    dict set chains [lindex $line 1] [list [lindex $line 2] [lindex $line 3] {}]
    continue
  }
  lassign [split $line "\t"] chain position instance kind clock edge parity
  set elements [lindex [dict get $chains $chain] 2]
  lappend elements [list $instance $kind $clock $edge $parity]
  dict set chains $chain [lreplace [dict get $chains $chain] 2 2 $elements]
}
close $file
progress "read [dict size $chains] chains from $start_chains"

# Give an instance's centre in um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Note the place of every scan flop
set flop_places [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set flop_places [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# Choose a chain link for a spare flop on a given leaf
# A link whose scan input hangs on a functional net is taken only where the
# spare stands within functional_move of that input, since the spare takes
# the input's place on the net and would drag a functional wire to it. The best
# link runs between two core_clk flops of the spare's own leaf, with the
# least detour through the spare. Where no such link lies within link_reach
# of it, a link with one flop on the leaf is taken, then any link between
# core_clk flops.
set link_reach 25.0
set functional_move 5.0
proc choose_link {x y leaf} {
  set best ""
  set best_score 1e18
  dict for {chain record} $::chains {
    set elements [lindex $record 2]
    for {set index 1} {$index < [llength $elements]} {incr index} {
      lassign [lindex $elements $index-1] from from_kind from_clock
      lassign [lindex $elements $index] to to_kind to_clock
      if {$from_kind ne "flop" || $to_kind ne "flop" || $from_clock ne "core_clk" || $to_clock ne "core_clk"} continue
      if {[string match spare_* $from] || [string match spare_* $to]} continue
      lassign [dict get $::flop_places $to] to_x to_y
      if {hypot($to_x - $x, $to_y - $y) > $::functional_move} {
        set loads 0
        foreach iterm [[[[$::block findInst $to] findITerm SI] getNet] getITerms] {
          incr loads [$iterm isInputSignal]
        }
        if {$loads != 1} continue
      }
      set on_leaf 0
      foreach name [list $from $to] {
        if {[dict exists $::flop_leaf $name] && [dict get $::flop_leaf $name] eq $leaf} {
          incr on_leaf
        }
      }
      lassign [dict get $::flop_places $from] from_x from_y
      set detour [expr {hypot($from_x - $x, $from_y - $y) + hypot($to_x - $x, $to_y - $y)}]
      set tier [expr {2 - $on_leaf}]
      if {$detour > 2 * $::link_reach && $tier < 2} {
        incr tier
      }
      set score [expr {$tier * 1e6 + $detour}]
      if {$score < $best_score} {
        set best [list $chain $index $detour $on_leaf]
        set best_score $score
      }
    }
  }
  return $best
}

# Choose a scan enable net
# A spare flop joins the net of one of the eight nearest design flops, the
# one whose half-perimeter it grows least among those with room: a net has
# room while its slew stays under se_slew_room and it holds no other
# cluster's flops. The nearest flop's own net can be a weak driver's net
# spread over 40 um already: four spare flops on one INVx1 net took its
# slew to 0.36 ns, over the 0.32 ns limit.
set se_slew_room 200.0
set se_clusters [dict create]
proc scan_enable_net {x y prefix} {
  set near {}
  dict for {name place} $::flop_places {
    lappend near [list $name [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]]
  }
  set best ""
  set best_score 1e18
  foreach candidate [lrange [lsort -real -index 1 $near] 0 7] {
    set enable [[$::block findInst [lindex $candidate 0]] findITerm SE]
    set net [$enable getNet]
    set xs [list [expr {round($x * $::dbu)}]]
    set ys [list [expr {round($y * $::dbu)}]]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$found} {
        lappend xs $pin_x
        lappend ys $pin_y
      }
    }
    set with_spare [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set xs [lrange $xs 1 end]
    set ys [lrange $ys 1 end]
    set growth [expr {$with_spare - ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set others [expr {[dict exists $::se_clusters [$net getName]] && [dict get $::se_clusters [$net getName]] ne $prefix}]
    set slew [get_property [get_pins "[lindex $candidate 0]/SE"] slew_max]
    if {$others || $slew > $::se_slew_room} {
      set growth [expr {$growth + 1e9}]
    }
    if {$growth < $best_score} {
      set best $net
      set best_score $growth
    }
  }
  dict set ::se_clusters [$best getName] $prefix
  return $best
}

# Find the chain element that drives a scan input, through buffers and inverter pairs
proc scan_driver {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^INV} $master_name]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master_name]} {
      return [expr {$inversions % 2 ? "" : [$inst getName]}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Drive a long new chain link from its driver's end
# A link's scan input that lies farther than long_link from its net's driver
# takes a buffer beside the driver. The released hold buffers are HB1xp67,
# and on the longest links of the east clusters they left up to 0.43 ns of
# slew at the spare's scan input, against a limit of 0.32 ns at SS.
set long_link 25.0
set hold_buffers 0
set hold_rows {}
proc drive_long_link {load} {
  set net [$load getNet]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] - driver_x driver_y
  lassign [$load getAvgXY] - load_x load_y
  set length [expr {hypot($load_x - $driver_x, $load_y - $driver_y) / $::dbu}]
  if {$length <= $::long_link} return
  set name spare_hold_$::hold_buffers
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] $name]
  take_sites $buffer [expr {$driver_x / double($::dbu)}] [expr {$driver_y / double($::dbu)}]
  set driven [odb::dbNet_create $::block ${name}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $load disconnect
  $load connect $driven
  lappend ::hold_rows [list $name "[[$load getInst] getName]/[[$load getMTerm] getName]" [format "%.1f um" $length]]
  incr ::hold_buffers
}

# Build the clusters
# Every cell of a cluster stands at its target, flops and TIELO included,
# and every spare input is tied to the cluster's TIELO.
global_route -start_incremental
set spares {}
set cluster_rows {}
set cluster_flops {}
set cluster 0
foreach target $targets {
  lassign $target zone target_x target_y
  set prefix [format "spare_c%02d" $cluster]
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set placed_x {}
  set placed_y {}
  set flops {}
  foreach {kind master_name} $cluster_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
    switch -glob $kind {
      tielo {
        [$inst findITerm L] connect $low
      }
      tiehi {
        [$inst findITerm H] connect $high
      }
      flop* {
        [$inst findITerm D] connect $low
        lappend flops $inst
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
    }
    take_sites $inst $target_x $target_y
    lassign [centre $inst] x y
    lappend placed_x $x
    lappend placed_y $y
    lappend spares [list ${prefix}_$kind $prefix $kind $master_name]
  }
  set centre_x [expr {[tcl::mathop::+ {*}$placed_x] / [llength $placed_x]}]
  set centre_y [expr {[tcl::mathop::+ {*}$placed_y] / [llength $placed_y]}]
  set spread 0.0
  foreach x $placed_x y $placed_y {
    set spread [expr {max($spread, hypot($x - $centre_x, $y - $centre_y))}]
  }
  lappend cluster_rows [list $prefix $zone $target_x $target_y $centre_x $centre_y $spread]
  lappend cluster_flops [list $prefix $flops [leaves_by_distance $centre_x $centre_y] $centre_x $centre_y]
  incr cluster
}
progress "$cluster clusters of [expr {[llength $cluster_kinds] / 2}] cells placed, $removed_fillers fillers removed"

# Clock the flops of near clusters from an ungated leaf
# A leaf within leaf_near of a cluster always has room. One within
# clock_reach takes at most far_branches such clusters, and only while its
# clock slew at SS is within leaf_slew_room, since every branch slows the
# registers on it. Clusters nearest a leaf choose first. A cluster that finds
# no leaf within clock_reach gets a spare-flop clock buffer below.
proc leaf_slew {leaf} {
  set worst 0.0
  foreach point [lindex [dict get $::leaves $leaf] 1] {
    set worst [expr {max($worst, [get_property [get_pins "[lindex $point 2]/CLK"] slew_max])}]
  }
  return $worst
}

set leaf_near 10.0
set clock_reach 15.0
set far_branches 1
set leaf_slew_room 35.0
set far_counts [dict create]
set leaf_of [dict create]
set clock_drivers [dict create]
dict for {name leaf} $leaves {
  dict set clock_drivers $name [lindex $leaf 0]
}
set far_clusters {}
foreach entry [lsort -real -index {2 0 1} $cluster_flops] {
  lassign $entry prefix flops candidates centre_x centre_y
  set chosen ""
  foreach candidate $candidates {
    lassign $candidate leaf distance
    if {$distance > $clock_reach} break
    if {$distance <= $leaf_near} {
      set chosen $candidate
      break
    }
    if {[dict exists $far_counts $leaf] && [dict get $far_counts $leaf] >= $far_branches} continue
    if {[leaf_slew $leaf] <= $leaf_slew_room} {
      dict incr far_counts $leaf
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    lappend far_clusters [list $prefix $centre_x $centre_y [lindex $candidates 0 1]]
  } else {
    dict set leaf_of $prefix [list {*}$chosen [lindex $candidates 0 1]]
  }
}
progress "[dict size $leaf_of] clusters on ungated leaves, [llength $far_clusters] farther than $clock_reach um"

# Give a pin of an instance to the timer
proc timing_pin {inst_name pin_name} {
  get_pins "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"
}

# Measure the released spread of core_clk at both corners
# Clock gates and the divider gate drive clocks and are taps, not sinks.
set spread_corners {ss ff}
set released_spread [dict create]
foreach scene $spread_corners {
  dict set released_spread $scene [list 1e9 -1e9]
}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set drives_clock 0
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue
  foreach scene $spread_corners {
    set arrival [late_arrival $pin $scene]
    if {$arrival eq ""} continue
    lassign [dict get $released_spread $scene] earliest latest
    dict set released_spread $scene [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
  }
}
dict for {scene range} $released_spread {
  puts [format "released core_clk spread at %s: %.1f to %.1f ps" $scene {*}$range]
}

# Note each ungated leaf's buffer, parent net and input arrival
set leaf_inputs {}
dict for {name leaf} $leaves {
  set driver [$block findInst [lindex $leaf 0]]
  set parent [[$driver findITerm A] getNet]
  lassign [centre $driver] x y
  set arrivals {}
  foreach scene $spread_corners {
    lappend arrivals [late_arrival [timing_pin [$driver getName] A] $scene]
  }
  if {"" in $arrivals} continue
  lappend leaf_inputs [list $name [$driver getName] [$parent getName] $x $y {*}$arrivals]
}

# Estimate a spare flop's arrival through a spare-flop clock buffer
# The wire runs from the leaf buffer to each cluster in turn, nearest first,
# on M6 and M7. The delay of the buffer and its wire follows a load figure,
# the length to the farthest cluster times half the wire's capacitance and
# the flops' (um fF / 1000), by a line fitted to the extracted arrivals of
# sixteen buffers of an earlier route of this script. Their residuals were
# within 6 ps but one, a 144 um wire along the south strip that arrived
# 12 ps later than the line. A plain Elmore figure had read up to 10 ps early.
set delay_base [dict create ss 27.4 ff 18.2]
set delay_slope [dict create ss 8.0 ff 6.6]
set wire_capacitance 0.19
set pair_capacitance 1.2
set arrival_margin 4.0

# Choose the rules of the trial
# By default every parent net and every tree kind may serve. With
# SPARE_BUFFERS_STRICT set to 1, a parent net must drive parent_leaves leaf
# buffers or more and none of its leaves may take a near cluster's flops, the
# kinds are those with an input of 1.3 fF at most, and no spare clock wire
# may reach farther than spare_wire_limit. The default trial moved leaves
# below single-leaf parents by 7 to 16 ps at SS, leaves that took near spare
# flops by up to 13 ps, and left 85 ps of clock slew at TT on a 162 um wire.
set strict [expr {[info exists ::env(SPARE_BUFFERS_STRICT)] && $::env(SPARE_BUFFERS_STRICT)}]
if {$strict} {
  set parent_leaves 4
  set exclude_near_parents 1
  set spare_wire_limit 120.0
  set buffer_sizes {4 6f 8}
  set buffer_start 2
} else {
  set parent_leaves 1
  set exclude_near_parents 0
  set spare_wire_limit 1e9
  set buffer_sizes {4 6f 8 12f 16f}
  set buffer_start 3
}

# Charge a wire that runs east or west along the south strip
# Three wires that ran 110 to 145 um along it, on M6 between its straps,
# arrived 11 to 22 ps later than the line gives, and wires of the same
# length elsewhere, the north strip included, did not. Such a run costs
# strip_delay more a um.
set south_strip_top [lindex $strips 0 3]
set strip_delay 0.12
proc manhattan {ax ay bx by} {
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc tree_lengths {x y members} {
  set points [list [list $x $y]]
  set path [dict create 0 0.0]
  set total 0.0
  set far 0.0
  set strip 0.0
  set rest [lmap member $members { lrange $member 1 2 }]
  while {[llength $rest]} {
    set best ""
    foreach from_index [dict keys $path] {
      lassign [lindex $points $from_index] from_x from_y
      set index 0
      foreach point $rest {
        set length [manhattan $from_x $from_y {*}$point]
        if {$best eq "" || $length < [lindex $best 0]} {
          set best [list $length $from_index $index]
        }
        incr index
      }
    }
    lassign $best length from_index index
    lassign [lindex $points $from_index] from_x from_y
    lassign [lindex $rest $index] to_x to_y
    if {max($from_y, $to_y) < $::south_strip_top + 15.0} {
      set strip [expr {$strip + abs($to_x - $from_x)}]
    }
    lappend points [lindex $rest $index]
    set rest [lreplace $rest $index $index]
    set reach [expr {[dict get $path $from_index] + $length}]
    dict set path [expr {[llength $points] - 1}] $reach
    set total [expr {$total + $length}]
    set far [expr {max($far, $reach)}]
  }
  list $far $total $strip
}
proc estimate_arrivals {input members} {
  lassign $input - - - x y in_ss in_ff
  lassign [tree_lengths $x $y $members] far total strip
  set load [expr {$far * ($::wire_capacitance * $total / 2 + $::pair_capacitance * [llength $members]) / 1000.0}]
  set result {}
  foreach scene $::spread_corners arrival [list $in_ss $in_ff] {
    lappend result [expr {$arrival + [dict get $::delay_base $scene] + [dict get $::delay_slope $scene] * $load + $::strip_delay * $strip}]
  }
  lappend result $total
}
proc spread_room {arrivals} {
  set room 1e9
  foreach scene $::spread_corners arrival [lrange $arrivals 0 1] {
    lassign [dict get $::released_spread $scene] earliest latest
    set room [expr {min($room, $arrival - $earliest, $latest - $arrival)}]
  }
  return $room
}
proc within_spread {arrivals} {
  foreach scene $::spread_corners arrival [lrange $arrivals 0 1] {
    lassign [dict get $::released_spread $scene] earliest latest
    if {$arrival < $earliest + $::arrival_margin || $arrival > $latest - $::arrival_margin} {
      return 0
    }
  }
  return 1
}

# Choose the leaf for a group of clusters below one parent net
# Of the parent's leaves whose input arrival keeps the spare flops inside the
# spread, the one with the shortest wire is taken.
proc best_leaf {parent members} {
  set best ""
  foreach input $::leaf_inputs {
    if {[lindex $input 2] ne $parent} continue
    if {[lindex [tree_lengths {*}[lrange $input 3 4] $members] 0] > $::spare_wire_limit} continue
    set estimate [estimate_arrivals $input $members]
    if {![within_spread $estimate]} continue
    if {$best eq "" || [lindex $estimate 2] < [lindex $best 1 2]} {
      set best [list $input $estimate]
    }
  }
  return $best
}

# List the groups that a parent net can clock
# A group holds up to group_size far clusters, each within group_reach of
# another of the group.
set group_size 3
set group_reach 45.0
proc near_pair {one other} {
  expr {[manhattan {*}[lrange $one 1 2] {*}[lrange $other 1 2]] <= $::group_reach}
}
set far_groups {}
set count [llength $far_clusters]
for {set first 0} {$first < $count} {incr first} {
  set one [lindex $far_clusters $first]
  lappend far_groups [list $one]
  for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
    set two [lindex $far_clusters $second]
    if {[near_pair $one $two]} {
      lappend far_groups [list $one $two]
    }
    if {$group_size < 3} continue
    for {set third [expr {$second + 1}]} {$third < $count} {incr third} {
      set three [lindex $far_clusters $third]
      if {[near_pair $one $two] + [near_pair $one $three] + [near_pair $two $three] >= 2} {
        lappend far_groups [list $one $two $three]
      }
    }
  }
}
# Take the parent nets that the rules allow
set leaf_counts [dict create]
foreach input $leaf_inputs {
  dict incr leaf_counts [lindex $input 2]
}
set near_parents [lsort -unique [lmap {prefix record} $leaf_of {
  lindex [lsearch -inline -index 0 $leaf_inputs [lindex $record 0]] 2
}]]
set parents [lsort [lmap {parent count} $leaf_counts {
  if {$count < $parent_leaves || ($exclude_near_parents && $parent in $near_parents)} continue
  set parent
}]]
progress "[llength $parents] of [dict size $leaf_counts] parent nets may take a spare-flop clock buffer"
set options {}
foreach group $far_groups {
  foreach parent $parents {
    set choice [best_leaf $parent $group]
    if {$choice ne ""} {
      lappend options [list $parent [lmap member $group { lindex $member 0 }] [spread_room [lindex $choice 1]] $group]
    }
  }
}
progress "[llength $options] groups of far clusters that a parent net keeps inside the spread"

# Cover every far cluster with groups on distinct parent nets
# The search takes the cluster with the fewest groups left first, of equals
# the one farthest from its nearest leaf, and tries its largest groups first,
# those with the most room inside the spread first. A greedy choice had left
# the southeast corner without a parent net, and taking the nearest of equal
# clusters first did not end in 20,000 steps. The room that every group of a
# cover keeps is raised a ps at a time from arrival_margin for as long as a
# cover is found, since a cover found at the least room left a 152 um wire
# along the south strip 11 ps later than estimated and 3 ps after the spread.
set far_clusters [lsort -real -decreasing -index 3 $far_clusters]
proc cover {covered used chosen} {
  if {[incr ::cover_steps] > 20000} {
    return ""
  }
  set open [lmap member $::far_clusters {
    if {[lindex $member 0] in $covered} continue
    lindex $member 0
  }]
  if {[llength $open] == 0} {
    return $chosen
  }
  set fewest ""
  foreach prefix $open {
    set candidates {}
    foreach option $::options {
      lassign $option parent members
      if {$parent in $used || $prefix ni $members} continue
      set free 1
      foreach member $members {
        if {$member in $covered} {
          set free 0
        }
      }
      if {$free} {
        lappend candidates $option
      }
    }
    if {$fewest eq "" || [llength $candidates] < [llength [lindex $fewest 1]]} {
      set fewest [list $prefix $candidates]
    }
  }
  set candidates [lsort -command compare_options [lindex $fewest 1]]
  foreach option $candidates {
    lassign $option parent members
    set found [cover [concat $covered $members] [concat $used [list $parent]] [concat $chosen [list $option]]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}
proc compare_options {a b} {
  set by_size [expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}]
  if {$by_size != 0} {
    return $by_size
  }
  expr {[lindex $a 2] > [lindex $b 2] ? -1 : [lindex $a 2] < [lindex $b 2]}
}
foreach member $far_clusters {
  set prefix [lindex $member 0]
  set count 0
  foreach option $options {
    incr count [expr {$prefix in [lindex $option 1]}]
  }
  puts [format "  %s at (%.1f, %.1f): %d groups" $prefix {*}[lrange $member 1 2] $count]
}
set all_options $options
set cover_found ""
for {set room $arrival_margin} {$room <= 20.0} {set room [expr {$room + 1.0}]} {
  set options [lmap option $all_options {
    if {[lindex $option 2] < $room} continue
    set option
  }]
  set cover_steps 0
  set found [cover {} {} {}]
  if {$found eq ""} break
  set cover_found $found
  set cover_room $room
  puts [format "  a cover of %d groups keeps %.0f ps inside the spread, found in %d steps" [llength $found] $room $cover_steps]
}
if {$cover_found eq ""} {
  error "no set of parent nets clocks every far cluster $arrival_margin ps inside the released spread"
}
set options $all_options
set groups [dict create]
foreach option $cover_found {
  dict set groups [lindex $option 0] [lindex $option 3]
}

# Place a spare-flop clock buffer beside the chosen leaf buffer of each group
# The buffer takes the sites of the largest kind, so that sizing never
# moves it, and starts at clock_buffer_start.
set clock_buffer_kinds [lmap size $buffer_sizes { string cat BUFx${size}_ASAP7_75t_SL }]
set clock_buffer_start $buffer_start
set clock_buffers {}
set tapped_parents {}
set clock_buffer_count 0
dict for {parent members} $groups {
  lassign [best_leaf $parent $members] input estimate
  lassign $input leaf leaf_driver - leaf_x leaf_y
  set name spare_clkbuf_$clock_buffer_count
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffer_kinds end]] $name]
  take_sites $buffer $leaf_x $leaf_y
  $buffer swapMaster [$db findMaster [lindex $clock_buffer_kinds $clock_buffer_start]]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $parent]
  [$buffer findITerm Y] connect $net
  dict set clock_drivers ${name}_clk $name
  lassign [centre $buffer] x y
  set flops {}
  foreach member $members {
    set prefix [lindex $member 0]
    set flops [concat $flops [lindex [lsearch -inline -index 0 $cluster_flops $prefix] 1]]
    dict set leaf_of $prefix [list ${name}_clk [manhattan $x $y {*}[lrange $member 1 2]] [lindex $member 3]]
  }
  lappend clock_buffers [list $name $parent $leaf $leaf_driver $clock_buffer_start [lmap member $members { lindex $member 0 }] $flops {*}$estimate]
  lappend tapped_parents $parent
  puts [format "  %s beside %s on %s for %s, estimated %.1f ps at SS and %.1f ps at FF over %.1f um" \
    $name $leaf_driver $parent [join [lmap member $members { lindex $member 0 }] ", "] {*}$estimate]
  incr clock_buffer_count
}
progress "$clock_buffer_count spare-flop clock buffers for [llength $far_clusters] clusters"

# Clock, enable and stitch every spare flop
# The scan enable is lifted from its case values while the flops join its
# nets, so that their slews can be read, and set again as the constraints give it.
set scan_enable [get_ports scan_en]
set_mode shift
unset_case_analysis $scan_enable
set_mode func
unset_case_analysis $scan_enable
set new_links {}
set flop_rows [dict create]
foreach entry $cluster_flops {
  lassign $entry prefix flops
  lassign [dict get $leaf_of $prefix] leaf leaf_distance nearest_distance
  set leaf_driver [dict get $clock_drivers $leaf]
  foreach inst $flops {
    set name [$inst getName]
    lassign [centre $inst] x y
    [$inst findITerm CLK] connect [$block findNet $leaf]
    [$inst findITerm SE] connect [scan_enable_net $x $y $prefix]

    # Stitch the flop into the chain after the link's first flop
    lassign [choose_link $x $y $leaf] chain index detour on_leaf
    lassign [dict get $chains $chain] scan_in scan_out elements
    lassign [lindex $elements $index-1] from - - - from_parity
    lassign [lindex $elements $index] to
    set to_input [[$block findInst $to] findITerm SI]
    set link_net [$to_input getNet]
    if {[scan_driver $link_net] ne $from} {
      error "$to/SI is not driven by $from without inversion, as the chain list says"
    }
    $to_input disconnect
    [$inst findITerm SI] connect $link_net
    set scan_net [odb::dbNet_create $block ${name}_scan]
    [$inst findITerm QN] connect $scan_net
    $to_input connect $scan_net
    set after [lmap element [lrange $elements $index end] { lreplace $element 4 4 [expr {1 - [lindex $element 4]}] }]
    set elements [concat [lrange $elements 0 $index-1] [list [list $name flop core_clk rise [expr {1 - $from_parity}]]] $after]
    dict set chains $chain [list $scan_in $scan_out $elements]
    lappend new_links [list $name $to]
    drive_long_link [$inst findITerm SI]
    drive_long_link $to_input
    dict set flop_rows $name [list $leaf $leaf_driver $chain]
    puts [format "  %s: leaf %s at %.1f um (nearest ungated flop %.1f um), chain %d after %s, detour %.1f um, %d of 2 on the leaf" \
      $name $leaf $leaf_distance $nearest_distance $chain $from $detour $on_leaf]
  }
}
set_case_analysis 0 $scan_enable
set_mode shift
set_case_analysis 1 $scan_enable
set_mode func

# Route the spare clock nets on M6 and M7
# These are the least resistive layers of M4 to M7, and a spare clock net
# runs up to 160 um. A rule of double width was not kept on these layers by
# the router, so none is set. The tapped parents are clock trunk nets, held
# to M6 and M7 as the clock stage holds them, so that their reroute with the
# new stub keeps their layers and the leaves below them keep their arrival.
source tools/clock_tree.tcl
keep_nets_on_layers [lmap row $clock_buffers { string cat [lindex $row 0] _clk }] M6-M7
keep_nets_on_layers $tapped_parents M6-M7
global_connect
global_route -end_incremental
progress "[llength $new_links] spare flops clocked and stitched on [llength [lsort -unique [lmap {prefix record} $leaf_of { lindex $record 0 }]]] leaves"

# Read the latest and earliest arrival at a buffer's spare flops in each scene
proc flop_arrivals {flops} {
  set result {}
  foreach scene $::spread_corners {
    set arrivals [lmap inst $flops { late_arrival [timing_pin [$inst getName] CLK] $scene }]
    lappend result [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
  }
  return $result
}

# Size the spare-flop clock buffers on the global routes
# Each kind is tried in turn, and the one that leaves the flops' arrivals
# farthest inside the released spread at both corners is kept. A kind within
# half a ps of the best but smaller is preferred, since its input loads the
# parent net less.
proc spread_excess {arrivals} {
  lassign $arrivals ss_first ss_last ff_first ff_last
  lassign [dict get $::released_spread ss] ss_earliest ss_latest
  lassign [dict get $::released_spread ff] ff_earliest ff_latest
  tcl::mathfunc::max [expr {$ss_last - $ss_latest}] [expr {$ff_last - $ff_latest}] \
    [expr {$ss_earliest - $ss_first}] [expr {$ff_earliest - $ff_first}]
}
estimate_parasitics -global_routing
global_route -start_incremental
set index 0
foreach row $clock_buffers {
  lassign $row name - - - size - flops
  set buffer [$block findInst $name]
  set trials {}
  for {set kind 0} {$kind < [llength $clock_buffer_kinds]} {incr kind} {
    $buffer swapMaster [$db findMaster [lindex $clock_buffer_kinds $kind]]
    set arrivals [flop_arrivals $flops]
    lappend trials [list $kind [spread_excess $arrivals] $arrivals]
    puts [format "  %s %s: SS %.1f to %.1f ps, FF %.1f to %.1f ps" $name [lindex $clock_buffer_kinds $kind] {*}$arrivals]
  }
  set best [lindex [lsort -real -index 1 $trials] 0]
  foreach trial $trials {
    if {[lindex $trial 1] <= [lindex $best 1] + 0.5} {
      set best $trial
      break
    }
  }
  $buffer swapMaster [$db findMaster [lindex $clock_buffer_kinds [lindex $best 0]]]
  set clock_buffers [lreplace $clock_buffers $index $index [lreplace $row 4 4 [lindex $best 0]]]
  incr index
}
global_route -end_incremental
progress "spare-flop clock buffers sized: [join [lmap row $clock_buffers { lindex $clock_buffer_kinds [lindex $row 4] }] {, }]"

# Read the worst hold slack at a pin over every scene, in ps
proc hold_slack {pin} {
  set worst ""
  foreach scene $::scenes {
    with_output_to_variable text {report_checks -path_delay min -scenes $scene -to $pin -format end}
    foreach {- slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Pad the new chain links for hold on the global routes
# Each link that keeps less than hold_margin takes hold buffers in front of
# its scan input, one at a time, placed in the free sites beside the pin.
# The margin is wider than the released 10 ps, since a link padded to 10 ps
# on the global routes kept 9.1 ps after the detailed route.
set hold_margin 15.0
set hold_master [$db findMaster HB1xp67_ASAP7_75t_R]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  set short_links {}
  foreach link $new_links {
    foreach name $link {
      set slack [hold_slack $name/SI]
      if {$slack ne "" && $slack < $hold_margin} {
        lappend short_links [list $name $slack]
      }
    }
  }
  if {[llength $short_links] == 0} break
  global_route -start_incremental
  foreach short $short_links {
    lassign $short name slack
    set load [[$block findInst $name] findITerm SI]
    set net [$load getNet]
    set buffer [odb::dbInst_create $block $hold_master spare_hold_$hold_buffers]
    lassign [$load getAvgXY] - pin_x pin_y
    take_sites $buffer [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]
    set buffered [odb::dbNet_create $block spare_hold_${hold_buffers}_y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $load disconnect
    $load connect $buffered
    lappend hold_rows [list spare_hold_$hold_buffers $name/SI "$slack ps"]
    incr hold_buffers
  }
  global_connect
  global_route -end_incremental
  progress "hold round $round: [llength $short_links] scan inputs under $hold_margin ps, $hold_buffers hold buffers in all"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
progress "new chain links timed on the global routes"

# Route the changed nets
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
progress "detailed route done"

# Refill the sites that the clusters left free
set fillers {}
foreach flavour $flavours {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${master}_ASAP7_75t_$flavour
  }
}
set fill_before [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getType }] CORE_SPACER]]
filler_placement -prefix SPARE_FILL_ $fillers
global_connect
check_placement -verbose
set fill_after [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getType }] CORE_SPACER]]
set added_fillers [expr {$fill_after - $fill_before}]
progress "$added_fillers fillers added where $removed_fillers were removed"

# Save the route before extraction, which drops the router's patches
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
progress "route written"

# Time the result on the updated wires
report_scenes spare_updated_rc
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
foreach link $new_links {
  foreach name $link {
    puts [format "  hold at %s/SI: %s ps" $name [hold_slack $name/SI]]
  }
}

# Report the spare flops' arrival below each spare-flop clock buffer
set clock_rows {}
foreach row $clock_buffers {
  lassign $row name parent leaf leaf_driver size members flops estimate_ss estimate_ff wire
  set arrivals [flop_arrivals $flops]
  set master [[[$block findInst $name] getMaster] getName]
  lappend clock_rows [list $name $master $parent $leaf_driver [join $members ","] [format %.1f $wire] \
    {*}[lmap value [list $estimate_ss $estimate_ff {*}$arrivals] { format %.1f $value }]]
  puts [format "  %s %s on %s beside %s for %s: SS %.1f to %.1f ps, FF %.1f to %.1f ps" \
    $name $master $parent $leaf_driver [join $members ", "] {*}$arrivals]
}
dict for {scene range} $released_spread {
  puts [format "released core_clk spread at %s: %.1f to %.1f ps" $scene {*}$range]
}

# Count what changed against the released cells
set counts [dict create added 0 removed 0 resized 0 moved 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set present $name 1
  if {![dict exists $original $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $original $name] master_name x y orient
  if {$master_name ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr counts moved
  }
}
dict for {name record} $original {
  if {![dict exists $present $name] && ![string match FILLER* [lindex $record 0]] && ![string match DECAP* [lindex $record 0]]} {
    dict incr counts removed
  }
}

# Write the summary that the routed check reads
set summary [open $stage_dir/summary.txt w]
puts $summary [format "setup_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "hold_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set markers 0
set report [open $stage_dir/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts $summary "drc_markers $markers"
close $summary

# Write the spare table, the cluster list and the hold buffers
set table [open $stage_dir/spares.tsv w]
puts $table [join {instance cluster kind master x_um y_um leaf_net leaf_driver chain} "\t"]
foreach spare $spares {
  lassign $spare name prefix kind master_name
  lassign [centre [$block findInst $name]] x y
  lassign {"" "" ""} leaf leaf_driver chain
  if {[dict exists $flop_rows $name]} {
    lassign [dict get $flop_rows $name] leaf leaf_driver chain
  }
  puts $table [join [list $name [string range $prefix end-1 end] $kind $master_name [format %.3f $x] [format %.3f $y] $leaf $leaf_driver $chain] "\t"]
}
close $table
set table [open $stage_dir/clusters.tsv w]
puts $table [join {cluster zone target_x_um target_y_um centre_x_um centre_y_um spread_um} "\t"]
foreach row $cluster_rows {
  lassign $row prefix zone target_x target_y centre_x centre_y spread
  puts $table [join [list $prefix $zone {*}[lmap value [list $target_x $target_y $centre_x $centre_y $spread] { format %.2f $value }]] "\t"]
}
close $table
set table [open $stage_dir/clock_buffers.tsv w]
puts $table [join {instance master parent_net leaf_driver clusters wire_um estimate_ss_ps estimate_ff_ps \
  first_ss_ps last_ss_ps first_ff_ps last_ff_ps} "\t"]
foreach row $clock_rows {
  puts $table [join $row "\t"]
}
close $table
set table [open $stage_dir/hold_buffers.tsv w]
puts $table [join {instance scan_input reason} "\t"]
foreach row $hold_rows {
  puts $table [join $row "\t"]
}
close $table

# Write the chain list in the released format
set file [open $stage_dir/scan_chains.txt w]
puts $file "# chain position instance kind clock edge parity"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] scan_in scan_out elements
  set flop_count [llength [lsearch -all -index 1 $elements flop]]
  set lockup_count [llength [lsearch -all -index 1 $elements lockup]]
  puts $file "chain $chain $scan_in $scan_out flops $flop_count lockups $lockup_count parity [lindex $elements end 4]"
  set position 0
  foreach element $elements {
    lassign $element instance kind clock edge parity
    puts $file [join [list $chain $position $instance $kind $clock $edge $parity] "\t"]
    incr position
  }
}
close $file

# Write the figures of the spare base
set spare_area 0.0
foreach spare $spares {
  set master [$db findMaster [lindex $spare 3]]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set figures [open $stage_dir/spare_figures.txt w]
puts $figures "clusters $cluster"
puts $figures "spare_cells [llength $spares]"
puts $figures [format "spare_area_um2 %.2f" $spare_area]
puts $figures "clock_buffers $clock_buffer_count"
puts $figures "hold_buffers $hold_buffers"
puts $figures "fillers_removed $removed_fillers"
puts $figures "fillers_added $added_fillers"
dict for {name count} $counts {
  puts $figures "cells_$name $count"
}
puts $figures "scene_slack_ps label [join [lmap scene $scenes { string cat ${scene}_setup " " ${scene}_hold }]]"
foreach row $slack_table {
  puts $figures "scene_slack_ps $row"
}
close $figures
progress "figures written, $markers router markers"
