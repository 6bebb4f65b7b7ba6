# cce_slice revision 2 on the spare base

source flow/setup_corners.tcl

# Read the spare base's route
set kit_dir $::env(ECO_KIT_DIR)
set stage_dir $build_dir/route
file mkdir $stage_dir
read_db $::env(REV2_START)
set ::clock_tree_built 1
read_sdc -mode func $design_sdc
set_propagated_clock [all_clocks]
read_shift_mode
source $kit_dir/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(REV2_CANDIDATES)
progress "read [llength [$block getInsts]] instances from $::env(REV2_START)"

# Note every cell's master, place and orientation, fill included
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Spare kinds that can serve each function, with the pins the inputs take
# A pin named in the third field is tied to the cluster's low or high net,
# so that a four-input gate serves as a two-input one.
set function_options {
  nand2 {{nand2 {A B} {}} {aoi22 {A1 A2} {B1 lo B2 lo}}}
  nor2  {{nor2 {A B} {}} {oai22 {A1 A2} {B1 hi B2 hi}}}
  and2  {{and2 {A B} {}}}
  or2   {{or2 {A B} {}}}
  xor2  {{xor2 {A B} {}}}
  aoi22 {{aoi22 {A1 A2 B1 B2} {}}}
  inv   {{inv2 {A} {}} {inv1 {A} {}} {nand2 {A} {B hi}} {nor2 {A} {B lo}}}
  buf   {{buf2 {A} {}} {and2 {A} {B hi}} {or2 {A} {B lo}}}
  delay {{buf1 {A} {}} {buf2 {A} {}}}
}

# Find the spares and their clusters
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_([a-z0-9]+)$} [$inst getName] -> cluster kind] && $kind ni {tielo tiehi}} {
    dict lappend spares $kind $inst
  }
}
if {[dict size $spares] == 0} {
  error "no spare cells in $::env(REV2_START)"
}
set used [dict create]
set touched [dict create]
progress "[llength [concat {*}[dict values $spares]]] spare cells in [dict size $spares] kinds"

