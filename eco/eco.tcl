# cce_slice late kit update

source flow/setup_corners.tcl

# Read the frozen route
set kit_dir $::env(ECO_KIT_DIR)
set start_layout $::env(ECO_START)
set stage_dir $build_dir/route
file mkdir $stage_dir
read_db $start_layout
set ::clock_tree_built 1
read_sdc -mode func $design_sdc
set_propagated_clock [all_clocks]
read_shift_mode
set block [ord::get_db_block]
set db [ord::get_db]
progress "read [llength [$block getInsts]] instances from $start_layout"

# Read the ban list with the input groups of each banned AOI and OAI
set banned [dict create]
set rules [open $kit_dir/ban_rules.tsv]
gets $rules
while {[gets $rules line] >= 0} {
  lassign [split $line "\t"] cell flavour rule_names groups
  dict set banned $cell [lmap group [split $groups |] { split $group " " }]
}
close $rules
set_dont_use [concat $place_dont_use [dict keys $banned]]
progress "[dict size $banned] banned cells"

# Report the worst slack of every scene on extracted wires
set scenes {ss ff ss_shift ff_shift}
set slack_table {}
proc report_scenes {label rules_file} {
  extract_parasitics -for_timing -ext_model_file $rules_file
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

# Time the frozen layout with the platform's wires and with the updated ones
source $platform_dir/setRC.tcl
report_scenes frozen_platform_rc $platform_dir/rcx_patterns.rules
source $kit_dir/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
report_scenes frozen_updated_rc $kit_dir/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -max_fanout
progress "frozen layout timed"

# Note every cell's master and place before the edits
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# Find the allowed masters of each function and flavour
set cell_pattern {^([A-Z0-9]+?)(x[0-9p]+)(f?)_ASAP7_75t_(L|R|SL)$}
set allowed [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[dict exists $banned $name] || ![regexp $cell_pattern $name -> base drive fast flavour]} continue
    dict lappend allowed $base,$flavour [list [$master getWidth] $name]
  }
}

# Rebuilt cells by family and group sizes: master and its input groups
# Groups of three are first taken by an AND3 (AOI) or OR3 (OAI), and where no
# allowed cell is left for three groups of two, one of them by an AND2 or OR2.
set rebuild_targets {
  {AOI 1 1}   {NOR2xp67 {A B}}
  {AOI 1 1 1} {NOR3x1 {A B C}}
  {AOI 2 1}   {AOI21xp5 {{A1 A2} B}}
  {AOI 2 2}   {AOI22xp5 {{A1 A2} {B1 B2}}}
  {AOI 2 1 1} {AOI211xp5 {{A1 A2} B C}}
  {AOI 2 2 1} {AOI221xp5 {{A1 A2} {B1 B2} C}}
  {OAI 1 1}   {NAND2xp5 {A B}}
  {OAI 1 1 1} {NAND3x1 {A B C}}
  {OAI 2 1}   {OAI21xp5 {{A1 A2} B}}
  {OAI 2 2}   {OAI22xp5 {{A1 A2} {B1 B2}}}
  {OAI 2 1 1} {OAI211xp5 {{A1 A2} B C}}
  {OAI 2 2 1} {OAI221xp5 {{A1 A2} {B1 B2} C}}
}
set group_cells {AOI {3 AND3x1 2 AND2x2} OAI {3 OR3x1 2 OR2x2}}

