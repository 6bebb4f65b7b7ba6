# cce_slice wide index memory floorplan judgement

source flow/setup.tcl

# Read the stage named by JUDGE_STAGE, place or grt
set stage $::env(JUDGE_STAGE)
read_db $build_dir/$stage/$design_top.odb
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $design_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read [llength [$block getInsts]] instances from $stage"

# Route globally and time on the routes
# The router warns of crowded gcells after this route, and a report
# file is written only on overflow.
set congestion_report $build_dir/judge/${stage}_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
estimate_parasitics -global_routing
progress "global route done, [expr {[file exists $congestion_report] ? {overflow} : {no overflow}}]"
report_worst_slack -max
report_worst_slack -min

# List the ten worst setup paths over every group, and the worst in full
puts "worst setup paths"
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
  puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -sort_by_slack -digits 1 -fields {slew cap fanout}

# Report the worst paths from each bar macro's read data and to its write data
set bar_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend bar_macros [$inst getName]
  }
}
if {[llength $bar_macros] != 2} {
  error "[llength $bar_macros] fakeram7_256x256 macros, two planned"
}
set rows {}
foreach name [lsort $bar_macros] {
  set macro [string map {[ \\[ ] \\]} $name]
  puts "bar macro $name, read data"
  report_checks -through [get_pins $macro/rd_out*] -path_delay max -format end -group_path_count 5
  report_checks -through [get_pins $macro/rd_out*] -path_delay max -digits 1
  puts "bar macro $name, write data"
  report_checks -to [get_pins $macro/wd_in*] -path_delay max -format end -group_path_count 5
  report_checks -to [get_pins $macro/wd_in*] -path_delay max -digits 1
  set read [get_property [lindex [find_timing_paths -through [get_pins $macro/rd_out*]] 0] slack]
  set write [get_property [lindex [find_timing_paths -to [get_pins $macro/wd_in*]] 0] slack]
  lappend rows [list $name $read $write]
}

# Count the pins that face each bar macro's channel
foreach name [lsort $bar_macros] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set sides [dict create west 0 east 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x
    if {$found} {
      dict incr sides [expr {$x - [$box xMin] < [$box xMax] - $x ? "west" : "east"}]
    }
  }
  puts [format "%s: %d connected signal pins west, %d east" $name [dict get $sides west] [dict get $sides east]]
}

# Sum up
puts [format "worst setup slack %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach row $rows {
  puts [format "%s: worst slack from read data %.1f ps, to write data %.1f ps" {*}$row]
}
progress "$stage judged"