proc point_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Place of a net's driver
proc driver_point {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [point_of [$pin getInst]]
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "net [$net getName] has no driver"
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc connect {inst pin net} {
  set terminal [$inst findITerm $pin]
  if {$terminal eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  touch [$terminal getNet]
  $terminal disconnect
  $terminal connect $net
  touch $net
}

# Tie net of a spare's cluster
proc cluster_tie {inst value} {
  regexp {^spare_c(\d+)_} [$inst getName] -> cluster
  set net [$::block findNet spare_c${cluster}_$value]
  if {$net eq "NULL"} {
    error "no tie net spare_c${cluster}_$value"
  }
  return $net
}

# Check that the tie cells a stand-in needs lie beside it
# Some clusters keep their TIELO beside their flops, away from the gates, and
# a tie wire that long leaves its pins over the slew limit.
set tie_reach [expr {10 * $dbu}]
proc ties_near {inst ties} {
  regexp {^spare_c(\d+)_} [$inst getName] -> cluster
  foreach {pin value} $ties {
    set tie [$::block findInst spare_c${cluster}_tie$value]
    if {$tie eq "NULL" || [distance [point_of $tie] [point_of $inst]] > $::tie_reach} {
      return 0
    }
  }
  return 1
}

# Take the nearest free spare that can serve a function
# A kind that stands in for another counts as 15 um farther, so that the
# four-input gates stay free for the functions that need them. An option's
# fourth field, where given, is its own distance in um.
set stand_in_distance [expr {15 * $dbu}]
proc take_spare {function point} {
  set best ""
  set penalty 0
  foreach option [dict get $::function_options $function] {
    set kind [lindex $option 0]
    if {[llength $option] > 3} {
      set penalty [expr {[lindex $option 3] * $::dbu}]
    }
    if {![dict exists $::spares $kind]} continue
    foreach inst [dict get $::spares $kind] {
      if {[dict exists $::used [$inst getName]] || ![ties_near $inst [lindex $option 2]]} continue
      set gap [expr {[distance [point_of $inst] $point] + $penalty}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $inst $option]
      }
    }
    if {$function ne "flop"} {
      set penalty $::stand_in_distance
    }
  }
  if {$best eq ""} {
    error "no free spare serves $function"
  }
  return [lrange $best 1 2]
}

# Signals by name, with the place that each new one is made at
set signals [dict create]

proc signal {name} {
  if {![dict exists $::signals $name]} {
    error "signal $name is not made yet"
  }
  return [dict get $::signals $name]
}

# Take a released signal from its nearest candidate net of the wanted polarity
proc take_signal {name candidate polarity point} {
  set best ""
  foreach entry $::candidates($candidate) {
    lassign $entry net_name net_polarity
    if {$net_polarity != $polarity} continue
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      error "candidate net $net_name of $candidate is not in the layout"
    }
    set gap [distance [driver_point $net] $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    error "$candidate has no candidate net of polarity $polarity"
  }
  dict set ::signals $name [lindex $best 1]
  puts "  signal $name: net [[lindex $best 1] getName] ([expr {[lindex $best 0] / $::dbu}] um from its use)"
}

# Take a register's output net by the register's name
proc take_output {name register pin} {
  set inst [$::block findInst $register]
  if {$inst eq "NULL"} {
    error "no register $register"
  }
  dict set ::signals $name [[$inst findITerm $pin] getNet]
}

# Repeat a signal toward a point with spare buffers
# A new net longer than the repeat distance gets a buffer at every step
# along the straight line, each from the nearest free spare.
set repeat_step [expr {60 * $dbu}]
proc deliver {name point} {
  set net [signal $name]
  set start [driver_point $net]
  set gap [distance $start $point]
  set steps [expr {int($gap / $::repeat_step)}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set waypoint [list [expr {int([lindex $start 0] + $fraction * ([lindex $point 0] - [lindex $start 0]))}] \
                       [expr {int([lindex $start 1] + $fraction * ([lindex $point 1] - [lindex $start 1]))}]]
    set repeated ${name}_repeat$step
    make_gate $repeated buf [list $name] $waypoint
    set name $repeated
  }
  return $name
}

# Make one gate of the change on the nearest free spare
set spare_log {}
# Reserve the spare of a gate whose inputs are made later
set reserved [dict create]
proc reserve_gate {name function point} {
  set choice [take_spare $function $point]
  dict set ::used [[lindex $choice 0] getName] $name
  dict set ::reserved $name $choice
}

proc make_gate {name function inputs {point ""}} {
  if {[dict exists $::reserved $name]} {
    lassign [dict get $::reserved $name] inst option
  } else {
    if {$point eq ""} {
      set point [centre [lmap input $inputs { driver_point [signal $input] }]]
    }
    lassign [take_spare $function $point] inst option
  }
  lassign $option kind pins ties
  dict set ::used [$inst getName] $name
  foreach pin $pins input $inputs {
    connect $inst $pin [signal $input]
  }
  foreach {pin value} $ties {
    connect $inst $pin [cluster_tie $inst $value]
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $::block rev2_$name]
    [$inst findITerm Y] connect $output
  }
  touch $output
  dict set ::signals $name $output
  lappend ::spare_log [list [$inst getName] [[$inst getMaster] getName] $function $name [join $inputs ,]]
  return $output
}

# Take a spare flop near a point for a new register of the RTL
proc take_flop {name register point} {
  lassign [take_spare flop $point] inst
  dict set ::used [$inst getName] $name
  dict set ::signals ${name}_n [[$inst findITerm QN] getNet]
  lappend ::spare_log [list [$inst getName] [[$inst getMaster] getName] flop $name $register]
  return $inst
}
dict set function_options flop {{flop0 {} {}} {flop1 {} {}}}

