# Hand-off abstract and timing model check at one corner

source $::env(FLOW_CONFIG)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
set corner $::env(HANDOFF_CORNER)
set abstract $handoff_dir/$design_top.lef
set model $handoff_dir/${design_top}_$corner.lib
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# Read the abstract alone on the technology
read_lef $tech_lef
read_lef $abstract
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "$abstract holds no macro $design_top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}
puts "abstract $abstract: [$master getType], [microns [$master getWidth]] x [microns [$master getHeight]] um, [llength [$master getMTerms]] pins"

# Compare its outline and pins with the layout's ports
set handle [open $work_dir/ports.txt]
set port_lines [split [string trim [read $handle]] "\n"]
close $handle
lassign [lindex $port_lines 0] - die_width die_height
if {[microns [$master getWidth]] ne $die_width || [microns [$master getHeight]] ne $die_height} {
  fail "outline [microns [$master getWidth]] x [microns [$master getHeight]] um, layout $die_width x $die_height um"
}
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}
set signal_ports {}
foreach line [lrange $port_lines 1 end] {
  lassign $line name direction use shapes
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "port $name has no pin in the abstract"
    continue
  }
  if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $use} {
    fail "pin $name is [$mterm getIoType] [$mterm getSigType], port $direction $use"
  }
  set pin_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_shapes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set port_shapes {}
  foreach {layer x0 y0 x1 y1} $shapes {
    lappend port_shapes [list $layer $x0 $y0 $x1 $y1]
  }
  if {[lsort $pin_shapes] ne [lsort $port_shapes]} {
    fail "pin $name shapes [lsort $pin_shapes], port [lsort $port_shapes]"
  }
  if {$use eq "SIGNAL"} {
    lappend signal_ports $name
  }
}
if {[llength [$master getMTerms]] != [llength $port_lines] - 1} {
  fail "[llength [$master getMTerms]] pins in the abstract, [expr {[llength $port_lines] - 1}] ports in the layout"
}

# Check the layers of the pins and obstructions
# Signal pins lie on the pin layers, supply pins on M9, and every layer up to
# M8 is blocked while M9 stays open to the chip's grid.
set pin_layers [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set pin_layers [$mterm getSigType] [[$box getTechLayer] getName] 1
    }
  }
}
set signal_layers [lsort [dict keys [dict get $pin_layers SIGNAL]]]
set supply_layers [lsort -unique [concat [dict keys [dict get $pin_layers POWER]] [dict keys [dict get $pin_layers GROUND]]]]
if {$signal_layers ne [lsort -unique [list $pin_layer_horizontal $pin_layer_vertical]]} {
  fail "signal pins on $signal_layers"
}
if {$supply_layers ne "M9"} {
  fail "supply pins on $supply_layers"
}
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    lappend blocked [$layer getName]
  }
}
set blocked [lsort -unique $blocked]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7 M8}} {
  fail "routing layers blocked: $blocked"
}
puts "signal pins on $signal_layers, supply pins on $supply_layers, blocked $blocked"

# Read the timing model and a top that holds the block
read_liberty $model
set library [lindex [get_libs ${design_top}_$corner] 0]
if {$library eq ""} {
  error "$model holds no library ${design_top}_$corner"
}
set buses [dict create]
foreach name $signal_ports {
  set mterm [$master findMTerm $name]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict set buses $bus direction $direction
    dict set buses $bus width [expr {max($bit + 1, [expr {[dict exists $buses $bus width] ? [dict get $buses $bus width] : 0}])}]
  } else {
    dict set buses $name direction $direction
    dict set buses $name width 0
  }
}
set declarations {}
set connections {}
dict for {name port} $buses {
  set range [expr {[dict get $port width] > 0 ? "\[[expr {[dict get $port width] - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $port direction] $range$name;"
  lappend connections "    .$name\($name\)"
}
set top_file $work_dir/top_$corner.v
set handle [open $top_file w]
puts $handle "module handoff_top ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $design_top u_block ("
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle
read_verilog $top_file
link_design handoff_top
puts "timing model $model linked in $top_file"

# Compare the model's pins with the abstract's
set model_pins [lsort [lmap pin [get_pins u_block/*] { string range [get_full_name $pin] [string length u_block/] end }]]
if {$model_pins ne [lsort $signal_ports]} {
  fail "model pins differ from the abstract's signal pins: [llength $model_pins] against [llength $signal_ports]"
}
foreach name $signal_ports {
  set pin [get_pins u_block/$name]
  set want [string tolower [[$master findMTerm $name] getIoType]]
  if {[get_property $pin direction] ne $want} {
    fail "model pin $name is [get_property $pin direction], abstract $want"
  }
}

# Compare the arrival at each output with the flat layout's
# Both count from an ideal edge at core_clk with no driving cell, the same
# load and the constraints' 5% derates, so the model must give the flat
# layout's arrivals. The model's arcs are underated, and its clock latency
# counts only on a propagated clock.
set tolerance 2.0
create_clock -name core_clk -period $::env(HANDOFF_CORE_PERIOD) [get_ports core_clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 5 [all_outputs]
set handle [open $work_dir/arrivals_$corner.txt]
set compared 0
set largest 0.0
foreach line [split [string trim [read $handle]] "\n"] {
  set port [lindex $line 0]
  set flat [lrange $line 1 end]
  set modelled [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    get_property [get_ports $port] $property
  }]
  foreach a $flat b $modelled property {max_rise max_fall min_rise min_fall} {
    if {![string is double -strict $a] || ![string is double -strict $b] || [string match -nocase *inf* "$a$b"]} {
      if {$a ne $b} {
        fail "$port $property arrival: flat $a, model $b"
      }
      continue
    }
    incr compared
    set largest [expr {max($largest, abs($a - $b))}]
    if {abs($a - $b) > $tolerance} {
      fail [format "%s %s arrival: flat %.1f ps, model %.1f ps" $port $property $a $b]
    }
  }
}
close $handle
puts [format "%d output arrivals compared, largest difference %.2f ps" $compared $largest]
if {$compared == 0} {
  fail "no output arrival to compare"
}

if {$failures > 0} {
  error "$failures failures in the views at $corner"
}
puts "PASS $corner: abstract and timing model read back and agree with the layout"
