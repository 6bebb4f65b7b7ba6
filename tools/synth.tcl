# Synthesis of cce_slice

# Take the output folder, file list and settings from the command line
lassign $argv out_dir file_list config
if {$config eq ""} {
  set config flow/cce_slice/config.tcl
}
source $config
file mkdir $out_dir $out_dir/reports
set_thread_count $thread_count

# Read the slow corner, main flavour first, memories last
read_liberty {*}$liberty_files {*}$macro_libs
set_dont_use $synth_dont_use

# Read the layout views for the wire estimate
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# Take the layer RC of a kit update where the settings name one
if {[info exists synth_layer_rc]} {
  source $synth_layer_rc
}

# Read the file list, paths from the repository root
set sources {}
set includes {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] "\n"] {
  set line [string trim [regsub {//.*$} $line ""]]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
    lappend includes {*}[split [string trimright $folder +] +]
  } elseif {[regexp {^-I\s*(.+)$} $line -> folder]} {
    lappend includes $folder
  } else {
    lappend sources $line
  }
}
close $list_handle
set include_options {}
foreach folder $includes {
  lappend include_options -include $folder
}
read_rtl -top $design_top {*}$include_options {*}$sources

# Keep every register of the source, stored as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff $design_sdc

synthesize -effort $synth_effort -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$design_top.v
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_estimate > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_design_area > $out_dir/reports/area.txt

# Report the SLVT share of the instances against its limit
set instance_count [llength [get_cells *]]
set slvt_count [llength [get_cells -filter "ref_name =~ *_SL" *]]
set slvt_share [expr {double($slvt_count) / $instance_count}]
puts [format "SLVT share %.1f%% (%d of %d instances), limit %.0f%%" \
  [expr {100 * $slvt_share}] $slvt_count $instance_count [expr {100 * $slvt_share_max}]]
if {$slvt_share > $slvt_share_max} {
  flow_warning "SLVT share over its limit"
}