# Feed a register's D pin from a signal
proc drive_register {inst name} {
  connect $inst D [signal $name]
}

# Places of the two ends
set register_port [point_of [$block findInst {u_axil_regs.write_data[0]$_DFFE_PP_}]]
set matcher [point_of [$block findInst {u_glyph_matcher.glyph_eligible_q$_DFFE_PP_}]]

global_route -start_incremental

# New registers: GLYPH_OFF and its read copy at the register port, the tile's copy at the matcher
set glyph_off [take_flop glyph_off {u_glyph_control.glyph_off$_SDFFE_PP0P_} $register_port]
set glyph_off_before [take_flop glyph_off_before {u_glyph_control.glyph_off_before$_SDFFE_PP0P_} $register_port]
set pixel_port [point_of [$block findInst {u_pixel_in.pix_beat[74]$_DFFE_PP_}]]
set tile_glyph_off [take_flop tile_glyph_off {u_glyph_matcher.tile_glyph_off$_DFFE_PP_} $pixel_port]

# Released signals at the register port
# The divider's toggle is tapped by one inverter beside it, so that its
# loaded net gains a single pin.
take_signal core_reset_n core_reset_n 1 $register_port
take_signal axil_reset_n axil_reset_n 1 $register_port
take_signal write_perform_released_n write_perform 0 $register_port
take_signal core_reset core_reset_n 0 $register_port
take_signal read_held read_held 1 $register_port
take_signal read_low_seven_n read_low_seven 0 $register_port
take_signal read_held_n read_held 0 $register_port
take_signal axil_reset axil_reset_n 0 $register_port
take_signal read_zero_n read_zero 0 $register_port
take_signal read_clear_3456_n read_clear_3456 0 $register_port
take_signal read_clear_89 read_clear_89 1 $register_port
take_signal write_clear_89_n write_clear_89 0 $register_port
take_output axil_phase_n {u_clock_reset.divider_toggle$_DFF_P_} QN
take_output write_strobe_n {u_axil_regs.write_strb[0]$_DFFE_PP_} QN
take_output write_data_n {u_axil_regs.write_data[0]$_DFFE_PP_} QN
foreach kind {write read} {
  foreach bit {0 1 2 3 4 5 6 7 8 9} {
    take_output ${kind}_addr${bit}_n "u_axil_regs.${kind}_addr\[$bit\]\$_DFFE_PP_" QN
  }
}

# Take the performed write only while the core is released
# The spare base holds the released write's registers through a core reset,
# as the register port's patch does, so the new decodes must not see a write
# that waits for the core.
make_gate write_perform_n or2 {write_perform_released_n core_reset} $register_port

set toggle [point_of [$block findInst {u_clock_reset.divider_toggle$_DFF_P_}]]
make_gate axil_phase inv {axil_phase_n} $toggle

# Reserve the nearest spares for the registers' own gates
# These sit on the paths with the least slack: the write into GLYPH_OFF and
# the value carried to the matcher.
set here [point_of $glyph_off]
reserve_gate glyph_off_next_held aoi22 $here
reserve_gate glyph_off_next and2 $here
reserve_gate glyph_write and2 $here
reserve_gate glyph_write_n nand2 $here
reserve_gate glyph_off_last aoi22 [point_of $glyph_off_before]
reserve_gate glyph_off_before_next and2 [point_of $glyph_off_before]
reserve_gate glyph_off_sent buf [point_of $glyph_off_before]
reserve_gate glyph_off_before_copy_n buf [point_of $glyph_off_before]
make_gate axil_phase_copy_n inv {axil_phase} [point_of $glyph_off_before]