# Make a placed cell on given nets, with its output on a new net unless one is given
set new_cells 0
proc make_cell {master_name flavour inputs location orient {output ""}} {
  set master [$::db findMaster ${master_name}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "no master ${master_name}_ASAP7_75t_$flavour"
  }
  set inst [odb::dbInst_create $::block $master eco_ban_$::new_cells]
  if {$output eq ""} {
    set output [odb::dbNet_create $::block eco_ban_net_$::new_cells]
  }
  incr ::new_cells
  foreach {pin net} $inputs {
    set terminal [$inst findITerm $pin]
    if {$terminal eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $terminal connect $net
  }
  [$inst findITerm Y] connect $output
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $output
}

# Resize or rebuild every banned instance
set resized 0
set rebuilt 0
set rebuilt_by_master [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $banned $master_name]} continue
  regexp $cell_pattern $master_name -> base drive fast flavour

  # Resize to the narrowest allowed drive of the same function
  if {[dict exists $allowed $base,$flavour]} {
    set target [lindex [lsort -integer -index 0 [dict get $allowed $base,$flavour]] 0 1]
    if {![$inst swapMaster [$db findMaster $target]]} {
      error "[$inst getName]: $master_name does not swap to $target"
    }
    incr resized
    continue
  }

  # Take the nets off the banned cell
  set nets [dict create]
  foreach terminal [$inst getITerms] {
    if {[$terminal isInputSignal] || [$terminal isOutputSignal]} {
      dict set nets [[$terminal getMTerm] getName] [$terminal getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set output [dict get $nets Y]
  odb::dbInst_destroy $inst
  dict incr rebuilt_by_master $master_name
  incr rebuilt

  # Rebuild A2O1A1I, !((A1 A2 + B) C), as an AO21 into a NAND2
  if {$base eq "A2O1A1I"} {
    set sum [make_cell AO21x1 $flavour [list A1 [dict get $nets A1] A2 [dict get $nets A2] B [dict get $nets B]] $location $orient]
    make_cell NAND2xp5 $flavour [list A $sum B [dict get $nets C]] $location $orient $output
    continue
  }

  # Rebuild an AOI or OAI by its input groups
  set family [string range $base 0 2]
  set groups {}
  foreach group [dict get $banned $master_name] {
    set group_nets [lmap pin $group { dict get $nets $pin }]
    if {[llength $group] == 3} {
      set group_cell [dict get $group_cells $family 3]
      set group_nets [list [make_cell $group_cell $flavour [list A [lindex $group_nets 0] B [lindex $group_nets 1] C [lindex $group_nets 2]] $location $orient]]
    }
    lappend groups $group_nets
  }
  set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups]
  set sizes [lmap group $groups { llength $group }]
  while {![dict exists $rebuild_targets [list $family {*}$sizes]]} {
    set pair [lsearch -exact -all $sizes 2]
    if {[llength $pair] == 0} {
      error "no rebuild for $master_name with groups $sizes"
    }
    set index [lindex $pair end]
    set group_cell [dict get $group_cells $family 2]
    lassign [lindex $groups $index] first second
    lset groups $index [list [make_cell $group_cell $flavour [list A $first B $second] $location $orient]]
    set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups]
    set sizes [lmap group $groups { llength $group }]
  }
  lassign [dict get $rebuild_targets [list $family {*}$sizes]] target target_groups
  set inputs {}
  foreach pins $target_groups group $groups {
    foreach pin $pins net $group {
      lappend inputs $pin $net
    }
  }
  make_cell $target $flavour $inputs $location $orient $output
}
progress "$resized banned cells resized, $rebuilt rebuilt with $new_cells cells"
dict for {master_name count} $rebuilt_by_master {
  puts "  rebuilt $count $master_name"
}

