# Revision 3 picture

source flow/setup.tcl

# Read the layout of the stage named by FLOW_PICTURE_STAGE
# and write the picture to the folder named by FLOW_PICTURE_DIR
set stage $::env(FLOW_PICTURE_STAGE)
set picture_dir $build_dir/$::env(FLOW_PICTURE_DIR)
file mkdir $picture_dir
read_def $build_dir/$stage/$design_top.def
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Give an instance's centre in um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Find the spare clusters and the memory gates
# A cluster is marked at the mean of its cells, a memory gate as the clock
# gate that drives a macro's clock pin, through the tree builder's buffers.
set cluster_cells [dict create]
set memory_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend cluster_cells $cluster [centre $inst]
  }
  if {[[$inst getMaster] isBlock]} {
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      lappend memory_gates [$driver getInst]
    }
  }
}
set clusters [dict values [dict map {cluster points} $cluster_cells {
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}]]
progress "[llength $clusters] spare clusters, [llength $memory_gates] memory gates"

# Stop on a layout without them, which is not revision 3
if {[llength $clusters] == 0 || [llength $memory_gates] == 0} {
  error "no spare cluster or memory gate in $build_dir/$stage/$design_top.def"
}

# Extend the view below the die for the legend
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($micron)}]
set die_bottom [expr {[$die yMin] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]
set view [list [expr {$die_left - 10}] [expr {$die_bottom - 30}] [expr {$die_right + 10}] [expr {$die_top + 10}]]

# Highlight, mark and draw in the GUI without a window
# select refuses to highlight outside the GUI, so this part runs in gui::show.
gui::show {
  # Highlight the spare cells in magenta and the memory gates in yellow
  set spare_count [select -type Inst -name {spare_c[0-9][0-9]_*} -highlight 3]
  set gate_count [select -type Inst -name {*u_sram.u_gate.u_cell} -highlight 1]
  progress "highlighted $spare_count spare cells and $gate_count memory gates"

  # Mark each cluster and gate, since either is only a few pixels wide at 1000 px
  foreach point $clusters {
    add_label -position $point -anchor center -color magenta -size 60 "\u25cb"
  }
  foreach gate $memory_gates {
    add_label -position [centre $gate] -anchor center -color yellow -size 60 "\u25c6"
  }

  # Write the legend
  set legend_y [expr {$die_bottom - 15}]
  add_label -position [list $die_left $legend_y] -anchor "left center" -color magenta -size 50 \
    "\u25cb spare cluster"
  add_label -position [list [expr {$die_left + 65}] $legend_y] -anchor "left center" -color yellow -size 50 \
    "\u25c6 memory clock gate"

  # Draw cells, macros and markers without wires or names
  save_image -resolution 0.1 -area $view \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    [file normalize $picture_dir/$design_top.png]
  progress "picture written to $picture_dir/$design_top.png"
} false