# Decode a write to 0x01C: bits 9 to 3 clear, 2 to 0 set, strobe 0 set
# The gates on the way to GLYPH_OFF are made first, beside its flop, so that
# they take the nearest spares. The performed write, the latest input, joins
# in the third level.
make_gate write_bits_01 nor2 {write_addr0_n write_addr1_n} $here
make_gate write_bit_2_strobe nor2 {write_addr2_n write_strobe_n} $here
make_gate write_bits_34 nand2 {write_addr3_n write_addr4_n} $here
make_gate write_bits_56 nand2 {write_addr5_n write_addr6_n} $here
make_gate write_bit_7_edge nand2 {write_addr7_n axil_phase} $here
make_gate write_low_strobe_n nand2 {write_bits_01 write_bit_2_strobe} $here
make_gate write_bits_3456 nor2 {write_bits_34 write_bits_56} $here
make_gate write_bits_789_edge nor2 {write_bit_7_edge write_clear_89_n} $here
make_gate write_low_perform nor2 {write_low_strobe_n write_perform_n} $here
make_gate write_high_edge and2 {write_bits_3456 write_bits_789_edge} $here

# Write GLYPH_OFF at the register port's edge, clear it in a core reset
make_gate glyph_write and2 {write_high_edge write_low_perform} $here
make_gate glyph_write_n nand2 {write_high_edge write_low_perform} $here
make_gate glyph_off_next_held aoi22 {glyph_write write_data_n glyph_write_n glyph_off_n} $here
make_gate glyph_off_next and2 {glyph_off_next_held core_reset_n} $here
drive_register $glyph_off glyph_off_next

# Keep the value of the last register port edge, and give the value from before the last core edge
make_gate glyph_off_last aoi22 {axil_phase glyph_off_n axil_phase_copy_n glyph_off_before_n} $register_port
make_gate glyph_off_before_next and2 {glyph_off_last core_reset_n} [point_of $glyph_off_before]
drive_register $glyph_off_before glyph_off_before_next

# Carry GLYPH_OFF to the tile's copy beside the pixel input
make_gate glyph_off_sent buf {glyph_off_last} $register_port
set glyph_off_far [deliver glyph_off_sent [point_of $tile_glyph_off]]

# Answer a write to 0x01C with OKAY
make_gate write_bit_7_okay nand2 {write_addr7_n axil_reset_n}
make_gate write_bits_789_okay nor2 {write_bit_7_okay write_clear_89_n}
make_gate write_high_okay_n nand2 {write_bits_3456 write_bits_789_okay}
make_gate write_bit_2_perform nor2 {write_addr2_n write_perform_n}
make_gate write_low_n nand2 {write_bits_01 write_bit_2_perform}
make_gate write_okay nor2 {write_high_okay_n write_low_n}
set write_error [$block findInst {u_axil_regs.write_error$_SDFFE_PP0P_}]
dict set signals write_error_released [[$write_error findITerm D] getNet]
make_gate write_error_next xor2 {write_error_released write_okay} [point_of $write_error]
drive_register $write_error write_error_next

# Decode reads of 0x000 and 0x01C, held for the read data
make_gate read_id nor2 {read_zero_n read_held_n}
make_gate read_low_3456 nor2 {read_clear_3456_n read_low_seven_n}
make_gate read_bits_789_n nand2 {read_clear_89 read_addr7_n}
make_gate read_bits_789_held nor2 {read_bits_789_n read_held_n}
make_gate read_control_held_n nand2 {read_low_3456 read_bits_789_held}

# Read ID 0x4343_4502: flip bits 1 and 0 of revision 1's value
set read_data_1 [$block findInst {u_axil_regs.s_axil_rdata[1]$_DFFE_PP_}]
dict set signals read_data_1_released [[$read_data_1 findITerm D] getNet]
make_gate read_data_1_next xor2 {read_data_1_released read_id} [point_of $read_data_1]
drive_register $read_data_1 read_data_1_next