# Hold the register port while the core is in reset
# The cells give the netlist the function of eco/port/rtl.patch: the core
# reset's synchronizer output gates the three valid inputs and the three
# ready outputs, and every register that a performed write loads keeps its
# value while the core is in reset and the port is not. Each cell starts on
# the pin it serves and is legalized with the ban's cells. The wires of the
# nets whose pins change are taken off, so the router routes them anew.
set port_cells 0
set port_nets {}
proc make_port_cell {master_name inputs anchor} {
  set master [$::db findMaster ${master_name}_ASAP7_75t_R]
  set inst [odb::dbInst_create $::block $master eco_port_$::port_cells]
  set output [odb::dbNet_create $::block eco_port_net_$::port_cells]
  incr ::port_cells
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    lappend ::port_nets $net
  }
  [$inst findITerm Y] connect $output
  lappend ::port_nets $output
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
  return $output
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc port_buffer {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach terminal [$net getITerms] {
    set inst [$terminal getInst]
    if {[regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "$port has no buffer"
}
set core_release [[[find_inst u_clock_reset.u_core_select.u_cell] findITerm Y] getNet]
set port_release [[[find_inst u_clock_reset.u_axil_select.u_cell] findITerm Y] getNet]

# Gate the valid inputs behind their input buffers
foreach port {s_axil_awvalid s_axil_wvalid s_axil_arvalid} {
  set buffer [port_buffer $port]
  set valid [[$buffer findITerm Y] getNet]
  set loads [$valid getITerms]
  set gated [make_port_cell AND2x2 [list A $valid B $core_release] $buffer]
  foreach terminal $loads {
    if {[$terminal isInputSignal]} {
      $terminal disconnect
      $terminal connect $gated
    }
  }
}

# Gate the ready outputs ahead of their output buffers
foreach port {s_axil_awready s_axil_wready s_axil_arready} {
  set buffer [port_buffer $port]
  set input [$buffer findITerm A]
  set ready [$input getNet]
  set gated [make_port_cell AND2x2 [list A $ready B $core_release] $buffer]
  $input disconnect
  $input connect $gated
}

# Hold the write's registers in a core reset alone
# A register takes its next state while the core is released or the port is
# in reset, and keeps its value otherwise. The write response's valid only
# loses a performed write, so its bus handshake goes on.
set select_cell [find_inst u_clock_reset.u_core_select.u_cell]
set axil_reset [make_port_cell INVx1 [list A $port_release] $select_cell]
set load_select [make_port_cell OR2x2 [list A $core_release B $axil_reset] $select_cell]
set hold_select [make_port_cell INVx1 [list A $load_select] $select_cell]
set held {u_axil_regs.write_error$_SDFFE_PP0P_}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend held "u_axil_regs.scratch\[$bit\]\$_SDFFE_PP0P_"
}
foreach name $held {
  set register [find_inst $name]
  set data [$register findITerm D]
  set value [make_port_cell INVx1 [list A [[$register findITerm QN] getNet]] $register]
  set next [make_port_cell AO22x1 [list A1 $load_select A2 [$data getNet] B1 $hold_select B2 $value] $register]
  $data disconnect
  $data connect $next
}
set register [find_inst {u_axil_regs.b_valid$_SDFFE_PP0P_}]
set data [$register findITerm D]
set valid [make_port_cell INVx1 [list A [[$register findITerm QN] getNet]] $register]
set keep [make_port_cell OR2x2 [list A $core_release B $valid] $register]
set next [make_port_cell AND2x2 [list A [$data getNet] B $keep] $register]
$data disconnect
$data connect $next
foreach net [lsort -unique $port_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
progress "register port held in a core reset with $port_cells cells"

# Place new and changed cells with every other cell locked
# The detailed placer then moves only what the ban and the repair touched.
proc legalize_changed {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::original $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lrange [dict get $::original $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  progress "placed with [llength $locked] cells locked"
}
global_route -start_incremental
legalize_changed
global_route -end_incremental
progress "banned cells replaced and placed"

# Repair slew, load, setup and hold on the global routes
# Setup aims 15 ps past zero, because the detailed route of the changed nets
# moved the worst slack by -9 to +4 ps from its global estimate.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 15 -few_cells -skip_remap -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin 10 -skip_cell_moves -skip_placing_again
repair_scan_enable
legalize_changed
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
progress "timing repaired on the global routes"

# Route the changed nets
# The ban's edits come before the first incremental session, so the wires
# of resized and rebuilt cells stay. The router keeps those that still reach
# their pins cleanly and reroutes the rest, which touches about half as many
# nets as taking the wires off every net of a changed cell.
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
progress "detailed route done"

# Fill the rows
set fillers {}
foreach flavour $flavours {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
progress "rows filled"

# Save the route before extraction, which drops the router's patches
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
progress "route written"

# Time the result on the updated wires
report_scenes eco_updated_rc $kit_dir/rcx_patterns.rules
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Count what changed against the frozen cells
set counts [dict create added 0 removed 0 resized 0 moved 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
  dict set present $name 1
  if {![dict exists $original $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $original $name] master_name x y
  if {$master_name ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    dict incr counts moved
  }
}
dict for {name record} $original {
  if {![dict exists $present $name] && ![string match FILLER* [lindex $record 0]] && ![string match DECAP* [lindex $record 0]]} {
    dict incr counts removed
  }
}

# Write the figures of the ECO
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
set figures [open $stage_dir/eco_figures.txt w]
puts $figures "banned_resized $resized"
puts $figures "banned_rebuilt $rebuilt"
puts $figures "rebuild_cells $new_cells"
dict for {name count} $counts {
  puts $figures "cells_$name $count"
}
puts $figures "scene_slack_ps label [join [lmap scene $scenes { string cat ${scene}_setup " " ${scene}_hold }]]"
foreach row $slack_table {
  puts $figures "scene_slack_ps $row"
}
close $figures
progress "figures written, $markers router markers"