# Read GLYPH_CONTROL from the copy, where revision 1 read 0
make_gate glyph_off_before_copy_n buf {glyph_off_before_n}
make_gate read_glyph_off nor2 {read_control_held_n glyph_off_before_copy_n}
make_gate read_data_0_change or2 {read_id read_glyph_off}
set read_data_0 [$block findInst {u_axil_regs.s_axil_rdata[0]$_DFFE_PP_}]
dict set signals read_data_0_released [[$read_data_0 findITerm D] getNet]
make_gate read_data_0_next xor2 {read_data_0_released read_data_0_change} [point_of $read_data_0]
drive_register $read_data_0 read_data_0_next

# Answer a read of 0x01C with OKAY
make_gate read_okay nor2 {read_control_held_n axil_reset}
set read_error [$block findInst {u_axil_regs.read_error$_SDFFE_PP0P_}]
dict set signals read_error_released [[$read_error findITerm D] getNet]
make_gate read_error_next xor2 {read_error_released read_okay} [point_of $read_error]
drive_register $read_error read_error_next

# Take the tile's copy at its first pixel
make_gate glyph_off_far_n inv [list $glyph_off_far] [point_of $tile_glyph_off]
take_signal pixel_first pixel_first 1 [point_of $tile_glyph_off]
make_gate pixel_first_n inv {pixel_first} [point_of $tile_glyph_off]
make_gate tile_glyph_off_next aoi22 {pixel_first glyph_off_far_n pixel_first_n tile_glyph_off_n} [point_of $tile_glyph_off]
drive_register $tile_glyph_off tile_glyph_off_next

# Decide eligibility with the tile's copy
set eligible [$block findInst {u_glyph_matcher.glyph_eligible_q$_DFFE_PP_}]
take_output final_n {u_glyph_matcher.final_q$_SDFF_PP0_} QN
dict set signals eligible_released [[$eligible findITerm D] getNet]
set tile_glyph_off_far [deliver tile_glyph_off_n [point_of $eligible]]
make_gate eligible_kept or2 [list final_n $tile_glyph_off_far] [point_of $eligible]
make_gate eligible_next and2 {eligible_released eligible_kept} [point_of $eligible]
drive_register $eligible eligible_next
progress "[llength $spare_log] spares connected, [dict size $touched] nets touched"

# Route the touched nets again
# Their old wires would keep dangling branches to the pins that moved.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
progress "touched nets routed globally"

# Report the new paths on the global routes
set new_endpoints [lmap inst [list $glyph_off $glyph_off_before $tile_glyph_off $write_error $read_error $read_data_0 $read_data_1 $eligible] {
  string cat [$inst getName] /D
}]
proc endpoint_slack {endpoint delay} {
  set worst ""
  foreach scene {ss ff ss_shift ff_shift} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -to [get_pins $endpoint] -format end}
    foreach {- slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no $delay path reported to $endpoint"
  }
  return $worst
}
proc report_endpoints {label} {
  foreach endpoint $::new_endpoints {
    puts [format "new path %-12s %-48s setup %8.1f hold %8.1f" $label $endpoint \
      [endpoint_slack $endpoint max] [endpoint_slack $endpoint min]]
  }
}
report_endpoints global_route

# Mend slew and load on the nets that the change loads
# A net that misses either limit at any scene keeps its driver and its loads
# outside the change, and the change's loads move to a spare buffer beside
# the driver. Scan inputs stay on a spare flop's output. The round repeats
# on the global routes until no such net is left.
proc electrical_nets {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if {$net eq "NULL"} continue
    foreach terminal [$net getITerms] {
      if {[dict exists $::used [[$terminal getInst] getName]]} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return [dict values $nets]
}

# A split's buffer must stand beside the driver, since the wire from a weak
# driver to the buffer is what the split is for. Where every buffer, AND2 and
# OR2 within 30 um more of the driver is taken, a hold buffer beside it
# serves, as the last stand-in; it is slower, so it counts as 45 um farther.
dict set function_options split [concat [dict get $function_options buf] {{buf1 {A} {} 45}}]
set splits 0
set split_nets [dict create]
proc split_loads {net} {
  if {[dict exists $::split_nets [$net getName]]} {
    return 0
  }
  dict set ::split_nets [$net getName] 1
  set moved {}
  foreach terminal [$net getITerms] {
    if {[$terminal isOutputSignal]} continue
    set name [[$terminal getInst] getName]
    if {[dict exists $::used $name] && [[$terminal getMTerm] getName] ne "SI"} {
      lappend moved $terminal
    }
  }
  if {[llength $moved] == 0} {
    return 0
  }
  incr ::splits
  dict set ::signals split_source_$::splits $net
  make_gate split_$::splits split [list split_source_$::splits] [driver_point $net]
  foreach terminal $moved {
    connect [$terminal getInst] [[$terminal getMTerm] getName] [signal split_$::splits]
  }
  return 1
}

proc reroute_touched {} {
  foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# The global routes read slews up to 60 ps lower than the extracted route,
# so the rounds hold the nets to 250 ps where the cells allow 320 ps.
set_max_transition 250 [current_design]
for {set round 1} {$round <= 4} {incr round} {
  set missed [electrical_nets]
  if {[llength $missed] == 0} break
  global_route -start_incremental
  set touched [dict create]
  set split 0
  foreach net $missed {
    incr split [split_loads $net]
  }
  reroute_touched
  progress "electrical round $round: [llength $missed] nets over a limit, $split split"
  if {$split == 0} break
}
set missed [electrical_nets]
progress "[llength $missed] nets of the change over 250 ps of slew or a load limit on the global routes"
set_max_transition 320 [current_design]
report_endpoints electrical

# Pad new short paths with spare buffers
# A register whose new D path misses hold by the margin at any scene gets
# one more spare buffer ahead of its D pin, and the round repeats.
set hold_margin 10
set pads 0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach endpoint $new_endpoints {
    if {[endpoint_slack $endpoint min] < $hold_margin} {
      lappend short $endpoint
    }
  }
  if {[llength $short] == 0} break
  global_route -start_incremental
  set touched [dict create]
  foreach endpoint $short {
    set inst [$block findInst [file dirname $endpoint]]
    incr pads
    dict set signals hold_source_$pads [[$inst findITerm D] getNet]
    make_gate hold_pad_$pads delay [list hold_source_$pads] [point_of $inst]
    connect $inst D [signal hold_pad_$pads]
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  progress "hold round $round: [llength $short] registers padded"
  report_endpoints hold_round_$round
}

# Route the changed nets in detail
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
global_connect
progress "detailed route done"

# Hold every cell to its place, master and orientation
set moved 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $original $name] || [dict get $original $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "changed cell $name"
  }
}
if {$moved > 0 || $count != [dict size $original]} {
  error "$moved cells changed and [expr {$count - [dict size $original]}] added: not a metal-only change"
}
progress "$count cells, none added, moved or changed"

# Save the route before extraction, which drops the router's patches
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
progress "route written"

# Write the spares used and what each became
set log [open $stage_dir/spares_used.tsv w]
puts $log "spare\tmaster\tfunction\tsignal\tinputs or register"
foreach entry $spare_log {
  puts $log [join $entry "\t"]
}
close $log

# Time the result on the updated wires
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_endpoints extracted
set missed [electrical_nets]
progress "[llength $missed] nets of the change over a slew or load limit on the extracted route"
foreach net $missed {
  puts "  over a limit: [$net getName]"
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Write the figures of the revision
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
set figures [open $stage_dir/rev2_figures.txt w]
puts $figures "spares_used [llength $spare_log]"
puts $figures "hold_pads $pads"
puts $figures "load_splits $splits"
puts $figures "electrical_nets [llength $missed]"
close $figures
progress "[llength $spare_log] spares used, $pads hold pads, $markers router markers"
